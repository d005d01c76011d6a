Bank run 08: grown outline and port hold by corner
==================================================

Run 06 routed the bank at 48.1%, against the 46% target, and run 07 left
hold at FF short by 24.9 ps on the ``in_data`` and ``in_header`` port
paths. The outline was grown at the same aspect to 147.312 x 220.32 um
(341 steps of 0.432 um by 102 steps of 2.16 um, height over width 1.496),
and the tree stage gained two sessions of its own. An SS session writes the
port endpoints' setup and hold slack, and an FF session then puts HB delay
cells (``port_hold_N``) on each short port path within the setup room that
the SS reading left. The cells are don't-touch, so that the two-corner
repair after them leaves them alone.

.. code-block:: text

   Port paths at 4_cts, corner ff: 670 endpoints within 60 ps of hold,
     worst hold 6.8 ps, 3 under the 8 ps margin, worst setup of those 105.7 ps
   Global route overflow: 0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   Report for detailed route
   wns max -7.13
   worst slack min 5.71
   Design area 14525 um^2 45% utilization.
   Report for final
   wns max 0.00
   worst slack min -124.12

The first fill stage stopped on 186 unconnected supply pins, because
``global_connect`` skips don't-touch instances (ODB-0383). The fill stage
now releases them for the connection.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 08
   * - Outline (um)
     - 142.56 x 213.84
     - 147.312 x 220.32
   * - Utilization after routing
     - 48.1%
     - 45%
   * - DRC markers after detailed routing
     - 3
     - 0
   * - Setup at detailed route, both corners
     - -18.8 ps
     - -7.1 ps
   * - Hold at detailed route, both corners
     - -58.5 ps
     - +5.7 ps
   * - Setup and hold after extraction
     - not read
     - 0 ps, -124 ps

The final report's hold of -124 ps after extraction was not diagnosed, and
the views were written from this database. Not run on this database: the
bank's whole sign-off, the own checks and the one-corner reading of the
extracted timing. The staging RAM and register file models have no layout,
so the GDS holds them as empty cells.
