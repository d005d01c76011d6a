Top floorplan notes
===================

The top level ``kagu_rxe`` places the four flow banks in one row between a
north strip and a south strip. Data enters at the west edge, is broadcast to
the banks along the north strip, returns on the shared 512-bit bus along the
south strip and leaves at the east edge, where the arbiter, the completion
queue and the AXI registers stand. You build the floorplan and power grid
with ``make floorplan-top`` and the placement with ``make place-top``. The
scripts find the banks and RAMs by their master names and take every size
from the bank abstract, so a new abstract moves the whole outline with it.

Outline
-------

The outline is derived from the bank abstract, which is 147.312 x 220.32 um.
The plan's first outline assumed 131 x 196 um, and the top has grown with the
bank.

.. list-table::
   :header-rows: 1

   * - Dimension
     - Derivation
     - Value (um)
   * - Bank pitch
     - bank width plus the 10 um channel, rounded up to 0.432 um
     - 157.680
   * - Channel
     - bank pitch less the bank width
     - 10.368
   * - Core width
     - west margin 15, four banks, three channels, east region 45
     - 680.616
   * - South strip
     - 30 um, rounded up so that the bank origin lies on 2.16 um
     - 30.24
   * - Core height
     - south strip, bank height and north strip, rounded up to rows
     - 280.80
   * - Die
     - core plus 2.16 um on every side
     - 684.936 x 285.12

Bank origins lie on 0.432 um in x, the common multiple of the 0.054 um site
and the 0.048 um M5 pitch, and on 2.16 um in y, the common multiple of the
0.27 um row and the 0.048 um M4 pitch. The abstract's pins then stay on the
top's tracks and the rows stay aligned on both sides of a bank. Every margin
is rounded up, so none is narrower than planned, and the channels stay within
the specification's 12 um.

.. list-table::
   :header-rows: 1

   * - Region
     - x (um)
     - y (um)
     - Contents
   * - West margin
     - 2.16 to 17.28
     - 32.40 to 252.72
     - receive skid buffer beside the ``rx_`` pins
   * - Banks ``u_bank0`` to ``u_bank3``
     - from 17.28, 157.68 apart
     - 32.40 to 252.72
     - ``rxe_bank``, orientation R0
   * - North strip
     - full width
     - 252.72 to 282.96
     - steering, broadcast register, ack merge toward the east end
   * - South strip
     - full width
     - 2.16 to 32.40
     - return bus, request queues, register ring, clock entry
   * - East region
     - 639.63 to 682.78
     - 32.40 to 252.72
     - completion queue RAMs, arbiter, write data and AXI registers

The two ``fakeram_256x64`` RAMs of the completion queue stand one above the
other at the west side of the east region, centred in height and mirrored
(MY), so that their pins face east toward the AXI registers. That leaves the
whole east edge to the AXI pins.

Keep-outs
---------

Rows are cut 2 um around every macro, so cells never sit against a bank's
pin edge or a RAM's pin face. Each channel carries a soft placement blockage
over the bank height. Global placement then leaves the channels empty, while
repair buffers for nets that cross the row can still be legalized there. No
routing blockage is needed, because the bank abstract obstructs M1 to M5 over
the whole bank and the top routes over it on M6 and M7.

Pins
----

Pins are spread evenly by bus order over one span of one edge each. Pins on
the west and east edges use M4, and pins on the north and south edges M5.

.. list-table::
   :header-rows: 1

   * - Ports
     - Pins
     - Edge
     - Span (um)
   * - ``rx_*``
     - 707
     - west, M4
     - y from 105.84 (a third up the bank height) to 282.96
   * - ``axi_*``
     - 657
     - east, M4
     - y from 2.16 to 282.96
   * - ``ack_*``
     - 258
     - north, M5
     - x from 490.32 (west edge of ``u_bank3``) to 682.78
   * - ``ring_*``, ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
     - 154
     - south, M5
     - 48 um centred on the die, ``ring_in`` to the west and ``ring_out``
       to the east

Power grid
----------

The top is fed over its M7 straps, which are its supply pins, and each bank
over its own M5 straps, which the top's M6 straps cross.

.. list-table::
   :header-rows: 1

   * - Layer
     - Width (um)
     - Pitch (um)
     - Where
   * - M1, M2
     - 0.018
     - 0.54 (rails)
     - rows of the strips, margin, channels and east region
   * - M5
     - 0.12
     - 5.4
     - strips, margin and east region, cut 2 um from the banks
   * - M6
     - 0.288
     - 10.8
     - everywhere, joined to the banks' M5 straps by V5 cuts
   * - M7
     - 0.544
     - 21.6
     - everywhere, supply pins

