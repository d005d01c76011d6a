Top run 9: the skid bus over the banks and a tree by region
===========================================================

The top netlist of run ``top-08`` (commit ``2dbfd50``) was placed again with
the views of run ``bank-12`` and 6 threads, and taken through the clock tree
to a global route. The RTL did not change. Run ``top-08`` had left three
faults, each of which is treated here at its cause.

The worst placed path (-148.4 ps) ran from ``rx_tvalid`` into ``rx_tready``,
whose register placement had pulled 150 um into the north strip beside the
steering logic. The ready register, the skid occupancy, the packet flag and
the write pointer count ``rx_tvalid`` in the cycle that it arrives, so they
and the gates between them and the port now stand beside the handshake pins,
which sit next to ``rx_tuser``. That path now meets.

The trial route overflowed by 1,089 in the north strip west of the broadcast
register, where placement had put the repeaters of the 640 nets from the skid
buffer to the broadcast register along the strip, beside the broadcast's own
wires to the banks. Each of these nets now gets three fixed, dont_touch
repeaters before global placement, at the east side of the west margin and in
the first two channels, spread evenly over the bank height, so the bus crosses
``u_bank0`` and ``u_bank1`` on M6 and rises in the second channel. The north
strip west of mid-row then carries the broadcast only. A first trial with two
repeaters at the heights of the skid bits left 397 of overflow, mostly over
``u_bank0``, where four skid registers to a row sent four wires into routing
cells that hold three, and the mux's one-x output reached the first channel
with a 500 ps slew. The even spread and the third repeater answer both, but
the trial route of this run still overflows by 544, on M6 where the leads
enter the channels and around the broadcast register.

After the tree of run ``top-08`` the gating checks of the ack group's gate
copies missed by 488.7 ps, because the 640 ungated registers, ``ack_busy``
among them, sat behind 18 delay buffers on a tree of their own while the
gates had another. Now every top register sits behind exactly one leaf cell:
its gate's copy, or a ``BUFx2`` for the ungated registers and the two RAMs.
Copies and leaf buffers serve at most 16 pins within 20 um. A single tree
over all leaf cells (a trial) put its branch points in the channels, ran its
branches back and forth across the banks and spread the leaf cells from 540
to 877 ps at SS, so each region around the bank row (the two strips, the west
margin and the east region) gets a root of its own, built with
``-no_insertion_delay``, and the regions are balanced by ``BUFx4`` chains in
front of their roots. Each bank is fed from the clock port by its own spine
of ``BUFx8`` behind a ``BUFx2`` chain that aims its flops at the top's mean.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-08``
     - Run ``top-09``
   * - Worst setup at placement, SS, ideal clocks (ps)
     - -148.4 (``rx_tvalid`` to ``rx_tready``)
     - -31.4 (``skid_read`` to ``in_data[163]``)
   * - TNS at placement (ps)
     - -170.7
     - -903.8
   * - Slew violations at placement
     - 180
     - 99
   * - Trial route overflow at placement (M2, M4, M6)
     - 1,089 (238, 170, 676)
     - 544 (6, 1, 535)
   * - Nets across the north strip at the first channel
     - 961
     - 774
   * - Gate copies, leaf buffers
     - 1,005, none
     - 1,133, 118
   * - Top registers' clock arrival at SS, mean and spread (ps)
     - 1,005.9, 313.5
     - 1,080.1, 155.9
   * - Top registers' clock arrival at FF, mean and spread (ps)
     - 628.8, 232.0
     - 661.6, 120.2
   * - Banks' flops from the top's mean at SS (ps)
     - -52.7 to -30.8, 21.9 apart
     - +40.9 to +44.9, 4.0 apart
   * - Banks' flops from the top's mean at FF (ps)
     - -35.7 to +5.2, 40.9 apart
     - -43.6 to -32.5, 11.0 apart
   * - WNS after the tree and repair, SS (ps)
     - -488.7
     - -112.0 (``axi_wready`` to ``axi_wstrb[3]``)
   * - TNS after the tree and repair (ps)
     - -297,174.9
     - -127,106.0
   * - Hold after the tree and repair (ps)
     - -15.7
     - -109.9 (``rx_tuser[54]`` to ``skid_header[1][54]``)
   * - Global route after the tree, overflow (M2, M4, M6)
     - not run
     - 388 (8, 5, 373)
   * - WNS and hold with the global route's parasitics (ps)
     - not run
     - -820.3, -105.8
   * - The same after slew and capacitance repair (ps)
     - not run
     - -697.9, -161.6

