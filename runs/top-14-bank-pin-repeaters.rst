Top run 14: bank pin repeaters, a grid over the bank pins and measured leaf trims
=================================================================================

The top was built again from its floorplan on the netlist of run ``top-11``
(RTL of commit ``2dbfd50``) and the bank of run ``bank-13``, with three
changes that each had only the project's own analysis behind them. The
bank views were written again, one corner a session, with the new input
slew limit. The run used 12 threads, ``TOP_DROUTE_ITERATIONS=8`` and
``TOP_ECO_ROUNDS=1``. The flow is that of commit ``40f6f99``. The stages up
to the clock ECO ran on commit ``749ce19``, whose flow differs only in the
timing ECO and in an option of the bank pin repair that only the ECO uses.

Changes
-------

- Bank input slew. The bank views carry a ``max_transition`` of 20 ps on
  each of the 668 signal inputs, and placement, the tree step and the
  global route put a ``BUFx6f`` just outside the bank edge at every pin
  still over 18 ps after ``repair_design``. Run ``top-13`` drove 2,477 of
  the 2,668 bank input pins above 100 ps at SS.
- Grid over the bank pins. Three M6 pairs cross the bank row where the drop
  analysis feeds each bank's current into its M5 pin straps, with a check
  for a V5 cut on all 27 straps of each net there, two M5 pairs in each
  channel, and M7 at 10.8 um in place of 21.6 um.
- Leaf trims. Each early leaf cell gets the cheapest chain of
  ``HB1xp67``, ``HB4xp67`` and ``BUFx2`` whose measured delay brings it to
  the target at SS and FF, in place of ``BUFx2`` chains alone. The
  ``BUFx2`` trims took 5.35 mW of the top's idle power in run ``top-12``.
- Timing ECO. The ECO reads the views with their limit, frees the banks
  during its slew repair, and gives every bank pin still over the limit a
  repeater, pins held constant included.

Placement, tree and global route
--------------------------------

.. code-block:: text

   Bank pins: 2616 repeaters for pins over 18.0 ps, 10 constant or held pins left     (placement)
   Leaf trim cells: BUFx2_ASAP7_75t_L 911 HB4xp67_ASAP7_75t_L 112 HB1xp67_ASAP7_75t_L 1334
   Top registers of clk at ss: clock arrival mean 961.1 ps, 943.5 to 993.0 ps, spread 49.4 ps
   Banks at ss: +9.4 to +16.5 ps from the top's mean, 7.1 ps apart
   Top registers of clk at ff: clock arrival mean 593.8 ps, 575.0 to 629.5 ps, spread 54.5 ps
   Banks at ff: -9.9 to +6.9 ps from the top's mean, 16.7 ps apart
   Bank pins: 118 repeaters for pins over 18.0 ps, 10 constant or held pins left      (tree)
   Total         16977259       3225490           19.00%             0 /  0 /  0       (global route)
   Bank pins: 143 repeaters for pins over 18.0 ps, 12 constant or held pins left     (global route)

The floorplan's check found a V5 cut on each of the 27 straps of both nets
on all three rows of every bank. The global route had no overflow after 9
extra iterations (16 minutes in the router), with the M7 resources 6% below
those of run ``top-11``. Setup read -79.0 ps after placement, -152.1 ps
after the tree's repair (run ``top-11``: -117.6 ps at the global route) and
-171.6 ps at the global route, so the route started without timing repair.
The pins held constant that the main stages skip include ``u_bank1``'s
``cfg_reserved``, whose tie cell stands far from the bank (378 ps at the
global route).

Detailed route
--------------

The detailed route reached 0 markers in its fifth iteration, within the cap
of 8, in 48 minutes of router time on 12 threads with a peak of 21.8 GB:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26514.
   [INFO DRT-0199]   Number of violations = 2073.
   [INFO DRT-0199]   Number of violations = 941.
   [INFO DRT-0199]   Number of violations = 8.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:18:31, elapsed time = 00:48:26, memory = 17539.52 (MB), peak = 21816.26 (MB)

Clock ECO
---------

