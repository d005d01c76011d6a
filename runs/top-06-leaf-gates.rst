Top run 06: leaf clock gates and the first route
================================================

The top was rebuilt from synthesis on the RTL of commit ``d0e9a26``, in
which the payload, arbiter and completion groups have no root gate and each
group enable is an OR of registered busy flags. The bank's views were those
of run ``bank-08`` (``make final-top TOP_THREADS=6`` with ``BANK_VIEWS``
set to a copy of them), and the GDS of run ``bank-09`` was merged at the
end.

.. list-table::
   :header-rows: 1

   * - Stage
     - Run 05 (root gates)
     - Run 06 (leaf gates)
   * - Cells after synthesis
     - 40,693
     - 40,815
   * - Clock gates, copies
     - 88, 1,085
     - 96, 975
   * - WNS at placement (ps)
     - -42.5
     - -100.2
   * - Register arrival spread after the tree (ps)
     - 470.1
     - 167.7
   * - WNS after the tree (ps)
     - -613.3
     - -569.7
   * - Hold after the tree (ps)
     - -359.4
     - -57.0
   * - Global route
     - overflow not cleared after 26 extra iterations
     - 0 overflow after 15

At placement the worst path runs from ``axi_wready`` into the new busy flag
``u_write_data.busy`` (-100.2 ps, against -42.5 ps in run 05), since the
flag's next state reads the write handshake inside the input's 55% port
budget. The tree is now much tighter, and hold after repair is within 57 ps, but
setup is not. An STA session on the tree's database (SS, placement
parasitics) counted 3,942 violating endpoints and grouped them by start:

.. code-block:: text

   D   _63055_/QN                    726
   D   _63038_/QN                    484
   ENA u_core_reset_sync.stage3_q    290
   D   u_rx_steer.skid_read          188
   ENA steer_payload_busy            163
   D   u_ack_merge.spare_valid_q     162
   ENA rx_tvalid                     128
   ENA axi_wready                     64

The unnamed flip-flops ``_63055_`` and ``_63038_`` are the copies of the
write buffer's read pointer that Yosys builds into the buffer's read port,
so their loads are the 512-bit read multiplexer of
``u_write_data.u_w_buffer``. The synchronized core reset reaches every gate
enable (through ``!core_rst_n`` in each group enable) and every synchronous
reset across the die. Inputs with the 55% port budget (``axi_wready``,
``rx_tvalid``) feed gate enables directly. The worst path:

.. code-block:: text

   Startpoint: axi_wready (input port clocked by clk)
   Endpoint: _63016__copy32 (rising clock gating-check end-point clocked by clk)
   518.00 1556.29 v input external delay
   ... 670 ps of logic and repeated wire ...
   2226.21   data arrival time
   1656.51   data required time
   -569.70   slack (VIOLATED)

These are the next RTL work: a registered and replicated core reset
distribution with the reset term kept out of the gate enables, a register
after the write buffer's read multiplexer, and registered handshake inputs
ahead of any gate enable.

Routing
-------

With the tree's setup miss beyond 5% of the period, the route stage repairs
slew and capacitance only (``Worst setup slack -539.0 ps after the tree,
timing repair skipped``; 961 buffers in 826 nets). Global routing cleared
its overflow in 15 extra iterations. The first attempt stopped at detailed
routing on ``DRT-0509`` (deprecated layer options), fixed in commit
``d3eccb7``.

The second attempt saved the repaired global route (``5_1_global_route``,
WNS -544.7 ps) and started detailed routing. Its first iteration had reached
half the design with 16,744 markers after 21 minutes and 19.7 GB, and it was
stopped there to leave memory for the bank's second ECO run. A third attempt on 8 threads ran the first iteration in 58 minutes
(29,556 markers) and had reached a tenth of the second after 7 minutes, at
which pace twenty iterations would not end within the session, so it was
stopped too.

Detailed routing of the first full pass
---------------------------------------

The detailed route is now a stage of its own (``flow/top_droute.tcl``),
which restarts from ``5_1_global_route``, and ``TOP_DROUTE_ITERATIONS``
bounds it for a first pass. It ran with ``TOP_THREADS=12
TOP_DROUTE_ITERATIONS=1``, which the router takes as iterations 0 and 1:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Time
     - Markers after it
   * - 0
     - 38 minutes
     - 29,556
   * - 1
     - 60 minutes
     - 3,502

The router's peak was 24.4 GB. The 3,502 markers left, by class and layer
(``5_route_drc.rpt``):

.. code-block:: text

   663 Metal Spacing M3        459 Lef58EolKeepOut M2
   376 Recheck M2              375 Lef58EolKeepOut M4
   256 Recheck M3              181 Lef58EolKeepOut M3
   160 Lef58CutSpacingTable V4 146 Short M3
   133 Metal Spacing M4        119 Lef58CutSpacingTable V3
   106 Short M4

