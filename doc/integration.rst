Kagu-RXE integration guide
==========================

``kagu_rxe`` is the receive reassembly and writeback engine of one 400G port,
built in ASAP7 at 1.0625 GHz as one hardened block of 684.936 x 285.12 um
(run ``top-06``). It
contains four copies of the flow bank ``rxe_bank`` and the two RAMs of the
completion queue, and it uses the metal layers M1 to M7. You place it in the
chip as one block from its abstract and its timing models, route over it on
M8 and M9, and feed it over its M7 supply straps. What the ports carry, and
how the registers and resets behave, is specified in the Kagu-RXE interface
specification.

The block is not signed off yet. Every figure below names the run that made
it, and the misses that are still open are listed at the end of this guide.
The layout figures are of run ``top-14``, the last top laid out to the end,
whose RTL (commit ``2dbfd50``) predates the mends of the FLOW_INIT order,
the CQ_BASE writes, the full ring move and the receive and W rates, and the
port register pairs; no layout of the present RTL has reached its final
database.

Pins
----

Every signal pin is a 0.3 um by 0.024 um shape on the die edge. Pins on the
west and east edges are on M4, and pins on the north and south edges on M5.
The coordinates are pin centres in um from the block's lower left corner,
read from the final database of run ``top-06``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span (um)
   * - ``rx_*``
     - 707
     - west
     - M4
     - y 105.948 to 282.828
   * - ``axi_*``
     - 657
     - east
     - M4
     - y 2.364 to 282.732
   * - ``ack_*``
     - 258
     - north
     - M5
     - x 490.716 to 682.380
   * - ``ring_clk``, ``ring_in_data``, ``ring_in_valid``
     - 66
     - south
     - M5
     - x 318.636 to 338.892
   * - ``ring_rst_n``, ``clk``, ``rst_n``, ``scan_en``
     - 4
     - south
     - M5
     - x 339.180, 339.516, 339.804 and 340.140
   * - ``scan_in[0]`` to ``scan_in[8]``
     - 9
     - south
     - M5
     - x 340.428 to 342.924
   * - ``scan_out[0]`` to ``scan_out[8]``
     - 9
     - south
     - M5
     - x 343.260 to 345.756
   * - ``test_mode``
     - 1
     - south
     - M5
     - x 346.044
   * - ``ring_out_data``, ``ring_out_valid``
     - 65
     - south
     - M5
     - x 346.380 to 366.300

The 1,776 signal pins are spread evenly in bus order over each span. The
AXI master has no ports for AWID, AWSIZE, AWBURST, AWCACHE and AWPROT, so
you tie them in the chip as the interface specification gives them, and
``axi_awaddr[5:0]`` is always zero. ``rx_tkeep`` is not read.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Scan shift
     - Uncertainty (setup, hold)
   * - ``clk``
     - 941.18 ps (1.0625 GHz)
     - 10 ns
     - 28 ps, 8 ps
   * - ``ring_clk``
     - 4 ns (250 MHz)
     - 10 ns
     - 28 ps, 8 ps

The two clocks are asynchronous. You need not relate them in phase, and in
functional mode ``ring_clk`` must run between 152 MHz and 250 MHz. The
minimum reset lengths and the crossing bounds of the interface specification
hold over that range, whose upper end is the frequency at which the block is
timed. Every transfer between the clocks is a request and acknowledge
handshake through two-stage synchronizers, with the data held stable until
the acknowledge returns. The block's constraints bound each crossing to one
core period and cut its hold check. The block is timed with the
uncertainty above, so the jitter of the clocks that you deliver must fit
within it.

