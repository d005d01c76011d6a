ECO run 3: revision 1 on the signed-off bank of run bank-13
===========================================================

``make eco-rev1-bank`` ran ``flow/eco_functional.tcl`` with the repair of
run ``eco-02`` on the final database of run ``bank-13``, the first bank
that signs off, on 4 threads. The patched synthesis and the cones are those
of run ``eco-02`` (``eco/rev1/bank.patch`` unchanged), and the stage routed
the changed nets over the bank's wires, clock tree included.

.. code-block:: text

   Change                          Count
   Cells added                        82
   Cells removed                       8
   Cells resized                      28
   Cells moved                         0
   Cells swept                         8
   Flip-flops chained                  4
   Nets rerouted                     108
   Router markers                      0
   Cells added plus moved             82

   Corner       Setup before    Setup after    Hold before     Hold after
   ss                 1.7 ps         1.8 ps        22.6 ps        22.6 ps
   ff                95.9 ps        96.0 ps         8.0 ps         8.1 ps

The 82 added cells are the patch's 62 (4 of them the ``cfg_q`` flip-flops
of N), 12 buffers that keep the patch's load off base nets with little
slack, the 4 ``cfg_q`` registers' output buffers and 4 ``HB4`` delay cells
on the ``cfg_q`` inputs, which had -30 ps of hold before them. The 28 resized cells are SLVT swaps on the patch's paths. The
worst corner's setup and hold did not move, because the bank's worst paths
are the base's own.

DECIDE's comparison with N kept its slack. The end points that take it
lost at most 100 ps and kept at least 8.5 ps:

.. list-table::
   :header-rows: 1

   * - End point (setup at the worse corner)
     - Base (ps)
     - Revision 1 (ps)
   * - ``issue_nack``
     - 472.1
     - 391.3
   * - ``issue_retry[7]``
     - 145.9
     - 140.0
   * - ``issue_retry_next[7]``
     - 168.5
     - 122.8
   * - context file 0 ``wdata_in[51]``
     - 42.3
     - 8.5
   * - context file 1 ``wdata_in[50]``
     - 59.8
     - 51.1

The detailed route of the 108 nets took 13 minutes (21.6 GB peak) and left
no marker. The four ``cfg_q`` flip-flops joined scan chain 2 ahead of
``wb_beat_last``. The project's scan shift simulation
(``scripts/check_scan_shift.py rxe_bank --netlist
rxe_bank=build/rev1/rxe_bank/6_final.v``, Icarus on the final netlist)
shifted 256 bits through every chain intact, chain 2 now 977 flip-flops
long:

.. code-block:: text

   PASS  rxe_bank chains: 8 chains hold 7790 of 7790 scan flops, faults: none, off chain: none
   PASS  rxe_bank chain 2: 256 bits after 977 cycles, 0 wrong, 0 unknown
   check_scan_shift: PASS

Sign-off
--------

The first whole sign-off of the revision failed one bench run,
``ring_reset``, at its read of ``NACK_DISTANCE`` (5 read, 0 expected), and
the same run at both gate-level starts. Every bench run starts in the
project's root, so it had read the base's cases, in which that address is
reserved and reads 0, and the revision's own phases had never run. The
bench now takes its case folder from ``+cases``, which the copy's design
descriptions set (commit ``eea068f``). The same binary without it still
fails at cycle 678, and with a planted fault that keeps N through a ring
reset it fails at cycle 2376.

``signoff run signoff/rxe_bank.rev1.toml --record`` then gave SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 172 s
   PASS  slack        36 of 36 items passed, 255 s
   PASS  bench        15 of 15 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 992 s
   PASS  mutants      2 of 2 items passed, 1224 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS rxe_bank.rev1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The revision's top (its ring register and crossing) has not been built, so
revision 1 as a whole is not signed off, and the own checks were not run on
it.
