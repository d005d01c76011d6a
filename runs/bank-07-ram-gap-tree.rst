Bank run 07: clock tree with the RAM gap
========================================

The floorplan of run 06 was changed in two places: the RAMs stand 0.48 um
apart, and the flow times the scan ports (``scan_en``, ``test_mode`` and
``scan_in``) for hold only. The bank was taken through the clock tree and
its repair. There was no time left in this session for routing.

.. code-block:: text

   Report for detailed placement
   wns max 0.00
   worst slack min -16.86
   Design area 13505 um^2 45% utilization.
   [INFO RSZ-0032] Inserted 139 hold buffers.
   Report for clock tree
   tns max -275.24
   wns max -10.87
   worst slack min -15.59
   Design area 14483 um^2 48% utilization.

The same database read one corner a session, as sign-off reads it:

.. code-block:: text

   EVAL corner ss
   wns max 0.00
   worst slack min -11.47
   in_data[*] -> data_q[*]$_DFF_P_/D         7   -11.5
   in_header[*] -> header_q[*]$_DFF_P_/D    28    -9.9
   EVAL corner ff
   worst slack min -24.95
   tns min -588.13
   in_data[*] -> data_q[*]$_DFF_P_/D         7   -24.9
   in_header[*] -> header_q[*]$_DFF_P_/D    35   -16.9

With both corners in one session the registers' mean arrival is stood for by
one register at both corners, which reads setup 11 ps worse than either
corner alone. The scan inputs left the hold list. The misses that remain
are the payload and header inputs, whose registers sit behind their
synthesis clock gate about 30 ps after the mean.

.. list-table::
   :header-rows: 1

   * - After the clock tree
     - Run 06 floorplan
     - Run 07 floorplan
   * - Setup, both corners in one session
     - -7.9 ps
     - -10.9 ps
   * - Hold, both corners in one session
     - -43.7 ps
     - -15.6 ps
   * - Setup at SS, one corner
     - not read
     - met (+0.25 ps)
   * - Hold at FF, one corner
     - not read
     - -24.9 ps, 42 endpoints
   * - Utilization
     - 48.0%
     - 48.1%

Not run: routing, fill and views of this floorplan; the routed database,
the GDS and the views in the build folder are those of run 06.
