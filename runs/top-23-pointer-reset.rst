Top run 23: pointer copies cleared at reset
===========================================

The top of commit ``60d5194`` was built on run ``bank-15``'s views and GDS
(built again on this machine, see run ``top-22``), on 12 threads, with
``make synth-top place-top cts-top build/kagu_rxe/5_1_global_route.odb``.
Against run ``top-22`` its RTL clears the port pairs' pointer copies at
reset and forms their next value as a kept net, so that no clock gate
takes a ready input (commit ``60d5194``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``top-21`` (commit ``047ff5f``)
     - Run ``top-23`` (commit ``60d5194``)
   * - Synthesis
     - 56,436 cells, 18,519 flip-flops, 107 clock gates
     - 53,248 cells, 18,603 flip-flops, 110 clock gates
   * - Placement, setup at SS
     - -33.0 ps, TNS -0.03 ns
     - -13.7 ps, TNS -0.42 ns
   * - Placement, trial global route overflow
     - 78
     - 20
   * - Tree, setup at SS after repair
     - -116.6 ps, TNS -121.8 ns
     - -81.1 ps, TNS -5.9 ns
   * - Tree, hold after repair
     - -115.3 ps, 4,521 hold buffers
     - -146.1 ps, 3,314 hold buffers
   * - Utilization
     - 69% (placement), 71% (tree)
     - 69% (placement), 71% (tree)
   * - Global route, setup at SS before its repair
     - -129.1 ps, TNS -96.2 ns (repair skipped beyond 5% of the period)
     - -52.6 ps, TNS -6.1 ns (repair skipped: -51.2 ps against the
       flow's window of 47.1 ps)
   * - Global route, setup at SS after its design repair
     - not recorded
     - -51.4 ps, TNS -5.6 ns, 458 end points under zero
   * - Global route, overflow
     - 0 (after 13 of its 15 congestion iterations)
     - 0
   * - Global route, hold
     - -131.2 and -126.9 ps, next -28.0 ps
     - -156.9 ps, 120 end points under zero

Placement took 37 minutes with its trial global route, and the tree 38.
Placement's worst paths are the AW port's data outputs from its pointer
copies (``u_aw_port.shown`` into ``axi_awaddr[6]``, -13.7 ps), the skid
read pointer copies into the bank data registers, and the AW and W slots'
loads. No path from a ready input is among them.

After the tree the worst setup path is the bank pin budget of
``u_bank2/in_valid`` (-81.1 ps): the register ``in_valid[2]`` is clocked in
the north region and its net crosses the die through seven buffers, about
740 ps, before the bank's own 278 ps at the pin. ``u_bank3/in_valid``
follows at -73.2 ps and ``u_bank1/in_valid`` at -36.0 ps
(``4_cts_bank_ports.rpt``), then ``in_wake[1]`` at -75.4 ps. The ready
inputs come next: ``axi_wready`` into the W pair's pointer copies misses
by -70.1 ps. Its input delay counts from the reference register
``in_header[62]``, clocked late in the north region (1,233.8 ps at SS),
while the copy captures on its early arrival in the east region
(1,101.6 ps), so 132 ps of the budget go to the two clock arrivals, and
the data path from the pin takes 307 ps through ten cells (the ready's
fanout buffers, the take, the advance term and the XOR with the reset).
The top's registers of ``clk`` arrive from 1,172.1 to 1,231.9 ps at SS
(mean 1,192.2 ps), and the banks lie within 6.7 ps of that mean.

Hold misses at 10 end points only, all ``u_rx_steer.skid_header[*][2..11]``
from ``rx_tuser[2]`` to ``rx_tuser[11]`` (-130.0 to -146.1 ps); the next is
-0.1 ps. Those are the flow number's bits, whose other loads are the bank
hash behind ``skid_bank``, so the hold repair stopped at its setup margin
there, as it did for bit 11 alone in run ``top-21``. The timing ECO puts
its delay cells at each failing end point's data pin, which leaves the
hash path alone.

The picture after the tree is ``runs/kagu_rxe_top23_cts.png``.

The global route took 33 minutes. Its figures after the design repair come
from a timing session of the flow's own constraints on the saved database
(global-route parasitics, SS for setup and FF for hold, 12 threads). The
458 setup misses reach -51.4 ps at ``in_wake[1]`` and lie between -40 and
-27 ps for the next 40: the status counters ``count_errors`` and
``count_placed``, the return bus register ``u_write_data.bus_data_q``, the
AW, W and ack pairs' slots and the W pair's pointer copies, and the gating
checks of two clock gates (``_83488_``, ``_83471_``). The hold misses are
the flow number's bits into the skid header (-156.9 to -142.5 ps), the
skid's bank and last registers (-62.8 to -53.0 ps) and a tail of smaller
ones. Against run ``top-21`` the worst setup miss fell from -129.1 ps to
-51.4 ps and the total from -96.2 ns to -5.6 ns, at the same utilization.

The detailed route was not started. At 12 threads it took about two
hours in earlier runs, so it would have been stopped before it ended. The
databases up to ``5_1_global_route.odb`` stay in the build folder of the
machine that made them.

Not run: the detailed route and every later step, the sign-off and the own
checks.

Changes that these paths call for, not made:

- the pairs' pointer copies could take the ready at a last select between
  two values formed ahead of it from registered state, in place of the
  ten cells that synthesis put between the ready and each D pin;
- each bank's ``in_valid`` register could stand at its bank's pin, or be
  copied for each bank, instead of crossing the die to ``u_bank2``;
- the tree step could give the flow number's bits their hold cells at the
  skid header's data pins, as the timing ECO does, since the hash path
  stops the repair at the driver.
