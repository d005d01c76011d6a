ECO run 7: revision 1's bank on run bank-15
===========================================

``make eco-rev1-bank ECO_THREADS=3`` put revision 1's patch into run
``bank-15``'s routed database, then ``make bank-view`` wrote its views at
SS, TT and FF in a session each, and ``signoff run
signoff/rxe_bank.rev1.toml --record -j 3`` judged it.

First try (flow of commit ``a07cf14``, whose functional ECO is the same as at ``54d70ae``): the patch read
``u_lookup.context_write_data[0]`` through a shield, and the shield was
taken out before the patch's own cells were tuned, when the untuned patch's
paths (-103.0 ps) were the worst at that register. After the route the
base's path from that register read -23.8 ps at SS (+33.1 ps in the base).
Commit ``8870a35`` makes that choice after the tuning.

Second try (commit ``8870a35``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells added, removed, swept
     - 79, 8, 8 (sign-off goal: 79 cells added plus moved, limit 200; the first try added 75)
   * - Shields kept
     - 11 of 12 (one taken out, at +114.0 ps with it and +138.2 ps without)
   * - Setup, hold after the route (ECO report)
     - +1.6 ps at SS, +3.1 ps at FF
   * - Nets routed again, markers
     - 108, 0 (the first try: 104)
   * - Sign-off, whole, with ``--record``
     - SIGNOFF FAIL, 28 checks passed: setup +1.6 ps at SS, hold +3.0 ps
       at FF, power 66.3 mW. ``frozen`` failed only because its exception
       list named the gates that the ECO swept on run ``bank-13``.

The exception list now names run ``bank-15``'s eight swept gates, from the
ECO report. ``signoff run --only frozen`` on the same files then passed
(7 of 7 items), and the whole sign-off with ``--record`` on commit
``d5e6083`` (10 threads) gives SIGNOFF PASS: 29 checks, setup +1.6 ps at
SS, hold +3.0 ps at FF, 79 cells added plus moved, power 66.3 mW. Its own
checks were not run, since they need the revision's top.