They lie in the strips north, south and east of the bank row, which hold
the top's 40,815 cells, three times the cells that the plan sized the strips
for. The top's design area stands at 75% of its core after the tree, the
banks included; its own cells and taps take 21.3% of the strips' rows
(check_targets on the final database). check_antennas found no
violation. The first thing to fix is room in the strips: fewer top cells
(the write buffer and the reset fan-out) or wider strips, and timing closed
before the tree, so that the route gets further iterations on a clean
placement.

Finish and first whole sign-off
-------------------------------

The first finish stopped with ``DPL-0050`` (no filler for the RVT rows,
fixed in ``flow/top_finish.tcl``); the second filled the rows, extracted
and merged the GDS of run ``bank-10``. ``signoff run
signoff/kagu_rxe.toml -j 6`` then ran on the sign-off configuration of
commit ``171be6c`` (RTL of ``d0e9a26``), with the views of run ``bank-10``
and its whole sign-off report, which fails. Its lines, by check:

.. code-block:: text

   PASS  lock, size, design, structure, bench, coverage, gatesim, mutants,
         placement, grid, macros, corners
   FAIL  equiv        fail macros: 32 of 2830 macro inputs differ from the
                      synthesised netlist: u_bank3/scan_in[0] ...
   FAIL  crossings    fail other/rst_n: ring_rst_n: matches no crossing that
                      an earlier entry has not taken
   FAIL  lvs          fail shorts: 123 shorts: VDD to VSS to _01152_ ...
   FAIL  rtl          fail registers: 3458 of 13762 registers' next states
                      differ from the RTL; fail macros: 36 of 2830
   ERROR power, ir    the parasitics do not fit the layout (instance
                      scan_out\[8\]_buffer:A not found)
   FAIL  electrical   slew/func/SS: 534 pins over; worst
                      macro_clock_u_bank0/A 1.008 ns (at most 0.32)
   FAIL  parasitics   36 of 70760 loaded nets have no or partial parasitics
   FAIL  slack        setup/func/SS: -0.548 ns, u_bank0/wb_beat_data[377] to
                      u_write_data.bus_data_q[377]; 5141 of 31474 endpoints
                      hold/func/FF: -0.162 ns, in_data[297] to u_bank0;
                      3738 endpoints
   FAIL  drc          12 rules (M4 spacing and bends 340, V4 spacing 76,
                      others under 11)

The later checks:

.. code-block:: text

   PASS  sdc, goals
   FAIL  routing      3,502 router markers, by rule and layer
   FAIL  clocks       port_skew/func/SS/clk: 0.151 ns (at most 0.047); 1539 of
                      2234 port registers over
   FAIL  constrained  crossings/shift: clk to ring_clk: no bound on the paths to
                      u_core_reset_to_ring.stage1_q$_DFF_P_/D
   FAIL  levels       rxe_bank: build/signoff/rxe_bank/report.json says FAIL
   ERROR record       runs/signoff.csv has no row for kagu_rxe
   SIGNOFF FAIL kagu_rxe (not signed off): 15 passed

The whole run took 85 minutes on 6 cores. The routed layout is
``runs/kagu_rxe_route.png``.

The causes, as far as they were read:

* The RTL ties the banks' ``scan_in`` pins to 0, and the layout drives them
  from the chains. Sign-off's ``[[inserted]]`` takes ports only
  (``u_bank*/scan_in* matches no port of the final netlist`` in a trial),
  so equiv and rtl compare them. Linking each chain through the four banks
  in the RTL, from the ``scan_in`` port, and stitching only the top's own
  flip-flops at layout between the last bank and the ``scan_out`` port
  would make every bank input alike in both.
* The rtl check's register pairing: the synthesis of this run predates
  commit ``59df091``, and 87 unnamed flip-flops and 53 RTL registers found
  no partner. This was not read further.
* The shift-mode crossing entry for the raw resets matched nothing, since
  sign-off searches no crossing in shift mode. Commit ``89c3665`` drops it,
  and ``--only crossings`` with that configuration passes on this layout.
* The shift SDC of commit ``171be6c`` cut the raw resets' paths into the
  other domain's synchronizer, which left that crossing unbounded. Commit
  ``c39ae15`` bounds them at 2,941.18 ps instead, and ``--only
  constrained`` with that SDC passes on this layout (19 of 19).
* Power and IR stopped on the scan port buffers' names, whose brackets the
  SPEF escapes. Commit ``89c3665`` names them without brackets, for the next
  top run.
* Slack, slew, parasitics, LVS and DRC follow from a route that was not
  repaired for timing (the tree missed by 540 ps, beyond the 5% at which the
  route stage repairs) and stopped after two iterations with 3,502 markers.
  The worst slew is the clock pin of ``u_bank0`` (1.008 ns).

First to fix: the top's timing before the tree, which run ``top-07`` meets
at placement, then the clock gates that ``axi_wready`` enables, room in the
strips, and the scan link through the banks.
