Top run 15: the ready inputs at the last select
===============================================

The top was built again from synthesis on the RTL of commit ``fa0e06e``,
which moves each ready input to one take-or-hold select in front of each W,
ack and AW output flip-flop, with the views and GDS of run ``bank-13``. The
floorplan is run ``top-14``'s. The flow up to the clock ECO is that of
commit ``fa0e06e``, which differs from run ``top-14``'s in the bank pin
repair (repeaters are upsized in place of stacked) besides the timing ECO.
The timing ECO has the slew repair of commit ``899cd93``. The stages up to
the clock ECO used 8 threads.

Synthesis and placement
-----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-14``
     - Run ``top-15``
   * - Top's own cells at synthesis
     - 41,707
     - 44,176
   * - Flip-flops, clock gates
     - 13,834, 94
     - 13,834, 94
   * - Worst setup at placement, SS (ps)
     - -79.0
     - +4.1
   * - Worst setup after the tree's repair, SS (ps)
     - -152.1
     - -102.0
   * - Top registers of ``clk`` after the tree, SS
     - 49.4 ps spread
     - 79.4 ps spread (911.0 to 990.4 ps)
   * - Worst setup at the global route, SS (ps)
     - -171.6
     - -104.4
   * - Global route overflow
     - 0
     - 0

The select adds 2,469 cells (6%) at synthesis, with the same flip-flops.

The ready paths still lead the misses after the tree. The worst runs from
``axi_wready`` to ``axi_wdata[256]``: the input delay counts from the
reference register ``u_write_data.bus_data_q[451]``, clocked at 994.1 ps in
the south region, while the W register captures at 853.6 ps in the east
region. From the pin the ready takes 322 ps to D, of which 229 ps are six
buffers on the way to the middle of the W registers, because the pin stands
at the north end of the W pins, 224 um from the farthest register.

.. code-block:: text

   518.00 1512.09 ^ input external delay
    13.71 1525.81 ^ axi_wready (in)
    19.00 1544.81 ^ input45/Y (BUFx6f_ASAP7_75t_SL)
    12.07 1556.88 v _57054_/Y (NOR2x2_ASAP7_75t_SL)
    24.32 1581.19 v place27470/Y (BUFx12f_ASAP7_75t_SL)
    45.86 1627.06 v rebuffer42932/Y (BUFx12f_ASAP7_75t_SL)
    48.84 1675.90 v place27469/Y (BUFx12f_ASAP7_75t_SL)
    26.03 1701.93 v place27468/Y (BUFx16f_ASAP7_75t_SL)
    21.51 1723.44 v split43201/Y (BUFx12f_ASAP7_75t_SL)
    63.41 1786.85 v place27455/Y (BUFx12f_ASAP7_75t_SL)
    38.98 1825.83 v _59174_/Y (AND2x4_ASAP7_75t_SL)
    22.45 1848.28 v _59175_/Y (AO21x1_ASAP7_75t_SL)
          1848.39   data arrival time
          1746.39   data required time
          -102.00   slack (VIOLATED)

The ack registers stand over the third and fourth banks (x 332 to 507 um),
between the banks' ack outputs and their pins on the north edge (x 485 to
684 um), and ``ack_ready`` is at the east end of those pins, up to 350 um
from them. The AW registers stand 200 um west of their pins on the east
edge.

Detailed route and clock ECO
----------------------------

The global route had no overflow after 9 extra iterations (23 minutes in
the router). The detailed route reached 0 markers in its fifth iteration
(27,708, 2,479, 1,279, 2, 0) in 88 minutes on 8 threads, with a peak of
20.7 GB. On the extracted wires the regions'
mean arrivals lay from -33.2 ps (east) to +60.8 ps (north) around the top's
mean at SS, and the clock ECO brought them within -6.9 to +13.0 ps
(estimated for the changed nets).

Timing ECO, first round
-----------------------

The round ran with ``TOP_THREADS=12``. Its first try stopped at the second
slew repair with ``[ERROR EST-0104] inconsistent parasitics state``, after
the second flavor swaps had changed 23 cells' masters outside the resizer.
Commit ``6cce1cc`` read the parasitics again before each slew repair, and
the second try read as follows. The flow now reads them right after the
second swaps instead, as it already did after the first, which gives the
resizer the same parasitics with one read fewer (not run since):

