Bank run 06: first routed bank
==============================

The netlist of 7,786 flip-flops was taken from the floorplan to GDS with the
file streets of run 04, no pins over the east file column, and the clock
tree's non-default rules taken off before global routing (run 05). Global
routing had no overflow, and repair at global route met setup.

.. code-block:: text

   Global route overflow: 0
   Report for repaired global route
   wns max -0.14
   worst slack min -44.46
   Design area 14490 um^2 48% utilization.

   [INFO DRT-0199]   Number of violations = 8786.
   [INFO DRT-0199]   Number of violations = 970.
   ...
   [INFO DRT-0199]   Number of violations = 3.
   Total wire length = 437810 um.
   Total number of vias = 445730.
   [INFO ANT-0002] Found 0 net violations.

The three markers left by the router are M4 spacing at the RAM abutments:

.. code-block:: text

   violation type: Metal Spacing
     srcs: inst:u_staging.u_ram_odd_low.u_macro net:u_staging.u_ram_even_low.read_data\[0\]
     bbox = (108.7700, 47.3760) - (108.8060, 47.4240) on Layer M4

A RAM's lowest pin lies 0.048 um above its edge, and the wire leaving it came
too close to the obstruction of the RAM below. The floorplan now leaves
0.48 um between the RAMs. That floorplan was checked through global
placement (utilization 44.8%, every CI check and ``signoff run --early``
pass), but the routed database of this run still has the abutting RAMs.

Timing was read from the final database with its extracted parasitics, one
corner a session, in the flow's constraints (scan ports free):

.. code-block:: text

   EVAL ss
   wns max -18.80
   tns max -127.30
   worst slack min -58.51
   EVAL ff
   wns max 0.00
   worst slack min -31.04
   tns min -147.62

.. list-table::
   :header-rows: 1

   * - Check
     - Worst (ps)
     - Endpoints
     - Where
   * - Setup, SS
     - -18.8
     - 24
     - output ports ``wb_beat_data``, inputs ``in_header`` and ``in_data``
   * - Hold, SS
     - -58.5
     - 5
     - ``scan_in`` into the first flop of a chain, ``in_valid``, ``ack_credit``
   * - Hold, FF
     - -31.0
     - 30
     - ``scan_in``, then ``in_valid`` (-13.1), ``in_data``, ``in_header``

Every miss is on a port path. The hold repair stopped with RSZ-0064 on the
scan inputs, because their setup at the functional period had no room. The
flow now times the scan ports for hold only. The functional port paths have
a zero hold delay and 640 ps of setup delay from the registers' mean
arrival, and with 5% OCV and port registers clocked up to 30 ps behind the
mean, the window left for hold delay cells is narrow.

The GDS was streamed with the platform's layer map and the cells as
instances (182 cells, 0 errors, the macros as black boxes), and the abstract
and the SS, TT and FF timing views were written one corner a session.

Not run: ``signoff`` on the routed bank, static IR drop, DRC and LVS decks.
