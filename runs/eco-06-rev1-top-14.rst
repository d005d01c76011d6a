ECO run 6: revision 1's top on run top-14, placed
=================================================

Revision 1's top edit list (``build/rev1/kagu_rxe/eco_patch.txt``, 141
cells with 12 new flip-flops, proved against the revision's synthesis) was
put on the routed base of run ``top-14`` with ``make eco-rev1-top-placed``
on 4 threads. The top reads the views of the revised bank of run
``eco-03``. The step stops after the legalized patch, so the figures are on
estimated wires for the changed nets over the base's extraction, and
nothing was routed. The revised bank and the edit list were not rebuilt.

Cause
-----

With the script of commit ``7b09e42`` the step stopped in its slew repair
after 4.5 minutes:

.. code-block:: text

   Report for the tuned patch
     ss: setup -92.6 ps, hold 7.3 ps
   [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'slew_eco_251178/A' is dont_touch. Cannot insert a buffer.
   [ERROR RSZ-3006] Failed to insert buffer before loads for net eco_rev1_net_141

In the base, each ``cfg_reserved`` pin of the banks is tied low, and the
slew repair of run ``top-14`` put a ``BUFx12f`` and a ``BUFx6f`` between
the tie and each of ``u_bank1``'s four pins. The patch connects ahead of
the buffers in front of an end point, so the new net of bit 1 drove three
bank pins and one held base buffer. The repair holds every base cell, and
``repair_design`` stops when it would buffer in front of a held load.

With that mended, the patch placed with the base's worst slack, but four
base end points got worse by 5.7 to 14.2 ps. The synchronous reset of the
new ``nack_distance`` registers reads the south reset register's output
``_14938_`` (68.3 ps at its driver) and its inverter's output ``_31794_``
(74.8 ps). Each got a shield at its driver, and both nets, now changed,
were estimated in place of their extraction. The status registers behind
them lost 14.3 ps:

.. code-block:: text

   base     4.4 fF  65.9  83.2 1034.1 ^ south_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   placed   5.1 fF  74.0  87.9 1038.7 ^ south_rst_n$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
   base    13.7 fF  49.7  19.5 1054.0 v _58024_/Y (INVx4_ASAP7_75t_SL)
   placed  16.7 fF  58.9  24.6 1063.6 v _58024_/Y (INVx4_ASAP7_75t_SL)
   base                        1722.4   data arrival time, u_status.quiet[1]   74.8 slack
   placed                      1736.7   data arrival time, u_status.quiet[1]   60.6 slack

Buffers of the same two trees had 191.7 ps (``place33819``) and 472.3 ps
(behind ``place35487``) at their outputs.

Fix
---

``flow/eco_functional.tcl`` (commit ``e898594``) changes three rules:

- Where the repeaters in front of an end point start at a tie cell, the
  patch connects at the end point itself, and the sweep takes the chain
  out with the tie (8 buffers and 16 ties here).
- A base net under the 100 ps limit is read behind a plain buffer of its
  own repeater tree whose output has more than 100 ps, the nearest level
  first, and gets a shield only where there is none. Both reset reads
  moved this way, so no shield was placed.
- A base net whose pins end as in the base keeps its wires, and its
  extraction is read back with the nets that the patch left alone.
  Estimated again with their base pins, the two reset nets still cost
  ``u_status.quiet`` 8.0 ps.

The step then took 7.3 minutes.

Results
-------

.. code-block:: text

   make <-o for the base, the revised bank and build/rev1/src/applied, 1_synth.v and eco_patch.txt> \
     --eval='.SECONDARY:' eco-rev1-top-placed ECO_THREADS=4

   Net _31794_ (74.8 ps at its driver _58024_): 1 patch loads moved to net33818 (191.7 ps)
   Net _14938_ (68.3 ps at its driver south_rst_n$_DFF_P_): 3 patch loads moved to net35482 (472.3 ps)
   [INFO RSZ-0038] Inserted 24 buffers in 4 nets.
   Corner         Setup base   Setup placed      Hold base    Hold placed
   ss               -92.6 ps       -92.6 ps         7.3 ps         7.3 ps
   ff                91.7 ps        91.7 ps         0.3 ps         0.3 ps
   End points worsened: 0

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells added
     - Cells removed
     - Setup (SS)
     - Hold (FF)
     - Worst path through the patch (SS)
     - End points worsened by over 2 ps
   * - base
     - 0
     - 0
     - -92.6
     - 0.3
     - none
     - 0
   * - commit ``7b09e42``
     - stopped in repair
     - 52
     - -92.6 (before repair)
     - 0.3
     - not reached
     - not reached
   * - tie chains out
     - 175
     - 60
     - -92.6
     - 0.3
     - 297.1
     - 4
   * - reads behind base buffers
     - 173
     - 60
     - -92.6
     - 0.3
     - 294.1
     - 3
   * - commit ``e898594``
     - 173
     - 60
     - -92.6
     - 0.3
     - 294.1
     - 0

No cell was moved, so cells added plus moved are 173 against the limit of
200. They are the patch's 141, 24 repair buffers on the four nets that run
along the bank row to the ``cfg_reserved`` pins and 8 ``BUFx2`` hold
delay cells. The 60 removed cells are the 16 ties, the 8 buffers behind
them and 36 gates whose loads the patch took over. The worst setup at SS and hold at FF are the base's own,
and the total negative slack at SS stays at -62.1 ns.

Setup slack at SS of the new paths:

.. list-table::
   :header-rows: 1

   * - End points
     - Worst slack (ps)
   * - ``nack_distance[3:0]`` data pins (core copy of N)
     - 698.9
   * - ``ring_distance[3:0]`` data pins (the ring register)
     - 1,198.2
   * - ``u_config_cdc.holding[123:120]`` data pins
     - 3,773.8
   * - banks' ``cfg_reserved[3:0]`` pins
     - 409.5
   * - any path through a new cell
     - 294.1

The worst hold at FF at a new flip-flop is 12.3 ps, at the scan input of
``u_config_cdc.holding[120]``, and through a new cell 13.1 ps. Every setup
and hold end point under 300 ps and 60 ps was also read by a separate
OpenROAD run on the base and on the written database with the same
parasitics. No setup end point got worse by more than 0.43 ps. At FF, 10
base end points lost more than 2 ps of hold and each keeps at least
12.6 ps. The largest loss is at ``u_reg_ring.request_error_q``'s scan
input (57.5 to 17.4 ps), which a new ``ring_distance`` flip-flop now drives
from beside it.

There is no ``eco-rev1-check-database`` target, so the commands of
``eco-rev2-check-database`` were run by hand on this database's netlist,
with the revised bank's Liberty and the readers of the 12 new flip-flops
proved:

.. code-block:: text

   ECO CHECK PASS: 13846 flip-flops simulated, 16 flip-flops, 16 block pins and 0 outputs proved

With one reset read of ``eco_rev1_cell_6`` moved to the inverted reset's
buffer (``net33818``), the same check gives ``ECO CHECK FAIL: 1 end points
differ from the patched synthesis`` at ``nack_distance[1]``.

The same script was run once more on revision 2's edit list in a folder of
its own, so that run ``eco-05``'s database stays as recorded. It gave 67
cells added as before, 3 reads behind base buffers, 21 shields (24 placed,
3 taken out again), no base
end point worse (7 in run ``eco-05``), 1 hold delay cell, the flag's data
pin at +58.2 ps (+82.6 ps in run ``eco-05``) and the same worst path
through the patch (-50.0 ps).

Not checked
-----------

The patch was not routed, extracted or signed off, so every figure is an
estimate, and there is no marker count, GDS or ``SIGNOFF PASS`` for
revision 1's top. The detailed route was left out because another top run
shares the machine's memory, so the route of a base net that keeps its
wires after its pins changed and changed back is untested at this level.
The scan shift simulation, the replay of the revised bench, the idle
ratio, the SLVT share and the flat timing were not run on this database.
The bank's ECO (run ``eco-03``) was not run again with the new rules, so
its figures stand on the script as it was before commits ``7b09e42`` and
``e898594``.
