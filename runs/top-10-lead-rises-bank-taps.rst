Top run 10: split lead rises, tree buffers for single registers and banks fed from the tree
===========================================================================================

The top netlist of run ``top-08`` (commit ``2dbfd50``, RTL unchanged) was
floorplanned and placed again against the signed-off views of run
``bank-13`` with 6 threads, and taken through the clock tree. Run ``top-09``
had left three faults, each treated here at its cause. The global route
after the tree was stopped before it reported.

Run ``top-09``'s trial route overflowed by 544 at placement and 388 after
the tree, almost all on M6 over the east side of ``u_bank1`` and around the
broadcast register. All 640 skid leads rose to the broadcast register, 32 um
wide, through the second channel and the M7 above its edges. The rises that
did not fit turned west over ``u_bank1`` on M6, where the arriving leads
already ran, and repair had put buffers on 214 of the last segments (with
``BUFx4f`` repeaters) halfway up the channel. The broadcast register is now
80 um wide about mid-row, in a west and an east half, and alternate leads
end in alternate halves, so their rises spread over 80 um of M7 and half of
them turn east over ``u_bank2``, where M6 carries no leads. The lead
repeaters are ``BUFx12f`` and stand on rows.

After run ``top-09``'s tree, 47 leaf cells (22 gate copies and 25 leaf
buffers) drove a single register with no tree buffer, since the tree builder
builds no tree for one sink, while every other leaf cell had a ``BUFx12``
behind it. Those registers were clocked about 50 ps early, and one of them,
``axi_wstrb[3]``, led the setup misses after repair. The flow now adds the
same ``BUFx12`` behind each such cell (46 in this run).

The banks were aimed by chains of up to 28 ``BUFx2`` from the clock port,
which scale by 1.84 from FF to SS, against 1.64 for the top's mean less the
bank's insertion delay, so they were 42 ps late at SS and 38 ps early at FF.
Each bank is now fed from the net of the top's ungated tree whose arrival at
both corners, with a spine of ``BUFx8`` and a short trim chain of ``BUFx4``,
comes nearest its target. The nets of the tree scale by 1.54 to 1.9 along
its depth, so a net can be found that meets both corners, and the bank then
shares the top's clock path down to it. Three rounds measure each bank's
own spine and chain stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-09``
     - Run ``top-10``
   * - Bank views
     - ``bank-12``
     - ``bank-13``
   * - Trial route overflow at placement (M2, M4, M6)
     - 544 (6, 1, 535)
     - 398 (4, 4, 390)
   * - Nets across the north strip at mid-row, across the second channel
     - 1,074, 2,539
     - 862, 1,811
   * - Repair buffers on the last lead segments
     - 214
     - 233
   * - Worst setup at placement, SS, ideal clocks (ps)
     - -31.4 (``skid_read`` to ``in_data[163]``)
     - -183.3 (``u_bank1/beat_credit[3]`` to ``beat_credit_q[10]``)
   * - TNS at placement (ps)
     - -903.8
     - -246.6
   * - Leaf cells given a tree buffer by the flow
     - none (47 without)
     - 46
   * - Top registers' clock arrival at SS, mean and spread (ps)
     - 1,080.1, 155.9
     - 1,053.4, 115.5
   * - Top registers' clock arrival at FF, mean and spread (ps)
     - 661.6, 120.2
     - 649.0, 89.0
   * - Banks' flops from the top's mean at SS (ps)
     - +40.9 to +44.9, 4.0 apart
     - -9.9 to +11.8, 21.7 apart
   * - Banks' flops from the top's mean at FF (ps)
     - -43.6 to -32.5, 11.0 apart
     - -10.0 to +18.3, 28.2 apart
   * - WNS after the tree and repair, SS (ps)
     - -112.0 (``axi_wready`` to ``axi_wstrb[3]``)
     - -99.5 (``axi_wready`` to ``axi_wdata[58]``)
   * - TNS after the tree and repair (ps)
     - -127,106.0
     - -81,038.7
   * - Hold after the tree and repair (ps)
     - -109.9 (``rx_tuser[54]`` to ``skid_header[1][54]``)
     - -31.3 (``axi_bvalid`` to ``u_wb_arbiter.b_valid_q``)
   * - Global route after the tree, overflow (M2, M4, M6)
     - 388 (8, 5, 373)
     - not reached

The overflow at placement fell by 27%, but it is not gone. Of the 98 routing
cells in the congestion report, 65 lie in one row of M6 cells at
y = 53.0 um over ``u_bank0``, each holding four first segments of leads
whose repeaters stand at 89 to 98 um, where the cell has room for three. Why
the router took these leads 37 um off their rows was not found. The rest lie
over ``u_bank1`` and in the north strip west of the register. Repair still
buffered 233 of the last segments, now at the foot of the register box
(x 318 to 354 um, y 264 to 273 um in the leads read), so the rises still
gather near the second channel rather than over the whole box. Holding the
last segments as well, with a fourth repeater where a lead rises more than
about 150 um, is the next step.

