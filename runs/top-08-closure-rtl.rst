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
