Top run 16: run top-15 rebuilt from a clean checkout
===================================================

The top was built again on a new machine with build/ empty, at commit
``5a7c0da``, on the views and GDS of run ``bank-14`` (which gave every
figure of run ``bank-13``). Its RTL, floorplan and flow up to the clock ECO
are run ``top-15``'s, and the stages up to the global route ran on 8
threads as there. Synthesis gave the same 44,176 cells, but placement did
not repeat, so from there on this is a run of its own.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-15``
     - Run ``top-16``
   * - Worst setup at placement, SS (ps)
     - +4.1
     - -6.5
   * - Worst setup after the tree's repair, SS (ps)
     - -102.0
     - -118.8
   * - Worst setup at the global route, SS (ps)
     - -104.4
     - -107.8 (after its repair)
   * - Global route overflow
     - 0
     - 0

After the tree the worst path is no longer a ready input. It runs from
``_69400_`` in the west region through 830 ps of logic to the enables of
30 copies of the gate ``_69367_`` in the north region. The worst path
from ``axi_wready`` takes 334 ps from the pin to D and misses by 81.9 ps,
and the worst from ``ack_ready`` by 65.8 ps.

The ready registers' clocks
---------------------------

An OpenSTA session on the tree's database (one corner a session) read the
clock arrival of every register that captures a ready input against the
mean of all 13,834 top flip-flops. The ready registers already stand
late, close to the 47 ps that the port skew check allows:

.. list-table::
   :header-rows: 1

   * - Start point
     - SS, late arrival (ps)
     - FF, early arrival (ps)
   * - ``axi_wready``
     - +18.5 to +46.1 (median +33.7)
     - +15.1 to +28.4 (median +22.2)
   * - ``ack_ready``
     - +23.9 to +54.8 (median +35.3)
     - +10.3 to +22.9 (median +17.6)
   * - ``axi_awready``
     - +36.5 to +47.0 (median +39.4)
     - +14.9 to +21.1 (median +17.4)

Run ``top-14``'s sign-off found the W registers about 39 ps ahead of the
reference register, so they lose this place after the tree, in the route,
the clock ECO or the timing ECO. Which step moves them was not measured.

Two trials, not kept
--------------------

Both were judged on this run's databases in builds of their own.

- The leaf cells whose registers mostly capture a ready input (111 of
  1,365) aimed 20 ps later than the trim's target at SS and 13 ps at FF
  (branch ``h-skew``, ``TOP_READY_SKEW_PS``). The ready registers' mean
  came out 18.6 ps after the mean of all registers at SS, and the tree's
  worst setup was -118.9 ps against -118.8 ps. The registers already stood
  late, so the aim gained nothing.
- Each ready input's select net (1,154 loads behind 54 repeaters for
  ``axi_wready``, 514 behind 17 for ``ack_ready``) was given a tree of its
  own on the placed database: repeaters every 40 um from the select gate
  to the loads' centre, then groups of at most 16 loads within 20 um and
  of 8 buffers above. After ``repair_timing`` the ready inputs took 353,
  457 and 345 ps from the pin to D, against 351, 453 and 331 ps with
  placement's own tree. The distance and the two gates after the select
  (an AND2 and an AO21 for each bit) set the delay, not the tree's shape.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Threads
     - Minutes
   * - Floorplan
     - 8
     - 1
   * - Placement with its trial route
     - 8
     - 41
   * - Tree with its repair
     - 8
     - 34
   * - Global route with repair
     - 8
     - 36

The detailed route ran on 11 threads, beside revision 1's bank ECO and CI.
Its first iteration ended with 28,314 markers (run ``top-15``: 27,708),
and the route was still running when this record was written.
