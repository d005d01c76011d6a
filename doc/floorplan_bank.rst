Flow bank floorplan
===================

The flow bank ``rxe_bank`` is a portrait block of 145.584 x 218.16 um with
its signal pins on the north and south edges and its supply pins on M5. The
four payload RAMs stand in one column on the east edge, and the six register
files stand in two columns in the north-west with the LOOP and HEAD logic
between them. This page derives the outline and lists what the top level
needs in order to place the bank. ``make floorplan-bank`` builds it from
``flow/floorplan.tcl`` and ``flow/pdn.tcl``.

Outline
-------

The die is 145.584 um wide (337 steps of 0.432 um, a common multiple of the
0.054 um cell site and the 0.048 um M5 pitch) and 218.16 um tall (101 steps
of 2.16 um, a common multiple of the 0.27 um row and the M4 pitch), so height
over width is 1.499. The core stands 0.54 um (two rows) in from every edge,
which gives 144.504 x 217.08 um, or 31,369 um2. The die is 31,760 um2,
within the specification's cap of 32,000 um2.

Utilization is the area of cells, taps and macros over the core area, as
OpenROAD reports it. The specification asks for 46%, and the outline is
derived from the routed bank of run ``bank-11``, which held 14,517 um2 of
cells, taps and macros. That area over 46% is 31,560 um2 of core, and the
nearest grid-aligned outline at about 1.5:1 is the one above, at 46.3%.
The final bank must stay within 0.5 points of 46% (45.5% to 46.5%), so
closure's hold cells and an ECO's cells have about 50 um2 of room at the
upper bound. The figures below are those of run ``bank-12``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Area (um2)
     - Utilization
   * - Floorplan (macros, taps, scan-swapped cells, ties)
     - 13,166
     - 42.0%
   * - Global placement (port buffers, placement repair)
     - 13,494
     - 43.0%
   * - Detailed placement (repair, setup repair)
     - 13,503
     - 43.0%

The clock tree, hold repair and the ECO's delay cells add about 1,000 um2,
which is what brings the final bank to 46%. You should read the figure on
the final database, where check_targets holds the window.

Macros
------

Every macro is found by its master and its instance name, and is placed
FIRM with the origin on the 0.048 um M4 grid, so that each macro pin lies on
an M4 track. Coordinates are the lower-left corners in um.

.. list-table::
   :header-rows: 1

   * - Instance (pattern)
     - Master
     - x
     - y
     - Orientation
   * - ``*staging*u_ram_even_high*``
     - ``fakeram7_64x256``
     - 113.522
     - 142.416
     - R0
   * - ``*staging*u_ram_odd_high*``
     - ``fakeram7_64x256``
     - 113.522
     - 95.136
     - R0
   * - ``*staging*u_ram_even_low*``
     - ``fakeram7_64x256``
     - 113.522
     - 47.856
     - R0
   * - ``*staging*u_ram_odd_low*``
     - ``fakeram7_64x256``
     - 113.522
     - 0.576
     - R0
   * - ``*g_pair[0].g_bitmap[0]*``
     - ``fakeregfile_128x64``
     - 0.540
     - 179.664
     - MY
   * - ``*g_pair[0].g_bitmap[1]*``
     - ``fakeregfile_128x64``
     - 32.900
     - 179.664
     - R0
   * - ``*g_pair[1].g_bitmap[0]*``
     - ``fakeregfile_128x64``
     - 0.540
     - 139.584
     - MY
   * - ``*g_pair[1].g_bitmap[1]*``
     - ``fakeregfile_128x64``
     - 32.900
     - 139.584
     - R0
   * - ``*g_pair[0].u_context*``
     - ``fakeregfile_128x64``
     - 0.540
     - 99.504
     - MY
   * - ``*g_pair[1].u_context*``
     - ``fakeregfile_128x64``
     - 32.900
     - 99.504
     - R0

The RAMs stand in a column flush with the east core edge, 0.48 um apart,
pins facing west toward the staging registers. A RAM's lowest pin lies 0.048
um above its edge, and with the RAMs abutting, the wire leaving it broke M4
spacing to the obstruction of the RAM below. The two RAMs of each data half
(bits 511:256 and 255:0) share their write and read registers, so each pair
stands together. The column leaves a strip of 30.6 um above it.

