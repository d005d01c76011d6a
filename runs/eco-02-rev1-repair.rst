ECO run 2: revision 1's timing repaired on the bank of run bank-12
===================================================================

``make eco-rev1-bank-placed`` ran ``flow/eco_functional.tcl`` on the final
database of run ``bank-12`` (``ECO_BASE_rxe_bank`` set to it) with the same
patched synthesis as run ``eco-01``, on 4 threads, and stopped after the
legalized patch (``ECO_STOP=placed``). Every net whose pins the patch
changes is estimated from its placed pins over the base's extraction, and
the timer computes every delay again before each reading. The figures
below are from commit ``3aa0905`` and are not routed.

Cause
-----

The worst path of run ``eco-01`` (``issue_retry_next[7]``, -150.7 ps at SS)
started at the register of ``decide_end[1]`` and reached the patch through
the hold delay cell and the inverter in front of the context file's write
data. The first patch gate saw the value 196 ps after the register's own
output. The patch read the true value of 12 of its 16 register bits
through such inverters, 6 of them behind a hold delay cell. Its 8 gates on
the path took 318 ps and the base's NACK and retry logic behind them 401 ps
in 9 gates, where the NACK enters the retry count's increment as a carry.

.. code-block:: text

   555.0 v u_lookup.context_write_data[25]$_SDFF_PP0_/QN (SDFHx1_ASAP7_75t_L)
   676.2 v hold17001/Y (HB4xp67_ASAP7_75t_R)
   749.8 ^ _30010_/Y (INVx1_ASAP7_75t_R)          8.5 fF, 131 ps slew
  1069.6 v eco_rev1_cell_53/Y (OA211x2_ASAP7_75t_SL)
  1470.6 v u_lookup.issue_retry_next[7]$_DFF_P_/D  -150.7 slack

The new ``cfg_q`` registers missed FF hold by 50.5 ps on the direct wire
from their ports.

Fix
---

``flow/eco_cones.py`` now ranks each copy of a value by the repeaters and
inverters in front of it, a hold delay cell counting as four, so the patch
reads the registers' outputs through 10 new inverters. Those outputs also
feed LOOP through its forwarding, and loaded directly they took 13 to 27 ps
from 149 LOOP paths, so the stage puts every base net under 100 ps of setup
slack that the patch reads behind a buffer beside its driver (9 buffers).
The cells of the worst path into each changed end point under 30 ps go to
SLVT unless their output has less than 30 ps of hold slack (19 swaps, 13 of
them base cells). The ``cfg_q`` registers stand beside the group register
nearest their ports and drive the logic through a ``BUFx4f`` each. Every
pin whose hold the patch made or worsened gets the smallest delay cell that
reaches the margin of 12 ps (16 ps from a port) and keeps 8 ps of setup.

.. code-block:: text

   Cells added                        84
   Cells removed                       7
   Cells resized                      13
   Cells moved                         0
   Cells swapped to SLVT              19
   Hold delay cells                    9
   Cells added plus moved             84

The 84 cells are the patch's 62 (4 of them flip-flops), 9 buffers at
critical drivers, 4 output buffers of ``cfg_q`` and 9 delay cells (an
``HB4xp67`` and a ``BUFx2`` at each ``cfg_q`` input, a ``BUFx2`` at
``wdata_in[2]`` of the first context file).

Results
-------

Setup at SS in ps at the changed end points, from the base, from run
``eco-01`` after its route, and from this run before and after the repair:

.. list-table::
   :header-rows: 1

   * - End point
     - Base
     - ``eco-01``
     - Placed
     - Repaired
   * - ``issue_nack``
     - 408.2
     - 106.2
     - 266.5
     - 292.8
   * - ``issue_retry[2]``
     - 204.3
     - -86.9
     - 42.1
     - 135.2
   * - ``issue_retry[7]``
     - 208.7
     - -95.1
     - 34.2
     - 153.4
   * - ``issue_retry_next[7]``
     - 150.1
     - -150.7
     - -21.5
     - 108.5
   * - first context file ``wdata_in[56]``
     - 150.3
     - -145.7
     - 0.0
     - 102.9
   * - first context file ``wdata_in[50]``
     - 168.1
     - -135.6
     - 10.0
     - 62.9
   * - worst of the 36
     - 150.1
     - -150.7
     - -21.5
     - 62.9

Hold of the ``cfg_q`` inputs went from -50.5 ps at FF (``eco-01``) to 21.3
to 23.7 ps at FF and 74.4 to 80.3 ps at SS, with 17.4 to 23.0 ps of setup
at SS on the same port paths. The scan joins behind them keep 17.2 ps of
hold at FF. The bank's worst figures stay the base's own (setup -47.0 ps at
SS, hold -3.7 ps at FF). Eighteen LOOP end points lose 2 to 5 ps to the
buffers at the registers' outputs, the worst of them ``head_place`` from
33.8 to 28.8 ps.

A fresh session that read the written ``6_eco_placed.odb``, the base's
parasitics and the same estimates gave the same figures. The same estimate
on the placed patch of run ``eco-01`` read the changed end points 5.7 to
7.4 ps better than that run's routed extraction. It read FF hold 20 to
29 ps better at the three ``cfg_q`` inputs 80 um from their ports, where a
port wire estimated at about 18 fF was extracted at 7.3 fF, and 2.8 ps
better at the one beside its port. Over a sample of 11,000 of the base's
routed nets, the estimate and the extraction agree within 13% in every
class of length. The port wires here are about 38 um. With their
capacitance per micron set to that of the extracted 80 um wire, FF hold of
the ``cfg_q`` inputs reads 12.3 to 14.5 ps, under the 16 ps margin.

Not checked
-----------

The detailed route of this repair was not completed. One was started on
commit ``9367735`` (the ``cfg_q`` registers then beside the logic) and
stopped by hand after 13 minutes at 20.2 GB, when the machine's free memory
fell to 4 GB beside another detailed route and a top placement. No routed
or extracted figure, router marker count, GDS or sign-off run exists for
this revision yet, and every figure above is an estimate. ``bank.patch``
is unchanged, so the testbench and the trace comparison were not run
again. The top's ECO was not run.
