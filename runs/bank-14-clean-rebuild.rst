Bank run 14: run bank-13 rebuilt from a clean checkout
======================================================

The bank was built again on a new machine with build/ empty, from
synthesis to its views, by ``make synth-bank``, ``make final-bank`` and
``make views-bank`` on 8 threads at commit ``5a7c0da``. The bank's RTL
(commit ``7afab43``) and its flow up to the views are those of run
``bank-13``, apart from the shared procedures that commit ``b213012`` moved
into ``flow/eco_common.tcl``.

The stages' figures that run ``bank-13``'s record gives came out the same
(its logs were not kept, so nothing else was compared), and its sign-off
figures too, so the bank rebuilds from committed files:

.. code-block:: text

   worst slack max -43.56                                    (5_1_global_route)
   Report for the filled bank   ss: setup -21.3 ps, hold 0.5 ps   ff: hold -8.0 ps
   ECO cells placed: 415, nets routed again: 829 (829 changed, 0 with a marker of the first route, 0 around stopped pins)
   Report for the second route  ss: setup -13.9 ps, hold 22.6 ps  ff: hold 6.3 ps

The detailed route ended with 0 markers, and so did the ECO's route in its
fourth iteration. ``signoff run signoff/rxe_bank.toml --record -j 6`` gave
SIGNOFF PASS with 28 checks passed, the die-area goal included, and wrote
the same figures to ``runs/signoff.csv`` as run ``bank-13``, except the
power (77.9323 mW for 77.9324 mW):

.. code-block:: text

   figures: ... die_area_um2=31761 ... power_mw=77.932 period_ns=0.94118 setup_slack_ns=0.001708 hold_slack_ns=0.008048 timed_endpoints=35678
   SIGNOFF PASS rxe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Stage times
-----------

The times are wall clock, from the status files of each stage. CI ran on
the same machine from 20:51 to 21:36, during the global and detailed
routes, so those two stages ran slower than alone (run ``bank-13``'s
detailed route took 23 minutes).

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis and floorplan
     - 2
   * - Global and detailed placement
     - 12
   * - Tree with its port steps
     - 22
   * - Global route with repair
     - 18
   * - Detailed route (peak 20.3 GB)
     - 39
   * - Fill
     - 3
   * - Timing ECO with its route
     - 39
   * - Flavor stage and the three views
     - 6
   * - Whole sign-off (``-j 6``, beside the top's placement)
     - 25

The build to the views took 2 hours 20 minutes, and with the sign-off
2 hours 45 minutes.
