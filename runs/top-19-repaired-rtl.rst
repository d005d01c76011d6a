Top run 19: the repaired RTL on run bank-15's views, to the first ECO round's placement
=======================================================================================

The top of the repaired RTL (checkout of commit ``a07cf14``, whose RTL is that of ``df054c2``)
was built on run ``bank-15``'s views and GDS, on 12 threads, with
``make place-top cts-top build/kagu_rxe/5_1_global_route.odb route-top
clock-eco-top eco-top``. The first ECO round's route was stopped after
about 20 minutes, since it could not reach a final database and a sign-off
before the session's end and its cores served revision 1's bank sign-off.
The top therefore has no final database, no sign-off and no own checks on
this RTL. The databases up to ``6_2_eco_placed.odb`` stay
in the build folder of the machine that made them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure (flow's own reports)
   * - Synthesis
     - 56,201 cells, 18,495 flip-flops, 106 clock gates, 9.1% SLVT
   * - Placement
     - -101.7 ps at SS (TNS -4.1 ns), 69% utilization; the trial global
       route left an overflow of 75 (70 on M6)
   * - Tree
     - -212.6 ps at SS, hold -138.3 ps after 9,713 hold buffers
   * - Global route
     - -228.7 ps at SS (TNS -115.7 ns), hold -97.0 ps, overflow 0; the
       setup repair was skipped, since the flow repairs there only within
       5% of the period
   * - Detailed route
     - 0 markers after 2 h 3 min, peak memory 25.1 GB
   * - Fill and clock ECO, extracted
     - -378.5 ps at SS and hold -53.4 ps; the clock ECO removed 7 delay
       stages (north 2, south 2, west 3)
   * - First ECO round, placed, estimated wires for the changed nets
     - -87.0 ps at SS (TNS -23.3 ns), hold +10.0 ps at SS and +0.5 ps at FF

Worst paths read:

- Placement: ``u_rx_steer.skid_read`` to the bank broadcast registers
  (``in_data[198]``, -101.7 ps). The select fans out to 512 data bits
  through about 450 ps of buffers before three skid lead repeaters carry
  the data about 300 ps to the bank row.
- Tree: the gating checks of the ack and W clock gates' copies, from
  ``ack_busy`` in the north region to ``_88682__copy1`` clocked in the
  south region about 250 ps before the registers' mean (-212.6 ps), and
  the ``rx_`` inputs into the skid registers, where a hold cell of
  197 ps sits on the path because the port budgets count from a south
  register while the skid registers are clocked about 180 ps later in the
  west.

Run ``top-18`` placed the same RTL at -47.6 ps on run ``bank-14``'s views;
the beat data of run ``bank-15``'s views leaves the bank about 80 ps
later (``wb_beat_data`` at 600 ps against 524 ps in the SS view), and the
placement differs. Nothing of this run was changed to reach the figures.