The global route after the tree (``make build/kagu_rxe/5_1_global_route.odb``)
stopped its 15 extra iterations with 388 of overflow, again almost all on M6:
over the east side of ``u_bank1``, where the 640 leads converge on the 10 um
of the second channel, and in the north strip around the broadcast register.
Read with the global route's parasitics the design misses setup by 820 ps,
so the route stage skipped timing repair by its 5% rule and repaired slew and
capacitance only (-697.9 ps after it, hold -161.6 ps). The incremental route
after that repair again finished with congestion. The worst path with the
route's parasitics was not read. The route is not fit for detailed routing.

Lines from the reports of this run:

.. code-block:: text

   Port state: 5 flops and 37 gates moved to x = 6.2 um, y = 221.2 um
   Skid buffer outputs: 640 of 643 broadcast bits led through the margin and the first two channels
   Total         15289955       3207450           20.98%             4 /  1 / 544
   Top registers of clk at ss: clock arrival mean 1080.1 ps, 994.4 to 1150.3 ps, spread 155.9 ps
     0 gate levels:   640 registers, mean 1070.6 ps, 994.6 to 1150.3 ps
     1 gate levels: 12549 registers, mean 1080.6 ps, 994.4 to 1122.3 ps
   Top registers of clk at ff: clock arrival mean 661.6 ps, 604.5 to 724.7 ps, spread 120.2 ps
   Banks at ss: +40.9 to +44.9 ps from the top's mean, 4.0 ps apart
   Banks at ff: -43.6 to -32.5 ps from the top's mean, 11.0 ps apart
   wns max -112.04
   worst slack min -109.92
   Total         15288750       3399697           22.24%             4 /  2 / 388
   Worst setup slack -820.3 ps after the tree, timing repair skipped

The ungated and gated registers now have the same mean within 10 ps, and the
gating checks of the ack group's copies meet by 22.5 ps at SS
(``_64426__copy37/ENA``, read from the tree's database in a timing run of its
own). What is left
is latency. The regions were balanced to the latest one, and the west region,
250 ps early, took 17 stages where the step had been underestimated (18 ps
against 25.6 ps measured), so the other regions followed and the mean rose to
1,080 ps at SS. Only the clock port is shared between a bank's flops and the
top's, so the 5% OCV acts on about 1,100 ps of unshared clock path on each
side, about 110 ps against the 57 ps of the partition's reserve. The worst
setup and hold paths are both port paths, whose budgets count from the mean
arrival, into registers clocked up to 160 ps from it: ``axi_wstrb[3]`` hangs
on a gate copy of two registers, which the tree builder gave no tree buffer,
so it is clocked at 958 ps against the reference register's 1,124 ps. Hold
repair stopped because the same ``rx_tuser`` paths also miss setup. The
``BUFx2`` chains that aim the banks scale by 1.84 from FF to SS against about
1.6 for the banks' own trees, which leaves the banks 42 ps late at SS and
38 ps early at FF, while they stay within 11 ps of each other.

The enable of the arbiter group's gate (``arbiter_enable``) is still an OR of
``ack_busy`` in the north strip, ``arbiter_busy`` in the south strip and
``cq_pending`` in the east region, so it crosses the bank row whatever the
tree does. That is an RTL matter and was not changed.

Not run: detailed route, the flat skew and timing scripts and sign-off. The setup and hold figures above are the flow's own
reports with placement wire estimates, and they rest on the banks' and RAMs'
typical-only views, so they are estimates.