On the extracted wires the regions' mean arrivals lay from -51.4 ps (east)
to +77.5 ps (north) around the top's mean at SS, against a few ps on the
tree step's estimates. The clock ECO added five chain stages and removed
two, which brought them within -11.7 to +8.4 ps at SS (estimated for the
changed nets).

Timing ECO
----------

The first try of the timing ECO stopped before its route: ``repair_design``
stopped on more than 20 nets into the held banks (RSZ-3006), since the
views' limit now asks for buffers in front of bank pins. The ECO now frees
the banks during its slew repair, and a repair may stop 60 times. The next
tries read:

.. code-block:: text

   Report for the filled top with the clock ECO    ss: setup -259.0 ps   hold -68.2 ps   ff: hold -69.0 ps
   Report for the return chains                    ss: setup -202.5 ps   hold -68.2 ps   ff: hold -69.0 ps
   Bank pins: 123 repeaters for pins over 18.0 ps, 0 constant or held pins left
   Slew: 9 nets over the limit after repair_design, 9 split by a buffer
   Report for the setup repair                     ss: setup -106.5 ps   hold -68.2 ps   ff: hold -69.0 ps
   Hold end points under 10.0 ps: 33; delay cells 3445, 65 of them on port nets
   Report for the hold delay cells                 ss: setup -106.5 ps   hold  10.1 ps   ff: hold -13.0 ps

After the slew repair no bank pin was over its 20 ps limit in the ECO's own
reading, and the pins still over 320 ps were the eight new repeaters in
front of ``u_bank1``'s ``cfg_reserved`` (up to 557 ps, on the tie cell's
long net) and a few gates, which the split step then buffered. The setup
repair stopped at -106.5 ps at SS (run ``top-13``: -75.3 ps), on the AXI
output registers (``axi_wstrb``, ``axi_wdata``, ``axi_awaddr``) and on
``ack_data``. The hold step left 33 end points under its margin, the worst
at -13.0 ps at FF, because their setup at SS was already negative
(``ack_data[42]`` needs 12.8 ps with -34.7 ps of setup, ``axi_awlen[3]``
11.5 ps with -82.8 ps).

The ECO's detailed route then stopped twice in its third iteration on a pin
without access (DRT-1231), at ``status_copy[171]``'s D pin and at the SI pin
of ``u_wb_arbiter.g_queue[1].u_queue.storage[0][17]``, after 24,354 and
24,427 markers in the first iteration and about 810 in the second. Each stop
started the step again from its beginning, about 65 minutes a try.

ECO in two steps
----------------

The ECO was then split into a placement step, which repairs, legalizes,
routes globally and writes ``6_2_eco_placed.odb``, and a route step, which
make alone runs again after a stop on a pin without access (commit
``db697fb``). The placement step also ran the router's pin access analysis
on the ECO's placement, to move new cells away from pins left without an
access point. It found none. The route step started with the two pins of
the earlier stops listed, and it reached 0 markers without a stop:

.. code-block:: text

   Pins without access after placement round 1: 0
   Nets routed again around stopped pins: 0
   [INFO DRT-0199]   Number of violations = 38049.
   [INFO DRT-0199]   Number of violations = 3174.
   [INFO DRT-0199]   Number of violations = 1613.
   [INFO DRT-0199]   Number of violations = 16.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 08:53:45, elapsed time = 00:49:57, memory = 18384.67 (MB), peak = 22702.42 (MB)

The route took every net again, not only the 12,831 that the ECO changed:
the placed database held no wire at all (86,047 signal nets without one),
and the first iteration left 38,049 markers against 24,354 in the first
single-session try. Sessions on run top-14's clock ECO database showed the cause.
``pin_access`` between ``global_route -start_incremental`` and
``-end_incremental`` leaves all 82,125 signal nets without a wire, and the
same pair of commands with 79,216 placement status changes, one inserted
buffer and a legalization, or with ``-resistance_aware``, left only the
changed nets without one. The check was taken out (commit ``9b24971``),
and the placement step now counts the nets without a wire after the
global route. The incremental route also drops the wires of every net on a
cell that changed flavor only (50 such swaps in a trial left 103 more nets
without a wire), so those nets are now routed with the changed ones
(commit ``b6f6b33``). A few more lose their wires for a cause not found
(181 beside 1,846 in the second round), so the step stops only when the
extra nets outnumber those it routes again (commit ``606568e``). On the
same database with ``pin_access`` inside the incremental route, the check
stops with "82125 signal nets
without a wire after the incremental global route, against 81 before the
ECO and 0 routed again".

