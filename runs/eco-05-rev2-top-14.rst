ECO run 5: revision 2's top on run top-14, timed placement
==========================================================

Revision 2's edit list (``eco/rev2/priority_patch.txt``, 45 cells) was put
on the routed base of run ``top-14`` with ``make
eco-rev2-top-placed``, which stops after the legalized patch. The figures
are on estimated wires for the changed nets over the base's extraction, and
nothing was routed. The edit list is the one of commit ``375506a``, written
for run ``top-14``'s RTL (commit ``2dbfd50``), and the points found on the
routed base equal it. Commit ``b308ea7`` later wrote the list again for the
ready select RTL, with the same cells on that netlist's net names.

Cause
-----

Placed by the script of commit ``375506a`` (8 threads), the patch took the
worst setup slack at SS from the base's -92.6 ps to -104.6 ps and worsened
489 base end points by more than 2 ps. Three causes add up.

The flag register ``cq_priority_q`` takes the data of ``cq_pending``, gated
by the count above 192, and ``cq_pending``'s data pin keeps 11.2 ps in the
base. Its flip-flop stands at its
readers (456.1, 29.7 um), beside ``wb_send[3]``, but its data gate was
placed with the flip-flop left out, at the mean of its inputs (509.9, 24.6
um). An ``AND2x2`` at RVT then drove the 54 um back to the register, and a
shielding buffer on ``cq_pending``'s data net stood in front of it:

.. code-block:: text

   1   15.3  246.7  106.2 1585.3 ^ _64106_/Y (NAND2x1_ASAP7_75t_R)
   1   35.0  105.8   99.2 1684.4 ^ place25497/Y (BUFx5_ASAP7_75t_L)
   2    7.8   53.1   86.9 1771.4 ^ _64108_/Y (OA211x2_ASAP7_75t_SL)
   1    2.2   23.1   45.1 1816.5 ^ eco_rev2_tap_21/Y (BUFx2_ASAP7_75t_R)
   1   10.7   89.4   65.3 1881.8 ^ eco_rev2_gate_flag_data/Y (AND2x2_ASAP7_75t_R)
                           -104.6   slack (VIOLATED)

Each ``last_index`` output keeps one base repeater as a logic load, so the
stage shielded it, and the shield went in series with the override gate on
the base's pick paths. In the base ``last_index[1]`` drives ``_36621_``
directly at 1033.0 ps. Behind the shield (37.7 ps) and an ``AND2x2`` that
now drives all 11 readers (14.4 fF, 50.9 ps), it arrives at 1113.0 ps, and
the gate enables of ``_64406_`` went from -63.3 to -89.9 ps. The flag's
``SDFHx1`` at LVT took 88 ps into its five loads, so the paths that start at
the flag reached -80.0 ps on the same end points.

The stage's repair could not help. It runs ``repair_design`` with every
base cell and net held, and no net of the patch broke a slew or load limit.
The SLVT swaps looked only at the paths into the three ``last_index`` data
pins, which keep over 200 ps, and not at the flag's data pin. The 200-cell
limit was not the bound, since 73 cells were added.

Fix
---

``flow/eco_functional.tcl`` (commit ``7b09e42``) times the placed patch
before its repair:

- A shield is taken out where the worst setup slack at its base driver is
  better without it. Five went out, those on both ``last_index`` nets of
  the override, on ``cq_pending``'s data and on two ``write_index[0]``
  nets.
- Each new cell whose own paths are under the 30 ps margin is tried at the
  places of its nets' pins and at every drive of its function, at its own
  threshold and at SLVT, and keeps the best. The flag's data gate moved to
  the register, the flag register became an ``SDFHx4`` at SLVT, and the
  override gates went to ``AND2x4`` and ``OR2x6``.
- The SLVT swaps also take the worst path into each new flip-flop, which
  swapped 9 base cells on the flag's data path (``_64106_`` and
  ``place25497`` among them). A swap keeps the footprint and the place.

The timer is told of each trial by connecting the cell's pins again, which
drops only the delays around them. Dropping every delay cost about 15 s a
trial on the top. The stage now takes 12.4 minutes with 4 threads.

Results
-------

.. code-block:: text

   make -o build/kagu_rxe/6_final.v -o build/kagu_rxe/6_final.odb -o build/kagu_rxe/6_final.spef \
     -o build/kagu_rxe/1_synth.v eco-rev2-top-placed ECO_THREADS=4

   ECO CHECK PASS: 13835 flip-flops simulated, 836 flip-flops, 0 block pins and 0 outputs proved
   Corner         Setup base   Setup placed      Hold base    Hold placed
   ss               -92.6 ps       -92.6 ps         7.3 ps         7.3 ps
   ff                91.7 ps        91.7 ps         0.3 ps         0.3 ps
   u_wb_arbiter.cq_priority_q$_SDFF_PN0_/D                            82.6
   End points worsened: 7

.. list-table::
   :header-rows: 1

   * - Placement
     - Cells added
     - Cells moved
     - Setup (SS)
     - Hold (FF)
     - Flag data pin
     - Worst path through the patch
     - End points worsened by over 2 ps
   * - base
     - 0
     - 0
     - -92.6
     - 0.3
     - none
     - none
     - 0
   * - commit ``375506a``
     - 73
     - 0
     - -104.6
     - 0.3
     - -104.6
     - -104.6
     - 489
   * - commit ``7b09e42``
     - 67
     - 0
     - -92.6
     - 0.3
     - +82.6
     - -50.0
     - 7

The worst path at SS is the base's own, into ``axi_wstrb[45]``. The worst
path through the patch now runs from ``last_index[2]`` to ``_64406__copy3``
at -50.0 ps, where the base has -63.3 ps. Paths from the flag reach -12.7
ps. The 67 cells are the patch's 45 and 22 shields, with no hold delay cell
and no repair buffer, and 9 base cells are swapped to SLVT in place. The 7
worsened end points are clock gate enables behind ``_59934_``, whose output
the patch reads through a shield, and each loses 2.5 ps with 73.6 ps or more
left. The worst hold through the patch is 12.3 ps at FF, on the scan input
of ``wb_send[3]`` behind the flag.

The database's own netlist passes the comparison with the revised
synthesis (``make eco-rev2-check-database``: 13,835 registers simulated,
836 proved), and the committed edit list still passes ``make
eco-rev2-check`` on the synthesized base.

Not checked
-----------

The patch was not routed, extracted or signed off, so every figure is an
estimate, and there is no marker count, GDS or ``SIGNOFF PASS`` for revision
2. The detailed route was left out because it takes about 26 GB and another
top run shares the machine. The scan shift simulation, the replay of the
revised bench, the idle ratio, the SLVT share and the flat timing were not
run on this database. Revision 1's bank and top ECOs use the same script
and were not run again with it, so their recorded results stand on the
script of commit ``375506a``.