The register files stand in two columns in the north-west. The west column
is mirrored, so both pin faces look into the 24 um channel that holds LOOP
and HEAD. The files block M1 to M4 and the bank routes up to M5 only, so no
horizontal route can cross a column. A street of 6.48 um (24 rows, about 135
M4 tracks) above each row of files carries the traffic between the channel
and the rest of the bank. The bitmap files of the two slot halves fill the
upper two rows, bits 63:0 in the west column and 127:64 in the east, so the
two files whose outputs LOOP merges stand one above the other. The context
files fill the third row, toward DECIDE and the tracker in the south-west.

Every macro has a hard keep-out of 2 um: rows are cut around it and each row
end gets an endcap. Taps stand every 25 um along the rows, so every cell is
within 12.5 um of a tap.

An M5 routing obstruction 1 um wide covers the pin face of every register
file. M5 over a file can only come down in a street, because the file blocks
M1 to M4, and without the obstruction the router ran vertical wires on the
first M5 tracks inside the face and dropped vias onto the file's M4
obstruction (the M4 shorts of runs ``bank-11`` and ``bank-12``).

Pins
----

Every signal pin is an M5 rectangle of 0.024 x 0.192 um on the die edge,
centred on an M5 track (x = 0.012 + 0.048 n um) and at least 0.072 um from
every supply strap. The pins of a group are spread evenly over the free
tracks of its span, in bit order from west to east.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Count
     - Span x (um)
   * - north
     - ``ack_valid``, ``ack_record[63:0]``, ``ack_credit``, ``hdr_credit``, ``beat_credit[6:0]``
     - 74
     - 1.0 to 10.0
   * - north
     - ``in_wake``, ``in_valid``, ``in_first``, ``in_last``, ``in_init``, ``in_header[127:0]``
     - 133
     - 10.5 to 32.0
   * - north
     - ``in_data[511:0]``
     - 512
     - 41.5 to 113.02
   * - south
     - ``cfg_reserved[7:0]``, ``stat_event[5:0]``, ``bank_idle``, ``bank_ready``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - 35
     - 1.0 to 9.0
   * - south
     - ``wb_req_valid``, ``wb_req[71:0]``, ``wb_req_credit``, ``wb_send``, ``wb_beat_valid``, ``wb_beat_last``
     - 77
     - 9.5 to 38.0
   * - south
     - ``clk``
     - 1
     - 38.5 to 41.0
   * - south
     - ``wb_beat_data[511:0]``
     - 512
     - 41.5 to 113.02

No pin lies over the east file column (x = 32.9 to 41.3 um), whose top
street is the busiest in the bank. The west and east edges carry no pins, because in the row of banks they face
the backs of the neighbouring bank's register files and RAMs across the
10 um channel. The exact position of every pin is in the bank's LEF.

Power grid
----------

The grid uses M1, M2 and M5 only, so the top keeps M6 and M7 for its own
routes and straps over the bank.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width (um)
     - Pitch (um)
   * - M1, M2
     - rails on every row boundary
     - 0.018
     - 0.27
   * - M5
     - VSS and VDD straps, 0.072 um apart, first VSS at x = 3.072 um
     - 0.12
     - 5.376 a pair

The 5.376 um pitch is 112 M5 tracks, and both straps of a pair are centred
on M5 tracks, as the layer requires. The straps run from die edge to die
edge and are the bank's supply pins, where the top's M6 grid lands. The M2
rails join the straps by V2 to V4 stacks. The macros' supply pins are M4
bars across their whole width, and the straps over them join them by V4
cuts. The straps take 6% of the M5 tracks.

Clock entry
-----------

The clock enters at the south edge at x = 39.6 um. The bank's root clock
gate is fixed on the first free row above that pin and is sized to
``ICGx8DC``, because the x1 gate of the netlist drove the trunk with a 240 ps
slew at SS. The clock tree is built from there on M4 and M5.

Abstract
--------

``make views-bank`` writes the bank's LEF to ``build/rxe_bank/views/rxe_bank.lef``.
Before a routed database exists it writes a floorplan abstract from
``2_floorplan.odb``, whose first line says so. Its outline, signal pins and
supply pins are final, and its obstructions cover M1 to M5 over the core.
Once ``6_final.odb`` exists the same target writes the routed abstract and
one Liberty view for each of SS, TT and FF (``views/rxe_bank_ss.lib`` and so on),
each in an OpenROAD session of its own.