The earlier single-session ECO ran no pin access analysis, and its first
iteration's 24,354 markers over 12,831 changed nets fit a route of the
changed nets over kept wires. Track assignment counts say nothing here: the
second round below, which kept all but 1,870 wires, assigned 459,968
vertical wires too.

The route step's extraction read:

.. code-block:: text

   corner   stage        setup (ps) setup TNS (ps)    hold (ps)
   ss       before           -259.0      -152237.6        -68.2
   ff       before             59.8            0.0        -69.0
   ss       planned          -106.5       -55987.0         10.1
   ff       planned            64.2            0.0        -13.0
   ss       routed           -113.0       -56585.3          7.4
   ff       routed             79.4            0.0        -17.8
   SLVT cells before: 4537 of 79177 cells (5.7%)
   SLVT cells after: 5329 of 83099 cells (6.4%)
   ECO cells: 3922 added (delay cells), 3217 resized, 718 changed flavor only
   Markers left by the ECO route: 0

The placement step took 21 minutes and the route step 52 minutes on 12
threads, and the final step about 3 minutes.

Sign-off of the first round
---------------------------

The whole sign-off ran with ``--record`` on 10 cores in 67 minutes from a
checkout of commit ``d049804`` (whose flow differs from the one that built
the run only in the ECO's hold rule, which did not run here). It gave
SIGNOFF FAIL. ``power`` and ``levels`` stopped because the bank's sign-off
report was missing from this build folder, which was a set-up fault of the
run, not of the design. With run ``bank-13``'s report copied in, both
passed in runs with ``--only``, and ``ir`` passed for the first time:

.. code-block:: text

   PASS  power        4 of 4 items passed, 401 s
   drop/VDD  0.93886 % (at most 1.5), 6.57 mV at u_bank0 (90.492, 152.28)
   drop/VSS  0.97586 % (at most 1.5), 6.83 mV at u_bank0 (90.3, 152.28)
   PASS  levels       1 of 1 items passed, 33 s

The grid's static drop at the bank pins is thus 0.98% against run
``top-13``'s 4.46%, as the project's own analysis had predicted. The
misses left are in ``slack`` and ``electrical``:

.. code-block:: text

   fail setup/func/SS: -0.23258 ns, scan_in[7] to u_bank0/scan_in[7]; 1183 of 31699 endpoints miss, by 56.36 ns in all
   fail output_setup/func/SS: -0.036836 ns, axi_awaddr[13]$_DFF_P_/QN to axi_awaddr[13]; 4 of 978 endpoints miss
   fail setup/func/TT: -0.034521 ns, scan_in[7] to u_bank0/scan_in[7]; 1 of 31699 endpoints miss
   fail hold/func/FF: -0.017144 ns, rx_tuser[63] to u_rx_steer.skid_beats[1][5]$_DFF_P_/D; 10 of 31327 endpoints miss
   fail slew/func/SS: 167 pins over; worst u_wb_arbiter.g_queue[0].u_queue.storage[1][13]$_DFF_P_/D 0.4094 ns (at most 0.32)

The worst setup path is new. ``scan_in[7]`` reaches ``u_bank0`` through
four bank pin repeaters, one from each of placement, the tree, the global
route and the ECO, each with a buffer in front of it: every stage found the
pin over 18 ps again, because one ``BUFx6f`` gives 18.3 ps into the pin's
7.8 fF, and put another repeater in front of the last. A count on the final
database found 111 bank pins behind four repeaters. The next setup misses
are at -113.0 ps into ``u_cpl_queue.store_record[53]``. The hold misses
are the end points that the ECO's hold step left for want of setup room,
and the slew misses are queue flip-flops whose data nets the ECO's delay
cells lengthened.

The repeater step now makes the repeater nearest a pin stronger, from
``BUFx6f`` up to ``BUFx24``, and takes out every other buffer of the
single-load chain in front of the pin up to the farthest repeater, in place
of adding another (commits ``4e0c0c9`` and ``20572c9``). In a session on
this run's ECO database after ``repair_design`` it took out 725 buffers,
upsized 115 repeaters, added none and left ``u_bank0/scan_in[7]`` at
15.5 ps. The flow's own constraints time the scan inputs for hold only,
so the ECO never saw this path; the functional sign-off mode times it at
the core clock into the bank's view.

Own checks of the first round
-----------------------------

``make checks`` ran on the final files of this run and run ``bank-13``.
The idle ratio passes for the first time, at 13.7% (idle 12.604 mW over
workload 92.209 mW at TT), against 15.8% on run ``top-13``. The reset,
scan shift and target checks pass (SLVT share 6.4% at the top). The flat
timing check was stopped once to free memory for the sign-off beside it
and was run again alone:

.. code-block:: text

   FAIL  setup func ss: WNS -279.5 ps, TNS -73412.7 ps
   FAIL  hold func ff: WNS -14.9 ps, TNS -55.1 ps
   PASS  setup shift ss: WNS 336.9 ps, TNS 0.0 ps
   FAIL  hold shift ff: WNS -14.9 ps, TNS -55.1 ps
   FAIL  skew clk func ss: 154.6 ps over 44333 flops, 0 flops unreached (limit 100 ps)
   FAIL  skew ring_clk func ss: 108.7 ps over 645 flops, 0 flops unreached (limit 100 ps)
   FAIL  skew clk func ff: 102.8 ps over 44333 flops, 0 flops unreached (limit 100 ps)

The setup miss is ``scan_in[7]`` into ``u_bank0``'s first chain
flip-flop, the path of the stacked repeaters. The spread across the
hierarchy fell from 192.8 and 137.8 ps on run ``top-13`` to 154.6 and
102.8 ps, of which the bank's own tree still takes about 107 ps at SS.

Second round
------------

A second round of the timing ECO ran on the first round's routed database
and extraction, with the flow of commit ``606568e`` on 12 threads: the hold
rule that gives a cell to an end point failing hold even without setup
room, the repeater step that upsizes in place, and the wire check. Five
earlier tries of its placement step did not give the database. The first
lost every wire through the pin access check, two were stopped by hand for
the repeater changes, and two were stopped by the wire check itself (1,987
and 2,099 nets without a wire), which led to its two later changes.

.. code-block:: text

   Bank pins: 0 repeaters for pins over 18.0 ps, 117 repeaters upsized (729 stacked buffers taken out, 0 already at the largest size), 0 constant or held pins left
   Hold end points under 10.0 ps: 37; delay cells 169, 32 of them on port nets, 5 ahead of setup
   Nets routed again: 1674 (1166 changed, 508 on cells that changed flavor only, 0 with a marker of the first route), 0 clock nets with a marker kept
   Signal nets without a wire after the incremental global route: 1870 (72 before the ECO, 1674 routed again, 124 more)
   [INFO DRT-0199]   Number of violations = 3341.
   [INFO DRT-0199]   Number of violations = 152.
   [INFO DRT-0199]   Number of violations = 40.
   [INFO DRT-0199]   Number of violations = 0.
   corner   stage        setup (ps) setup TNS (ps)    hold (ps)
   ss       before           -113.0       -56585.3          7.4
   ff       before             79.4            0.0        -17.8
   ss       planned          -106.8       -63146.7         10.4
   ff       planned            75.1            0.0          0.3
   ss       routed           -102.0       -60735.0         11.2
   ff       routed             74.1            0.0        -14.1

The route kept the other wires and reached no marker in four iterations
(33 minutes, 27.2 GB peak). The ECO's own reading gains 11 ps of setup at
SS, but the hold that its plan closed at FF opens again to -14.1 ps on the
routed wires. These are the ECO's figures with the flow's constraints,
which time the scan inputs for hold only, so the scan input path that
sign-off failed is not among them.

A final database was then written from this round (``make final-top
TOP_ECO_ROUNDS=2`` on the flow of commit ``d4df2c8``, with the ECO stages
kept as they were by ``make -o``), and sign-off's timing checks alone ran on
it (``--only timing`` with its own ``--out``, 8 cores, 42 minutes). They are
no sign-off:

.. code-block:: text

   fail setup/func/SS: -0.10265 ns, axi_awready to axi_awlen[3]$_DFF_P_/D; 1218 of 31699 endpoints miss, by 61.67 ns in all
   fail output_setup/func/SS: -0.034892 ns, axi_awaddr[13]$_DFF_P_/QN to axi_awaddr[13]; 4 of 978 endpoints miss
   fail hold/func/FF: -0.013617 ns, rx_tdata[8] to u_rx_steer.skid_data[1][8]$_DFF_P_/D; 2 of 31327 endpoints miss
   fail slew/func/SS: 55 pins over; worst u_wb_arbiter.g_queue[0].u_queue.storage[1][13]$_DFF_P_/D 0.4092 ns (at most 0.32)
   PASS  corners, parasitics, clocks, sdc, constrained, exceptions

The scan input paths into the banks, -232.6 ps before, now miss by 19.7 to
100.1 ps, since the stacked repeaters are out. Of the 1,222 failing end
points in the SS report, 833 are the AXI W and ack output registers from
``axi_wready`` (512 ``axi_wdata``, 64 ``axi_wstrb``, ``axi_wlast``, -93.0
ps at worst) and ``ack_ready`` (256 ``ack_data``, -85.4 ps), and 65 the AW
registers from ``axi_awready`` (-102.6 ps). The path read for
``axi_wstrb[45]`` shows why: the data path from the port is 332.6 ps, but
the input delay counts from the late arrival of the port budgets' reference
register (970.7 ps) and the register captures on its early arrival (840.2
ps), and no common clock path is credited between the two, so 130.5 ps of
the cycle go to the clock before any logic. On the output side the same
registers have room: ``axi_wdata`` +184.2 ps, ``axi_wstrb`` +230.3 ps,
``ack_data`` +85.0 ps at SS. The slew misses are the queue flip-flops' D
nets of ``u_wb_arbiter``: each round's slew repair stopped on them,
because their loads are held, and then read no pin over the limit.

Third round
-----------

A third round ran on the second round's routed database and extraction
(``make eco3-top``, flow of commit ``309340e`` on 12 threads, with the
earlier stages kept by ``make -o``). Against the second round it splits
the nets that its slew repair holds for a held load while the extracted
wires put their pins over the limit, runs the slew repair once more after
the delay cells, and gives paths from input ports a hold margin of 20 ps
(10 ps elsewhere). An earlier try with 20 ps on every path planned 4,374
delay cells for 4,574 end points under the margin and was stopped by hand
before its route. Its placement step read:

.. code-block:: text

   Slew: 55 pins over the limit on the extracted wires
   Slew: 50 of those pins on nets that the slew repair held
   Slew: 12 nets over the limit after repair_design, 12 split by a buffer
   Hold end points under 10.0 ps: 41; delay cells 124, 71 of them on port nets, 0 ahead of setup
   Slew: 0 pins over the limit after the second slew repair
   Nets routed again: 868 (630 changed, 238 on cells that changed flavor only, 0 with a marker of the first route), 0 clock nets with a marker kept
   Signal nets without a wire after the incremental global route: 1147 (72 before the ECO, 868 routed again, 207 more)

The 41 end points left under 10 ps are the AXI W, AW and ack output
registers and ``u_rx_steer``'s skid registers, each with too little setup
for a delay cell, and none under 0 ps in the plan. The first route try
stopped in its second iteration on a pin without access point
(``u_status_cdc.holding[14]/SI``, DRT-1231) after 34 minutes; make ran it
again with the 46 nets around that pin routed afresh, and it reached no
marker in five iterations (2,652, 140, 33, 3, 3, 0; 35 minutes, 24.0 GB
peak). The final step then ran on the flow of commit ``3acc0ea``, which
only lets it take the third round's database.

.. code-block:: text

   corner   stage        setup (ps) setup TNS (ps)    hold (ps)
   ss       before           -102.0       -60735.0         11.2
   ff       before             74.1            0.0        -14.1
   ss       planned           -99.5       -64319.9         11.2
   ff       planned            77.2            0.0          0.3
   ss       routed            -92.6       -62121.5          7.3
   ff       routed             91.7            0.0          0.3
   SLVT cells after: 5741 of 82971 cells (6.9%)
   ECO cells: 204 added (delay cells), 38 resized, 98 changed flavor only
   Nets routed again: 914

On the routed wires hold at FF stays at its plan's 0.3 ps for the first
time, and setup at SS gains 9.4 ps. The route step's new electrical report
(``eco3_electrical_routed.rpt``) leaves five pins over 320 ps at SS, worst
``wire1928/A`` at 347.7 ps, and three ``u_bank1/in_data`` pins over the
views' 20 ps input limit (45.4 ps at worst); the queue flip-flops' D nets
are no longer among them.

Sign-off of the third round
---------------------------

The whole sign-off ran with ``--record`` on 10 cores from a checkout of
commit ``1649984``, with run ``bank-13``'s report in the build folder.
A first start on commit ``3acc0ea`` was stopped after its ``crossings``
check failed: the new cut of the core scan inputs in functional mode makes
them asynchronous inputs there, and 8 paths into the banks' ``scan_in``
pins had no ``[[crossing]]`` entry. Commit ``1649984`` lists them as a
crossing of scheme ``other`` that cites the own check, and ``crossings``
then passed in a run with ``--only`` and in the whole run.

.. code-block:: text

   fail setup/func/SS: -0.091824 ns, axi_wready to axi_wstrb[45]$_DFF_P_/D; 1151 of 31691 endpoints miss, by 61.32 ns in all
   fail output_setup/func/SS: -0.03638 ns, axi_awaddr[13]$_DFF_P_/QN to axi_awaddr[13]; 4 of 978 endpoints miss, by 0.05901 ns in all
   fail slew/func/SS: 8 pins over; worst wire1928/A 0.3477 ns (at most 0.32), u_bank1/in_data[67] 0.04537 ns (at most 0.02)
   fail slew/func/TT: 6 pins over; worst wire1928/A 0.3416 ns (at most 0.32), wire20007/A 0.3331 ns (at most 0.32)
   fail slew/func/FF: 5 pins over; worst wire1928/A 0.3395 ns (at most 0.32), wire20007/A 0.3323 ns (at most 0.32)

Hold is met in both modes at every corner, for the first time on this
floorplan (run ``top-13`` met it on its own floorplan). Of the 1,155
failing end points in the SS report (1,151 setup and 4 output setup), 833
are the AXI W and ack output registers from ``axi_wready`` (512
``axi_wdata``, 64 ``axi_wstrb``, ``axi_wlast``) and ``ack_ready`` (256
``ack_data``) at -91.8 to -18.7 ps, and 66 the AW registers from
``axi_awready``. For ``axi_wstrb[45]`` the data path from the port takes
333.2 ps, the reference register's late clock arrival 969.0 ps and the
register's early one 840.2 ps. The same registers keep +82 ps
(``ack_data``), +182 ps (``axi_wdata``) and +229 ps (``axi_wstrb``) on
their output side. The slew misses are five nets over 320 ps that the
slew repair and the split left (``wire1928/A`` at 347.7 ps) and three
``u_bank1/in_data`` pins over the views' 20 ps input limit after the third
round's changes near them (45.4 ps at worst).

Setup misses by start point
---------------------------

An OpenSTA session on sign-off's final database and SS extraction, with
the functional constraints read as sign-off reads them, listed the 1,155
failing end points with their worst path's start point (sign-off counts
1,151 setup and 4 output setup misses in the same report):

