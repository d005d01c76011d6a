Top run 20: the CQ_BASE repair and the skid pointer copies, placement
=====================================================================

The top of commit ``ca2ea48`` (the RTL of issue 26's repairs, the
``CQ_BASE`` event of issue 33 and the sixteen data and four header copies
of the skid read pointer of commit ``9382c09``) was built on run
``bank-15``'s views and GDS, on 12 threads, with ``make synth-top
place-top cts-top``. The tree was stopped about 20 minutes in, once the
placement had shown what the copies gained, so that run ``top-21`` could
take the cores with the next two changes. Nothing of this run goes into
the table of results.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``top-19``
     - Run ``top-20``
   * - Synthesis
     - 56,201 cells, 18,495 flip-flops
     - 56,281 cells, 18,516 flip-flops
   * - Placement, setup at SS
     - -101.7 ps, TNS -4.1 ns
     - -93.8 ps, TNS -1.6 ns
   * - Placement, next worst end points
     - -99.9, -97.1, -91.5 ps (all ``skid_read`` into ``in_data``)
     - -55.9, -29.0, -27.9 ps
   * - Trial global route overflow
     - 75
     - 146 (124 on M6)

The select tree of a pointer copy now takes about 180 ps, against 430 ps
for the one pointer. The worst path left is
``u_rx_steer.skid_read_data[3]`` into ``in_data[126]``: after the three
skid lead repeaters, the last segment climbs from the lead's height to
the broadcast register in the north strip through two repair buffers
(252 and 80 ps) and reaches the register's pin with a 90 ps slew. The
trial route's overflow is at the second lead segments over the first
bank on M6, four leads where a routing cell holds three
(``3_place_congestion.rpt``); run ``top-19``'s global route after the tree
cleared a similar overflow.
