Top run 8: the RTL after freeze on the widened strips
=====================================================

The top was synthesized from commit ``2dbfd50`` and placed in the floorplan
of commit ``696d4b3`` against the views of run ``bank-12``, with 8 threads.
The RTL takes every ready input off the clock gate enables, gives the core
reset one copy register per region and links the scan chains through the
banks. The floorplan follows the 145.584 x 218.16 um bank with 40 um
strips, a 55 um east region and M4 in the strips held to half its tracks,
and it holds the broadcast, return, east and skid registers where their
connections put them.

The finding behind the floorplan comes from run ``top-06``'s 3,502 router
markers, binned by region. They lie in 20 um strip columns where the 512-bit
buses take more than 55% of M4 over rows of cells (1,996 of the strips'
2,730 markers in 28 such columns, about 71 a column against 13 where neither
holds). The banks' pin faces carry 194 markers within 5 um, under the
strips' density, and the north-west corner of ``u_bank0`` is at the strip
average.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-07``
     - Run ``top-08``
   * - Top's own cells at synthesis
     - 40,918
     - 41,707
   * - Placed cells
     - design area 73% of the core
     - 52,910, design area 67% of the core
   * - Worst setup at placement, SS, ideal clocks (ps)
     - +4.3
     - -148.4 (``rx_tvalid`` to ``rx_tready``)
   * - Worst bank input and return-bus paths at placement (ps)
     - not read
     - +65.8 (``u_bank0`` to ``u_write_data.busy``), +71.9 (``bus_data_q[446]``)
   * - Trial global route overflow
     - 0
     - 1,089

The worst placed path runs from ``rx_tvalid`` through the receive steer's
ready logic into ``rx_tready``, and 212 ps of it is one repeater's wire, since
the skid buffer now stands in the west margin and the register that drives
``rx_tready`` does not. The next worst are ``axi_wready`` into the W
register's data mux (-13.7 ps) and the skid into ``in_wake[3]`` (-8.6 ps).
The bank port paths keep 66 to 72 ps at ideal clocks, short of the 160 ps
reserve of doc/partition.rst for skew and OCV.

After the tree and its repair the top misses setup by 488.7 ps at SS (TNS
-297 ns) and hold by 15.7 ps. The worst paths end at the gating checks of
the copies of the ack group's clock gate, whose enable comes from
``ack_busy``. That register is one of the 640 with no gate on their clock,
which the tree reaches through a chain of 18 ``BUFx12`` delay buffers at
the root so that they meet the banks' internal insertion. ``ack_busy`` is
clocked at 1,165.6 ps, 282 ps after the gate copy's own clock (883.0 ps
after the edge), and its enable then crosses the die through about 500 ps
of repeaters to reach the gate at 2,232.0 ps, against the gate's clock at
1,824.2 ps in the next cycle. The gates' enables need registers clocked no
later than the gates, near them, and the tree must give the gates and the
registers that feed them the same latency.

.. list-table::
   :header-rows: 1

   * - Skew share after the tree
     - Limit
     - SS
     - FF
   * - Top's own registers of ``clk`` (640 ungated, 12,549 behind one gate)
     - 40 ps
     - 313.5 ps (821.0 to 1,134.5 ps)
     - 232.0 ps (478.0 to 710.0 ps)
   * - Bank alignment, each bank's flip-flops against the top's mean
     - 20 ps
     - 21.9 ps (-52.7 to -30.8 ps)
     - 40.9 ps (+5.2 to -35.7 ps)
   * - Registers of ``ring_clk``
     - none set
     - 8.7 ps
     - not read

The tree stage was the last one run. There is no global or detailed route
of this run, and no sign-off.

.. figure:: kagu_rxe_cts.png

   Run ``top-08`` after the tree: the skid buffer in the west margin, the
   broadcast register at mid-row in the north strip, the return and east
   registers beside ``u_bank3`` and in the east region, and the write side
   in the south strip.