.. list-table::
   :header-rows: 1

   * - Start point
     - End points
     - Worst (ps)
     - Total (ns)
   * - ``axi_wready``
     - 579
     - -91.8
     - -37.67
   * - ``ack_ready``
     - 256
     - -82.0
     - -14.44
   * - ``axi_awready``
     - 66
     - -75.3
     - -3.38
   * - registers and gates of the top
     - 223
     - -63.3
     - -4.82
   * - other input ports
     - 31
     - -52.2
     - -1.06

The three ready inputs account for 901 end points and 55.5 of the 61.4 ns.
On the worst path the port's net runs through two NOR2 gates, three
single-load repair buffers (56 ps), a buffer tree to about 640 loads and
five gates for each bit (an AND3, an inverter, an AO21 and two OA21) to
the D pin: synthesis folded the ready's load enable into the beat select
and the strobe decode, so the ready passes every level of each bit's
logic. The input budget leaves about 225 ps from the port pin to D at
SS, against 317 ps on this path (333.2 ps above counts from the external
delay). By estimate, not by a run, the clock side cannot give the
difference. The W registers' clock arrives about 39 ps (nominal) before the
reference register's, and the port skew check holds every port register
within 47 ps of the mean, so a later clock on them could gain at most
about 85 ps, less the move of the mean that they take with them (they are
a quarter of the port registers, and the reference register,
``axi_wdata[16]``, is one of them). The ready inputs therefore have to
meet the D pins at the last level of logic, with the value for each
outcome computed ahead of it from registered state, which is an RTL
change.