The V6 cuts between M6 and M7 are spaced by ``-cut_pitch 0.08`` because the
KLayout deck asks 45 nm between V6 cuts and pdngen would place them 34 nm
apart. The RAMs' M4 supply bars are joined to the M5 straps that cross them.
Static IR drop has not been analysed yet.

Return bus
----------

The four banks' beats are ORed into one 512-bit bus along the south strip.
Synthesis maps that OR to one four-input gate for each bit, and the floorplan
rebuilds each gate as three two-input ORs in bank order, named
``return_or_BIT_STAGE``. Each stage then stands beside the bank that joins
the bus, and one wire of every bit runs from bank to bank. The step reports
how many bits it rebuilt, and it leaves a netlist alone that already chains
the bus.

Scan chains
-----------

The top's flops are swapped for scan flops at the floorplan and stitched
after global placement. The RTL links each core chain through the same chain
of every bank, chains 0 to 3 from ``u_bank3`` to ``u_bank0`` and chains 4 to 7
from ``u_bank0`` to ``u_bank3``, so that each leaves the bank row at the end
nearer its share of the top's flops. The flow keeps those links and stitches
one eighth of the core-clock flops by x, swept in rows of 4.32 um alternately
east and west, between the last bank and the chain's scan port. Chain 8
takes the ring-clock flops. Each scan port gets its own buffer.

Clock tree
----------

The banks and RAMs are taken off the clock before the tree is built, so that
the tree builder does not give them a macro tree of their own. Each is then
driven by its own buffer from the tree net that brings it closest to its
target. A RAM aims at the top registers' mean arrival. A bank aims at that
mean less its clock insertion delay, which ``flow/top_cts.tcl`` reads from the
``max_clock_tree_path`` arc of the bank's slow-corner view, so that the
bank's flops and the top's flops are clocked together. The top's own tree
does not yet meet the 100 ps across the hierarchy, for the reason given in
the run record of the clock tree against the synthesis clock gates.

Strip widths at the first global route
--------------------------------------

The strips are proved by a trial global route at the end of ``make
place-top`` on M2 to M7 with a 25% layer adjustment. Clock nets are left to
the tree. The run counts the nets that cross each strip at every channel and
at the east end of the row, by horizontal layer.

The first route overflowed by 2,468 in the south strip, because the
four-input return ORs stood at the median bank and three wires of every bit
ran along the strip. With the bus chained at the banks the route had no
overflow. Scan in the bank's chain order then gave 803 of overflow, since
that order zigzags across an eighth of the top's 660 um row, and with the
chains swept by rows the route is clean again.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Overflow
     - Wire length (um)
   * - four-input return OR
     - 2,468 (M2 888, M4 1,102, M6 471)
     - 1,763,359
   * - return OR chained at the banks
     - 0
     - 1,583,291
   * - with scan, bank chain order
     - 803 (M2 52, M4 81, M6 670)
     - 1,876,579
   * - with scan, chains swept by rows
     - 0
     - 1,659,019
   * - same flow by ``make place-top``, netlist resynthesized
     - 0
     - 1,437,700

The last row is the current state. It was built by ``make floorplan-top
place-top`` from a top netlist of 37,298 cells, with the bank's floorplan
abstract and no bank timing view. Its route uses 34% of M2, 19% of M3, 39% of
M4, 14% of M5, 20% of M6 and 0.5% of M7. The cuts of that route are listed
below as nets against the tracks in the strip.

.. list-table::
   :header-rows: 1

   * - Cut
     - M2
     - M4
     - M6
   * - south strip, channel 0-1
     - 235 / 785
     - 236 / 630
     - 160 / 473
   * - south strip, channel 1-2
     - 271 / 785
     - 389 / 630
     - 262 / 473
   * - south strip, channel 2-3
     - 210 / 785
     - 333 / 630
     - 248 / 473
   * - south strip, east end
     - 300 / 785
     - 280 / 630
     - 104 / 473
   * - north strip, channel 0-1
     - 281 / 785
     - 225 / 630
     - 190 / 472
   * - north strip, channel 1-2
     - 214 / 785
     - 254 / 630
     - 236 / 472
   * - north strip, channel 2-3
     - 270 / 785
     - 286 / 630
     - 233 / 472
   * - north strip, east end
     - 50 / 785
     - 8 / 630
     - 0 / 472

The busiest cut, in the south strip between ``u_bank1`` and ``u_bank2``,
uses 922 of 1,888 horizontal tracks, so both 30 um strips hold their
traffic with margin, and M7 is almost unused. Note that these figures rest on a floorplan abstract of the bank and
on a top netlist that was synthesized before the top's RTL was final, so they
are estimates until the routed bank's views replace them.
