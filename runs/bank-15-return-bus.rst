Bank run 15: the return-bus RTL
===============================

The bank's RTL changed for the first time since the freeze: dropped packets
take no segment of the writeback, the first read of a placed packet starts
at its own slot, a staged beat leaves four cycles after its send, and
``wb_req`` bit 70 flags a packet whose first slot has the parity of the
last slot read (commit ``a6243fe``). The bank was built on 8 threads from
synthesis to its views by ``make synth-bank``, ``make final-bank``,
``make views-bank`` and ``make picture-bank``, with the floorplan and flow
of run ``bank-14``. Synthesis and the stages up to the tree ran at commit
``10cadb0``, the global route to the ECO at commit ``1e4e1b0``, and the
flavor stage, views and picture at commit ``fb4cf30``.

Synthesis gave 34,574 cells (7,865 flip-flops), against 33,457 (7,786), and
12,344 um2 of cells and macros against 12,283 um2.

The first global route
----------------------

The first global route ended with an overflow of 22, one track over
capacity in each of 22 gcells, 17 of them on M4, all at the north pin face
beside the ack queue's registers (x 35 um, y 211 to 216 um, with 74 of the
queue's flip-flops and the pins of ``in_header[104:124]`` and
``in_data[0:19]`` in that corner). That is under the flow's limit of 100,
but the incremental route that the repair steps open allowed no congestion
and stopped the stage with GRT-0232. Two trials of the first route on the
tree's database with another reserve did not help (M4 at 0.20 of its tracks
held back: overflow 87). Commit ``c80f2d1`` lets that incremental route
allow congestion, as the first route and its end already did, and commit
``1e4e1b0`` does the same in the timing ECO. The repair's incremental route
then ended with no overflow, so the detailed route started on none.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``bank-14``
     - Run ``bank-15``
   * - Worst setup at placement, SS (ps)
     - not recorded
     - -42.3
   * - Worst setup at the global route, SS (ps)
     - -43.56
     - -24.87
   * - Detailed route markers, first iteration and end
     - not recorded, 0
     - 10,392, 0
   * - Filled bank, setup at SS and hold at FF (ps)
     - -21.3, -8.0
     - -17.9, 0.3
   * - ECO plan, setup at SS and hold at FF (ps)
     - -5.0, 8.1
     - -3.9, -1.3
   * - ECO cells placed and nets routed again
     - 415, 829
     - 431, 840
   * - Second route, setup at SS and hold at FF (ps)
     - -13.9, 6.3
     - -4.6, 1.0
   * - Final database, setup at SS and hold at FF (ps)
     - not recorded
     - +1.6, 3.0
   * - Sign-off, setup at SS and hold at FF (ps)
     - +1.7, +8.0
     - +1.4, +3.0

The flavor stage first ended at -1.6 ps, and the first whole sign-off
failed only setup at SS, by -1.8 ps on one of 17,326 end points
(``in_header[60]`` to ``header_q[60]``, through the hold cell
``hold14798``, the input buffer and the ECO's hold cell
``hold_eco_8220408``). Its other checks up to then passed, and it was
stopped. The delay-cell rounds could not make those cells faster while
keeping 16 ps of hold, so commit ``fb4cf30`` adds one more round for paths
still under zero that keeps the hold rounds' 8 ps. It made
``hold_eco_8220408`` SLVT, and the stage read +1.6 ps:

.. code-block:: text

   Last setup miss round 0: 1 cells made faster
   Report for the delay cell and flip-flop swaps
     ss: setup 1.6 ps, hold 13.5 ps
     ff: setup 97.0 ps, hold 3.0 ps

``signoff run signoff/rxe_bank.toml --record -j 8`` then gave SIGNOFF PASS
with 28 checks passed, the die-area goal included (31,761 um2, the same
outline), and wrote its figures to ``runs/signoff.csv``:

.. code-block:: text

   figures: ... synth_cells=34564 die_area_um2=31761 ... power_mw=66.293 period_ns=0.94118 setup_slack_ns=0.001406 hold_slack_ns=0.003043 timed_endpoints=36012
   SIGNOFF PASS rxe_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Port skew is 32.3 ps at SS (limit 47 ps), the clock slew at TT 42.8 ps,
and the static drop 0.30% on VDD. The power is that of the present bench's
workload run, which moves 523.7 Gbit/s where the bench of run ``bank-14``
moved 413.5, so it is not compared. The project's own checks (``make
checks``) need the top's final files too and were not run.

Stage times
-----------

The times are wall clock, from the logs of each stage. The top's placement
trials ``top-17`` and ``top-18`` (6 threads) and CI ran beside it.

.. list-table::
   :header-rows: 1

   * - Stage
     - Minutes
   * - Synthesis and floorplan
     - 1
   * - Global and detailed placement
     - 14
   * - Tree with its port steps
     - 24
   * - Global route with repair (the stopped attempt took 10 more)
     - 11
   * - Detailed route (peak 18.1 GB)
     - 43
   * - Fill
     - 3
   * - Timing ECO with its route
     - 47
   * - Flavor stage, views and picture
     - 8 (the second flavor stage and the views)
   * - Whole sign-off (``-j 6``)
     - 26 (the second)