.. code-block:: text

   Report for the filled top with the clock ECO   ss: setup -311.0 ps, hold -74.8 ps   ff: hold -47.0 ps
   Report for the return chains                   ss: setup -140.8 ps, hold -74.8 ps   ff: hold -47.0 ps
   Slew: 311 pins over the limit on the extracted wires
   Slew: 33 pins on 23 nets over the limit after repair_design, 23 split by a buffer
   Report for the setup repair                    ss: setup  -56.5 ps, hold -74.8 ps   ff: hold -47.0 ps
   Report for the flavor swaps                    ss: setup  -49.5 ps, hold -74.8 ps   ff: hold -47.0 ps
   Hold end points under 10.0 ps: 10; delay cells 4357, 277 of them on port nets, 0 ahead of setup
   Report for the second slew repair              ss: setup  -49.5 ps, hold  10.3 ps   ff: hold   5.2 ps
   Slew: 0 pins over the limit at the end of the slew repair
   ECO cells: 4699 added, 3270 resized, 730 changed flavor only
   Nets routed again: 16057 (14397 changed, 1660 on cells that changed flavor only, 0 with a marker of the first route)

Run ``top-14``'s first round planned -106.5 ps at SS. The worst planned
paths are still the W registers behind ``axi_wready``, now at -49.5 ps: the
pin takes 285 ps to D, through three buffers of the ready tree and an
``AO21x1`` that takes 113 ps behind a slow input.

Ready pins and output registers, tried at placement
---------------------------------------------------

Two floorplan and placement changes aimed at the distance were tried on the
same netlist in a build of their own, and neither was kept. Each was judged
by the placement report and by the ready paths of an OpenSTA session on the
placed database with estimated wires and ideal clocks (pin to D pin, SS).

.. list-table::
   :header-rows: 1

   * - Placement
     - Worst setup (ps)
     - Setup TNS (ns)
     - ``axi_wready`` to D (ps)
     - ``ack_ready`` to D (ps)
     - ``axi_awready`` to D (ps)
   * - Run ``top-15``, 8 threads
     - +4.1
     - 0
     - 354
     - 407
     - 346
   * - Each ready pin at the middle of its channel's pins, 6 threads
     - -324.2
     - not read
     - 408
     - 484
     - 387
   * - The same with each W and AW output register, its own select gates
       and the cells to its pin moved beside its pin, 8 threads
     - -262.7
     - -43.7
     - 444
     - 469
     - 460

Both lost more than they gained. With the pins moved, the worst paths were
four broadcast bits behind the skid leads, whose repair buffers on the rise
to the broadcast register took 190 to 270 ps each, and the ready trees came
out of placement's repair with weak buffers (a BUFx2 driving 28 registers
for 106 ps). With the registers moved as well, a clone on the W ready tree
took 268 ps to 20 loads, and the return chain into
``u_write_data.bus_data_q[5]`` had wire buffers of 130 to 190 ps. A first
try that moved the ack registers too left each ack register's output
inverter 200 um west of it, since the move took the register and not the
cells behind it. Why the repair buffers were legalized so far from their
wires was not read, and the first comparison ran at another thread count,
so part of its difference may be placement's own variation. That try's
stage also stopped after its report, because its script was edited while it
ran, so its database was read as the report left it. The ready
paths need either a floorplan whose moves the legalizer can absorb or
fewer loads behind each ready input.

Not run
-------

The first ECO round's route had 24,277 markers after its first iteration
and was 22 minutes into its second on 12 threads (21.3 GB) when this record
was written. Its placed database is saved, so the route can start again from
it. The final step, the whole sign-off and the project's own checks were not
run, so the
run has no routed timing, slew or drop figure, and the README's table keeps
run ``top-14``'s. The readings above at placement, after the tree and at the
global route are the flow's own, with ideal clocks at placement. The figures
of the two placement trials come from OpenSTA sessions on their placed
databases, whose input delays count from an ideal clock, so only their
pin-to-D delays compare with each other.
