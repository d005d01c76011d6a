Top run 17: placement trial of the return-bus RTL
=================================================

The top's RTL of the return-bus repair (commit ``a6243fe`` with the
completion queue change of commit ``10cadb0``, before the steering change of
commit ``7b2dc76``) was synthesized and placed once, on 6 threads, with the
floorplan and flow of commit ``c7ec7cf`` and the views and GDS of run
``bank-14``, because the bank of the same RTL was still being built. The
bank's pins did not change, so the floorplan is the same. It is a trial: the
bank views are of the earlier bank RTL, and the run was stopped at the start
of the clock tree, so no figure of it stands in the README's table.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-16`` (RTL of commit ``fa0e06e``)
     - Run ``top-17``
   * - Cells after synthesis
     - 44,176 (13,834 flip-flops)
     - 55,966 (18,493 flip-flops)
   * - Cells after placement
     - not recorded
     - 77,929
   * - Worst setup at placement, SS (ps)
     - -6.5
     - -100.0 (TNS -46.0 ns; -91.6 ps at the end of repair)
   * - Trial global route overflow
     - 0
     - 27 (22 on M6)

The W buffer and the beat tags now hold 16 beats (4,168 more flip-flops of
the W buffer), and the record FIFO and the arbiter's counters add the rest.

The worst paths at placement (``3_place_setup.rpt``) are new, and all lie in
the east region's arbiter:

- ``ack_busy`` to the AW FIFO's count, -100.0 ps: the arbiter's enable
  (``arbiter_enable``, an OR that ``ack_busy`` joins from the ack merge)
  takes 350 ps through its buffer tree before it meets the grant at the
  FIFO's push.
- The round-robin pick through the grant, the send and the late mark into
  ``late_beats_q``, -90.1 ps over about 35 gates: the late mark and the
  choice of the other banks' late flags are computed after the pick, where
  they could be formed for each source beside it.
- ``cq_grant`` into the 32-bit completion counter (``count_completions``),
  -94.9 ps: the counter's increment waits for the grant, where the
  registered copy one cycle later (``inject_load``) would serve.

The strip crossings of the trial route stay within their tracks (at most
411 of 641 M6 tracks in the south band at the east end), and the overflow
lies on M6. The tree, routes and ECO of this RTL have not been run.
