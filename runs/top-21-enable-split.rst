Top run 21: the ack merge's own enable and the beat count as whole and partial beats
====================================================================================

The top of commit ``047ff5f`` was built on run ``bank-15``'s views and GDS,
on 12 threads, with ``make synth-top place-top cts-top
build/kagu_rxe/5_1_global_route.odb``. Against run ``top-20`` it adds two
changes, each aimed at one of run ``top-19``'s worst paths after the tree:
the ack merge takes an enable of its own instead of a term of the
arbiter's, and the skid keeps the beat count as whole beats and a partial
bit, so that the rounding add no longer sits behind the ``rx_`` inputs.
Every output of every bench run is identical to commit ``a90685e``'s
(``scripts/compare_traces.py``).

.. list-table::
   :header-rows: 1

   * - Stage
     - Run ``top-19``
     - Run ``top-21``
   * - Synthesis
     - 56,201 cells, 18,495 flip-flops
     - 56,436 cells, 18,519 flip-flops, 107 clock gates
   * - Placement, setup at SS
     - -101.7 ps, TNS -4.1 ns
     - -33.0 ps, TNS -0.03 ns (one end point)
   * - Tree, setup at SS after repair
     - -212.6 ps
     - -116.6 ps, TNS -121.8 ns
   * - Tree, hold after repair
     - -138.3 ps, 9,713 hold buffers
     - -115.3 ps, 4,521 hold buffers
   * - Global route, setup at SS before its repair
     - -228.7 ps, TNS -115.7 ns
     - -129.1 ps, TNS -96.2 ns (repair skipped beyond 5% of the period)
   * - Global route, overflow
     - 0
     - 0 (after 13 of its 15 congestion iterations)
   * - Global route, hold
     - -97.0 ps
     - -131.2 and -126.9 ps at ``skid_header[1][11]`` and
       ``skid_header[0][11]``, next -28.0 ps

Placement left one miss, ``u_cpl_queue.store_valid`` into
``u_cpl_queue.several`` at -33.0 ps, most of it a 180 ps repeater before
the capturing register. The broadcast paths from the skid pointer copies
met.

After the tree the gating checks of the arbiter's gate copies no longer
appear among the worst paths. The worst are the AXI ready inputs:
``axi_awready`` into ``axi_awlen[3]`` misses by -116.6 ps because its
input delay counts from the reference register ``in_header[86]``, clocked
late in the north region behind a gate copy (1,186 ps at SS), while
``axi_awlen[3]`` captures on its early arrival in the south region
(1,046 ps), with no common path credited. This is run ``top-14``'s open
setup row again. Hold misses at two end points only, ``rx_tuser[11]``
into ``u_rx_steer.skid_header[0..1][11]`` at -115.3 and -111.7 ps; the
next is -18.7 ps. The same input feeds the bank hash of ``skid_bank``, so
the hold repair stopped at the setup margin there. The tree's regions end
at means of 1,096 to 1,100 ps at SS. The bank pin budgets of
``in_valid`` miss by up to -85.0 ps (``4_cts_bank_ports.rpt``).

At the global route (a timing session on the saved database, 8 threads,
setup at SS), the worst paths are the gating checks of four clock gates
whose enables come from the arbiter's grant logic, from
``u_wb_arbiter.last_index[0]`` through about 865 ps of logic to
``_89077__copy1`` at -129.1 ps, with the gate clocked about 190 ps before
the launching register. Next come ``u_rx_steer.beat_credits`` at
-122.6 ps, whose update now carries the rounding add that this run took off
the ``rx_`` inputs, and the return bus register
``u_write_data.bus_data_q`` from the banks' beat data (179 of the 400 end
points read, up to -110.5 ps). The slew of ``scan_en`` at the clock gates'
copies (up to 460.8 ps against 320 ps) was left by the stage's design
repair.

The detailed route was not started: the miss is beyond the flow's repair
window and the route would not have finished within the session. The
databases up to ``5_1_global_route.odb`` stay in the build folder of the
machine that made them.

Not run: the detailed route and every later step, the sign-off and the own
checks.

The next changes that these paths call for are not made: the partial beat
as the carry-in of the credit subtraction instead of an add in front of
it, enables of the arbiter's grant-driven registers that stay off clock
gates, as the ready inputs already do, and a nearer
placement of the return bus register to the banks' beat data pins.
