Bank run 05: clock tree with file streets
=========================================

The netlist of 35,845 cells was taken through the clock tree with the
streets of run 04 and the macros on their own clock buffers. The tree is
built from the root gate at the south edge on M4 and M5 with LVT buffers,
and the synthesis clock gates below it get subtrees of their own.

.. code-block:: text

   Mean clock arrival before balancing: gated 455.6 ps, always-on 456.9 ps
   Report for clock tree
   tns max -1766.50
   wns max -36.88
   worst slack min -20.92
   Design area 14771 um^2 49% utilization.

The always-on registers came out 1.3 ps behind the gated ones, because the
tree builder balances the gate's subtree against its siblings, so no delay
was added to their branch. The port registers stay within -16 to +34 ps of
their own mean at SS and within -13 to +19 ps at FF (measured on the tree
of run 04, one corner a session).

Setup misses left after repair are the context file reads into HEAD and the
tracker's ``entry_behind`` compare, both deep in logic (about 25 gates after
a 240 ps macro read). Hold misses are on the input ports only:

.. code-block:: text

   in_data[*] -> data_q[*]$_DFF_P_/D        188   -33.1   (FF, one corner)
   in_header[*] -> header_q[*]$_DFF_P_/D     78   -31.2

The input delay is 0 ps from the registers' mean arrival for hold and 640 ps
for setup. With 5% OCV the reference register is taken early and the
capture register late, which costs about 26 ps at FF, and the port
registers behind their synthesis gate sit about 30 ps behind the mean. Hold
repair then needs about 70 ps at FF on a path that has about 200 ps at SS,
and it stopped where the delay cells that it chose met the setup limit.

Global routing then stopped with a heap underflow on a leaf clock net:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_4_4__leaf__32308_: heap underflow during 3D maze routing.

The route step now takes the tree's non-default rules off before it starts.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Utilization
   * - Detailed placement, ideal clock
     - 0.0
     - 0.0
     - -17.3
     - 45.8%
   * - Clock tree and repair
     - -36.9
     - -1.77
     - -20.9
     - 49.1%
