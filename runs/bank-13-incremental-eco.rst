Bank run 13: pin faces kept clear and an ECO that routes only what it changes
=============================================================================

Run ``bank-12`` failed sign-off on two M4 shorts, on port paths at SS and
on a few slew pins, all left by its timing ECO. This run rebuilt the bank
from the floorplan on the RTL of commit ``7afab43`` with two changes at
their causes. Its final databases come from the flow of commit
``c7d13b4``, after three tries of the ECO on the same routed bank.

Pin faces
---------

Every M4 short of runs ``bank-11`` and ``bank-12`` was a V4 that the router
dropped from the first M5 track inside the east register-file column
(x = 33.036 um) onto the file's M4 obstruction, which starts 0.1 um inside
its pin face. The global router counted those M5 tracks as channel
capacity, and the detailed router could use them only by shorting. The
floorplan now puts a 1 um M5 obstruction over the pin face of every
register file. The first detailed route of this run ended with no marker,
where run ``bank-12``'s left three.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 02:41:55, elapsed time = 00:23:13, memory = 17024.68 (MB), peak = 20188.72 (MB)

The ECO's route
---------------

The timing ECO used to route every wire of the bank again, clock tree
included, because a route of only the changed nets had broken into 1.7
million markers and a crash. A trial on run ``bank-12``'s filled database
found the cause: the ECO extracted parasitics in its own session, and
extraction drops the router's patches from the wires in memory, so the
router read every wire as broken. With the filled bank's parasitics
extracted by the fill step and read from file, the ECO starts an
incremental global route before its edits and destroys only the wires of
nets whose pins changed. On run ``bank-12``'s filled bank that routed 746
nets to no marker in 13 minutes, its two M4 shorts included.

The same trial showed what had made the ECO's plan and its route differ by
about 60 ps. An edit takes the extracted parasitics off every net whose
pins it changes, and the timer reads such a net as a zero wire. A delay
cell put in front of a port register 130 um from its input buffer was
planned at 13 ps at FF and read 93 ps once routed. The ECO now estimates
every changed net from its placed pins before each timing decision, while
every other net keeps its extraction. Reading a SPEF file clears the
estimates of nets not in it, so the changed nets are left out of the file
(``flow/spef_keep.py``) and estimated again one by one.

.. list-table::
   :header-rows: 1

   * - ECO try on run ``bank-13``
     - Plan, SS setup / FF hold (ps)
     - Routed, SS setup / FF hold (ps)
   * - Changed nets read as zero wires
     - -6.4 / 12.0
     - -36.8 / 7.9
   * - Changed nets estimated (first version, the estimates cleared again by the SPEF read)
     - -0.6 / 12.0
     - -73.7 / 7.3
   * - Changed nets estimated
     - -5.0 / 8.1
     - -13.9 / 6.3

The flavor stage after the route (``flow/eco_swap.tcl``) now also makes the
delay cells and the launching flip-flop of a path still short of setup
faster, where every path through them keeps 16 ps of hold. On the first
try it took ``header_q[33]`` from -26.2 ps to met with three delay cells.
The ECO also sizes the cells of paths that flavor swaps leave short, since
DECIDE's path into ``decide_head_moved`` stayed 1.5 ps short with every
cell already SLVT.

Results
--------

The ECO of the final try added 342 cells (337 delay cells, 4 output
buffers and one clock buffer ahead of the input registers' gate), made 71
drivers of hold paths BUFx2, sized 2 cells up, swapped 54 cells to SLVT
and routed 829 nets again in 22 minutes to no marker. Its log counts the
driver swaps with the delay cells (``Hold round 0: 407 delay cells``),
which the message now tells apart. The flavor stage then made 269 delay
cells and launching flip-flops faster.
Final utilization is 46.31% (14,527 um2 of cells, taps and macros).
``signoff run signoff/rxe_bank.toml --record`` gave SIGNOFF PASS with 28
checks passed, the die-area goal included; the pending rows of run
``bank-12`` (slack, electrical, routing, clocks) are removed.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 244 s
   PASS  clocks       10 of 10 items passed, 803 s
   PASS  routing      6 of 6 items passed, 822 s
   PASS  drc          3 of 3 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1104 s
   SIGNOFF PASS rxe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``bank-12``
     - Run ``bank-13``
   * - Markers after the first detailed route
     - 3 (M4 shorts)
     - 0
   * - First route, SS setup / FF hold (ps)
     - -21.7 / -9.4
     - -21.3 / -8.0
   * - Nets the ECO routes again
     - every signal net
     - 829
   * - Sign-off setup at SS / hold at FF (ps)
     - -48.0 / -4.0
     - +1.7 / +8.0
   * - Sign-off slew and clock-slew misses
     - 3 and 1
     - 0 and 0
   * - Router markers at sign-off
     - 2
     - 0

Stage times on 8 threads: global route with repair about 25 minutes,
detailed route 23 minutes (20.2 GB peak), the ECO with its route 38
minutes (about 22 GB), the flavor stage 7 minutes, and the whole sign-off
18 minutes on 6 cores.

The repaired global route read -43.6 ps at SS, against -14.5 ps in run
``bank-12``. Its repair_design buffered a net of 25 loads, one over the
flow's fanout limit, and the setup repair started from -300 ps at
``u_lookup.head_bitmap[123]``. The detailed route ended at -21.3 ps all the
same, and that was not followed further. The bank's own clock skew (110 ps
at SS in run ``bank-11``, share 40 ps) was not worked on in this run, and
the port registers stand 75 to 90 ps ahead of the register that the port
budgets count from at SS, which is why they need delay cells at FF and have
little setup left at SS.