The Liberty models give the insertion delay from each clock pin to the
block's own registers as the ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. Balance your tree to the block's clock pins
with them. The figures below are rising edges from the models written from
run ``top-06`` with the bank views of run ``bank-11``. The spread between
minimum and maximum on ``clk`` is the skew miss listed at the end.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` min, max (ps)
     - ``ring_clk`` min, max (ps)
   * - SS
     - 336.4, 619.9
     - 209.0, 260.9
   * - TT
     - 259.4, 544.4
     - 157.5, 206.3
   * - FF
     - 215.3, 499.5
     - 127.5, 175.2

In scan shift both clocks come from the tester at 100 MHz, with ``scan_en``
and ``test_mode`` high. Chains 0 to 7 shift on ``clk`` and chain 8 on
``ring_clk``. In functional mode you must hold ``scan_en`` and
``test_mode`` low, because ``test_mode`` bypasses the reset synchronizers.

Resets
------

Both resets are active low and asynchronous to both clocks, and each enters
a reset synchronizer of its own domain. Either may start in any cycle.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - ``rst_n``
     - 33 ``clk`` cycles
     - Resets the core domain and the ``rx_``, ``axi_`` and ``ack_``
       interfaces. It takes effect at the fifth ``clk`` edge after
       ``rst_n`` falls and ends at the fifth edge after it rises.
       ``rx_tready``, ``axi_awvalid``, ``axi_wvalid`` and ``ack_valid`` stay
       low from the fifth edge after the fall until the banks have cleared
       their files, 128 cycles after the reset ends. Messages cut by the
       reset never complete. The ring registers keep their values and are
       sent to the core again, and ``enable`` is honoured only after that.
   * - ``ring_rst_n``
     - 8 ``ring_clk`` cycles
     - Returns every register to its reset value, so ``enable`` falls, new
       packets are refused and accepted ones finish. The completion writer
       stops after its current record and keeps its queued records. The
       reset takes effect at the fourth ``ring_clk`` edge after the fall and
       ends at the fourth edge after the rise. ``ring_out_valid`` is low
       from the fourth edge after the fall, and the ring master must start
       its first frame at the fourth ``ring_clk`` cycle after the rise or
       later.

When both are asserted, each needs its own length and each has its own
effect. While ``rst_n`` is low, a ring read of a core register gets an
error response within 4 ``ring_clk`` cycles.

``rst_n`` is also the interface reset of ``rx_``, ``axi_`` and ``ack_``, as
ARESETn is in AXI, so you must reset the stream source, the AXI slave and
the ack consumer with it. The orderly way to reset the core alone is to
clear ``enable``, wait for ``idle`` in ``STATUS``, and then assert
``rst_n``.

The synchronized core reset reaches the top's flip-flops through one
registered copy for each region of the die, and each bank through one more
register at its pins, which is why it takes effect at the fifth edge. A
block built before that change (run ``top-06``) takes effect at the fourth.

Port timing budgets
-------------------

A budget is the part of the cycle that belongs to the logic and wires
outside the block, counted from the mean arrival of the clock at the
block's own registers. The block keeps the rest of the period, less the
setup uncertainty. For hold the block assumes zero delay outside, so an input
may change at the clock's mean arrival and no earlier.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Edge
     - Budget outside, in and out (functional)
   * - ``rx_*``
     - ``clk``
     - west
     - 376 ps
   * - ``axi_*``
     - ``clk``
     - east
     - 518 ps
   * - ``ack_*``
     - ``clk``
     - north
     - 423 ps
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - south
     - 2,000 ps
   * - ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk``
     - south
     - 376 ps
   * - ``scan_in[8]``, ``scan_out[8]``
     - ``ring_clk``
     - south
     - 376 ps

In functional mode ``rst_n`` and ``ring_rst_n`` have no budget. Their
paths to the synchronizers are bounded to 941.18 ps and have no hold check.
The core scan inputs ``scan_in[7:0]`` are not timed in functional mode
either: with ``scan_en`` and ``test_mode`` low no register and no output
depends on them, which the project's ``make check-scan-false`` shows on
the final netlists of both levels. The functional constraints still give
them the table's 376 ps, which the cut overrides, and scan shift times them
like every other port.
In scan shift every port, the resets included, has 2,000 ps outside at the
10 ns tester period, on ``ring_clk`` for the ring ports, ``ring_rst_n`` and
chain 8, and on ``clk`` for the rest. The raw reset into the other domain
is then bounded to 2,941.18 ps after the mean clock arrival, from which the
tester's 2,000 ps count.

Inside the block every path across a bank boundary leaves a flip-flop and
enters one. The bank's constraints keep 273 ps of each such path in the bank
and give the top 640 ps (2,000 ps in scan shift). These matter only if you
time a bank's own views.

Power
-----

The supply pins are ``VDD`` and ``VSS``, each 32 vertical M7 straps of
0.544 um width that run from y = 2.151 to 282.969 um. One pair of straps
stands every 21.6 um, the first ``VSS`` strap at x = 6.888 um and the first
``VDD`` strap at x = 7.592 um (run ``top-06``). Inside the block the M7
straps feed M6 straps every 10.8 um over the whole die, which feed each
bank's M5 straps and the top's own M5 straps and cell rails.

Join your grid to the block by running M8 straps across it and dropping V7
cuts onto every M7 strap where they cross. The abstract obstructs M1 to M7
over the whole outline, so route no wire of your own on M7 or below over
the block.

The specification allows 3% static drop per rail. The two levels share it,
1.5% for the top and 1.5% for each bank, because their drops add. The drop
is analysed with every M7 strap held at the supply over its whole length,
so the drop in your grid down to the straps is not part of it and belongs
to the chip's own budget.

.. list-table::
   :header-rows: 1

   * - Level
     - Limit
     - Measured
   * - ``kagu_rxe`` (top)
     - 1.5%
     - no figure, because the analysis stopped on a scan port buffer's
       name (run ``top-06``)
   * - ``rxe_bank``
     - 1.5%
     - 0.357% (2.50 mV, run ``bank-11``)

The drop analysis assumes 4 mW for each 64x256 RAM, 2 mW for each 128x64
register file and 2.5 mW for each 256x64 RAM, and the top counts each bank
at its own run's power.

Views and corners
-----------------

``make handoff`` writes the views of the base into
``build/handoff/base/``, with one folder for each level. ``make handoff
HANDOFF_VARIANTS="base rev1 rev2"`` writes the revisions beside it from
``build/rev1/`` and ``build/rev2/``, where their ECO runs leave their
databases. Revision 2 changes only the top, so its bank files are the base's.
To hand off another run, point ``HANDOFF_BANK`` and ``HANDOFF_TOP`` at its
bank and top folders. The command runs one OpenROAD session at a time with
2 threads, and each session waits until 14 GB of memory is available.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``LEVEL.gds``
     - layout. The top's holds the banks' layout, and the SRAM macros are
       empty cells for their own layout to replace.
   * - ``LEVEL.lef``
     - abstract with outline, pins, supply straps and obstructions on every
       metal layer used
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing model of each corner in functional mode
   * - ``LEVEL.v``
     - final netlist. The top's instantiates ``rxe_bank``, whose netlist is
       in the bank's folder.
   * - ``LEVEL.spef``
     - parasitics, for every corner
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints of the ``func`` and ``shift`` modes at each corner
   * - ``manifest.txt``
     - every file with its size and checksum, the run folders and the
       commit

.. list-table::
   :header-rows: 1

   * - Corner
     - Process, voltage, temperature
   * - SS
     - slow, 0.63 V, 100 C
   * - TT
     - typical, 0.70 V, 25 C
   * - FF
     - fast, 0.77 V, 0 C

Sign-off times setup and hold at all three corners. The static drop and the
clock slew are judged at TT.

The timing models are written from the functional constraints without
driving cells, one corner a session, so each carries exactly its own
corner's delays. A model holds the boundary paths only, up to the first and
from the last register. It has no scan shift view, so you time scan shift
flat, from the netlists, the SPEF and the ``shift`` constraints. Note that
the kit's clock gates carry a ``when`` condition on their GCLK arc, under
which the timer passes no clock through a gate while ``scan_en`` is held
high. Read the gates without that condition for scan shift, as sign-off
does, or the gated registers go untimed.

The kit has one set of extraction rules, so one SPEF stands for SS, TT and
FF, and you read the same file at every corner. Sign-off extracts each corner
afresh with those rules, and for runs ``bank-11`` and ``top-06`` its three
files equal the flow's SPEF but for the date line. For a flat analysis, read
both netlists, link ``kagu_rxe``, read the top's SPEF and then the bank's SPEF
once for each of ``u_bank0`` to ``u_bank3`` with ``read_spef -path``.

The committed constraints count the port budgets from the mean clock arrival
with SDC procedures of the sign-off command, which your tools do not have. The
hand-off constraints were read on the final layout, one mode and corner a
session as sign-off reads them, and written out by ``write_sdc`` with each
budget bound to the register nearest that mean (its ``-reference_pin``).
They set ``set_units -time ps -capacitance fF`` at the top and read without
those procedures. For runs ``bank-11`` and ``top-06`` they bind the same
registers as the constraints that sign-off timed.

All SRAM timing views are typical only, so sign-off derates the macros by
10% and every timing figure that rests on them, these models included, is an
estimate.

From runs ``bank-11`` and ``top-06``, the hand-off ran 15 OpenROAD
sessions in 13 minutes, each under 3 GB, and wrote 791 MB. Most of it is
the GDS (306 MB for the top, 98 MB for the bank) and the SPEF (190 MB and
86 MB).

Revisions
---------

Two functional changes ship as revisions beside the base. Each is an ECO on
the base's routed database, so it keeps the outline, the pins, the supply
straps, the macros and the clock tree, and it adds or moves at most 200
cells at each level. You can therefore floorplan the chip once and exchange
one revision's views for another's.

.. list-table::
   :header-rows: 1

   * - Variant
     - Levels changed
     - Behaviour
   * - base
     - none
     - A hole is NACKed by the first record after which ``head`` is before
       ``highest``, once for each head position. The arbiter takes the four
       banks and the completion queue in round robin. ``NACK_DISTANCE``
       (0x28) reads 0 and ignores writes.
   * - ``rev1``, NACK distance
     - ``rxe_bank`` and ``kagu_rxe``
     - A hole is NACKed only once it lies N PSNs behind the highest PSN
       seen, still once for each head position, with N from 1 to 8 in
       ``NACK_DISTANCE``. N = 1 behaves exactly as the base.
   * - ``rev2``, completion priority
     - ``kagu_rxe``
     - The arbiter grants the completion queue ahead of payload while the
       queue holds more than 192 records and its head record may be written,
       because every B response it waits for has returned. Otherwise it
       keeps the round robin. No completion is written before every B
       response of its message's payload.

Choose the NACK distance revision when your fabric's paths can deliver a
flow's packets out of order, because the base then NACKs packets that are
late rather than lost, and the sender resends them. Choose N from the
reordering distance that your fabric's path skew is qualified to, by the
rule in the revision's interface specification. Choose the completion
priority revision when the host must see completions promptly under
sustained payload, and the host fabric's owner accepts that payload bursts
then wait behind completion writes. The revision's interface specification
gives the longest such wait. Keep the base otherwise. The two changes are
not combined in one variant.

Revision 1's bank has been built by its ECO on the signed-off bank of run
``bank-13`` (run ``eco-03``) and signs off. Revision 2 and both revisions'
tops have not been built, so no revision is signed off at every level and
their views are not in the hand-off.

Open misses
-----------

Each row is still open in the project's pending list (``signoff/pending``)
or in its status. The figures come from the runs named.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - Top setup
     - setup -91.8 ps at SS on 1,151 end points, most of them the AXI W
       and ack output registers from ``axi_wready`` and ``ack_ready``;
       -36.4 ps at the output ``axi_awaddr[13]``; hold is met at every
       corner
     - ``top-14``, third ECO round
   * - Flat timing across the hierarchy
     - setup -112.5 ps at SS in functional mode on the same AXI path;
       hold is met in both modes and shift setup is met
     - ``top-14``, third ECO round, with ``bank-13``
   * - Skew across the hierarchy
     - 150.4 ps at SS and 100.8 ps at FF over 44,333 core flip-flops
       against 100 ps (``ring_clk`` 109.3 ps at SS)
     - ``top-14``, third ECO round, with ``bank-13``
   * - Top slew
     - 8 pins over their limit at SS: five nets over 320 ps (347.7 ps at
       worst) and three ``u_bank1/in_data`` pins over the bank views' 20 ps
       input limit (45.4 ps at worst)
     - ``top-14``, third ECO round