The worst placed path is new. Placement put the AND gate of the
``beat_credit`` path, and the buffers on its other input, at the east end
of the north strip (x = 679 um), 427 um from its register at x = 253 um, and
repair left the net with a 1,225.7 ps slew. In run ``top-09`` the gate stood
at x = 208 um beside the register. The cause was not found in this run.

The tree results read after the tree, before repair:

.. code-block:: text

   Leaf cells without a tree buffer: 46, each given a BUFx12
   Region west  : 17 stages, mean 1078.4 ps at SS, 639.3 ps at FF
   Round 0: u_bank0  tap net21366, 4 trim, 3 spine stages, ss   +5.4 ps, ff   +1.1 ps
   u_bank3: fed from net21369 through 1 trim stages, worst error 18.6 ps in its rounds
   Top registers of clk at ss: clock arrival mean 1053.4 ps, 994.5 to 1110.0 ps, spread 115.5 ps
   Banks at ss: -9.9 to +11.8 ps from the top's mean, 21.7 ps apart
   Top registers of clk at ff: clock arrival mean 649.0 ps, 609.8 to 698.9 ps, spread 89.0 ps
   Banks at ff: -10.0 to +18.3 ps from the top's mean, 28.2 ps apart

Lines from the placement's reports:

.. code-block:: text

   Broadcast register, west half: 323 registers over 284.0 to 323.0 um by 264.4 to 298.9 um, 63 rows of 6
   Broadcast register, east half: 320 registers over 325.0 to 364.0 um by 264.4 to 298.9 um, 63 rows of 6
   Skid buffer outputs: 640 of 643 broadcast bits led through the margin and the first two channels
   wns max -183.33
   tns max -246.56
   Total         15306244       3299066           21.55%             3 /  0 / 398
   north band at x =  324.00 um: M2  269 of 1051 tracks, M4  251 of  844 tracks, M6  342 of  633 tracks, 862 nets

Skew shares after the tree, before repair, read by the tree step with the
5% derates taken out. The share inside a bank is the bank's own and was not
read here.

.. list-table::
   :header-rows: 1

   * - Share
     - Limit
     - SS
     - FF
   * - Top's own registers of ``clk`` (13,189)
     - 40 ps
     - 115.5 ps (994.5 to 1,110.0 ps)
     - 89.0 ps (609.8 to 698.9 ps)
   * - Each bank's flops against the top's mean
     - 20 ps
     - -9.9 to +11.8 ps
     - -10.0 to +18.3 ps
   * - Banks apart
     - 20 ps
     - 21.7 ps
     - 28.2 ps

The banks now share the top's trunk down to their feeding nets, which the
clock reaches 416.2 to 493.4 ps after its edge at SS (``u_bank0`` on ``net21366``,
``u_bank1`` on ``clknet_1_1_3_clk``, ``u_bank2`` on ``net21370`` and
``u_bank3`` on ``net21369``, read from the tree's database). The unshared
clock path is then about 560 to 640 ps on each side, against about 1,100 ps
in run ``top-09``, so the 5% OCV between a bank's flop and a top register
falls from about 110 to about 60 ps. The worst setup and hold paths after
repair are again port paths: ``axi_wready`` into the W register's data mux
(-99.5 ps, 12.5 ps better than run ``top-09``'s ``axi_wstrb[3]``), and
``axi_bvalid`` into ``u_wb_arbiter.b_valid_q`` for hold (-31.3 ps, against
-109.9 ps on ``rx_tuser[54]``). The top's registers still spread 115.5 ps at
SS. The earliest register is still clocked at 994.5 ps at SS, as in run
``top-09``, so the narrower spread comes from its late end (1,150.3 down to
1,110.0 ps). The regions' means differ by up to 32 ps (the west region,
behind 17 ``BUFx4``, is the latest), and the registers within a region by
the rest.

Lines from the tree step's reports:

.. code-block:: text

   wns max -99.50
   tns max -81038.67
   worst slack min -31.29

The global route after the tree (``flow/top_route.tcl``) ran 14 of its 15
extra iterations without clearing its overflow, then dropped the
non-default rule of one gated clock net (``_36567__copy11``) and started
15 more. Those ended the same way, and it dropped the rule of
``clknet_0__36565__copy2`` and started a third set. It was stopped there,
after about 31 minutes and before its congestion report, to keep to the time
of this run, so there is no overflow figure after the tree and no
``5_1_global_route.odb`` of this run.

Not run: the global route's repair and incremental route, detailed route,
the flat skew and timing scripts and sign-off. The figures above are the flow's own reports with placement wire estimates, on
the banks' and RAMs' typical-only views, so they are estimates. The bank
views of run ``bank-13`` were rewritten in place with the same content
(same LEF checksum) during this run, so the route was started with the
make rule's own command instead of through make, which would have rebuilt
the floorplan.