The other 254 end points miss by up to 63.3 ps. The worst start at a
completion-queue comparison (``_64445_``, 58 end points in the tag FIFO,
``count_completions`` and ``marker_tag``), the receive skid's bank
registers into the credit counters (51, -53.2 ps), ``axi_bresp[1]`` into
``b_error`` (-52.2 ps) and ``write_index`` into the arbiter's queues (36,
-50.7 ps).

Of the five slew misses over 320 ps only the worst was read.
``wire1928`` (a BUFx6f) is the only load of ``wire36099``, a BUFx16f
164 um below it, and reads 347.7 ps at SS and 339.5 ps at FF, so the
extracted wire rather than the driver sets its transition. The ECO splits
a net over the limit on the extracted wires only where the slew repair
held it. Why the repair left this net was not read, nor were the other
four nets.

Own checks of the third round
-----------------------------

The own checks ran on the third round's final files and run ``bank-13``'s,
one by one beside the sign-off (``make check-scan-false``, ``check-targets``,
``check-reset-x``, ``check-scan-shift`` and ``check-idle-power`` on a
checkout of commit ``3acc0ea``, ``check-hierarchy-timing`` on commit
``1649984``). All pass but the flat setup and the skew:

.. code-block:: text

   PASS  scan-false bank: with scan_en and test_mode low, 0 of the 33458 cells left after optimization read the bank's scan_in port
   PASS  scan-false top: with scan_en and test_mode low, the core scan inputs [0, 1, 2, 3, 4, 5, 6, 7] reach only the 4 banks' scan_in pins, whose scan_en and test_mode pins are tied low, among 39913 cells
   PASS  kagu_rxe SLVT share: 5741 of 83010 cells, 6.9% in build/kagu_rxe/6_final.odb (limit 35%)
   PASS  idle ratio: all standard cells: idle 12.641 mW over workload 92.189 mW is 13.7% (limit 15%)
   FAIL  setup func ss: WNS -112.5 ps, TNS -80823.6 ps
   PASS  hold func ff: WNS 0.3 ps, TNS 0.0 ps
   PASS  setup shift ss: WNS 337.6 ps, TNS 0.0 ps
   PASS  hold shift ff: WNS 0.3 ps, TNS 0.0 ps
   FAIL  skew clk func ss: 150.4 ps over 44333 flops, 0 flops unreached (limit 100 ps)
   FAIL  skew ring_clk func ss: 109.3 ps over 645 flops, 0 flops unreached (limit 100 ps)
   FAIL  skew clk func ff: 100.8 ps over 44333 flops, 0 flops unreached (limit 100 ps)

The flat timing now fails only on setup, on the same AXI path as sign-off.
The scan input path that it failed on before is cut, and the proof behind
the cut, ``check-scan-false``, was seen to fail on its bad input: with
``scan_en`` and ``test_mode`` left free, 8 of the bank's cells read its
``scan_in`` port, and at the top each bank's scan controls are free and one
ring chain flip-flop reads ``scan_in[8]``. A first form of the check
flattened both levels and listed the readers of the banks' pin wires by
name; with the controls free it found only 9 readers, because the
optimization names a connection by one of its aliases, so the check now
reads each level at its own ports.

Not run
-------

No revision was placed on this run.
