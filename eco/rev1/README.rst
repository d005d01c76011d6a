NACK distance revision
======================

In this revision a bank NACKs the missing PSN at a flow's head only once
the highest PSN received lies at least N PSNs beyond it. N is 1 to 8 and is
set in the ``NACK_DISTANCE`` ring register at 0x28, which the base revision
reserves. The reset value is 1, and with N = 1 every output is the same as
the base revision's in every cycle. The register crosses to the core domain
with the other configuration fields and drives the banks' ``cfg_reserved``
inputs in place of the constant, and DECIDE compares the distance from head
to highest with N.

The base revision's sources stay as they are. This folder holds the
revision's changes as patches, which you apply to a copy.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``spec.patch``
     - the NACK rule, the register and when a new N takes effect
       (``doc/interface.rst``), and the encoding on ``cfg_reserved``
       (``doc/partition.rst``)
   * - ``model.patch``
     - the reference model's rule and the testbench cases that check it
       (``model/``)
   * - ``bank.patch``
     - DECIDE's comparison (``rtl/rxe_lookup.sv``)
   * - ``top.patch``
     - the ring register, its crossing and the bank inputs
       (``rtl/rxe_reg_ring.sv``, ``rtl/rxe_config_cdc.sv``,
       ``rtl/kagu_rxe.sv``)
   * - ``bench.patch``
     - the ``window`` and ``ring_reset`` cases as the patched model writes
       them (``tests/cases/``); the testbench itself is unchanged, and the
       copy's design descriptions point it at these cases with ``+cases``
   * - ``apply.sh``
     - copies the sources into a folder and applies the patches
   * - ``rev1.mk``
     - make rules for that copy and its synthesis
   * - ``compare_traces.py``
     - the N = 1 comparison against the base revision
   * - ``faults/``
     - deliberate faults that the checks below must catch

Building the revision
---------------------

Make a patched copy and synthesize it with the project's own flow::

    eco/rev1/apply.sh build/rev1
    make -C build/rev1 synth-bank synth-top

The copy has its own ``design.json`` and ``designs/rxe_bank.json``, which
name the same files as the base, so ``build/rev1/build/rxe_bank/1_synth.v``
and ``build/rev1/build/kagu_rxe/1_synth.v`` are the revision's netlists.
No file is added or removed, only changed. ``rev1.mk`` gives the same steps
as ``make rev1-synth`` once the Makefile includes it with
``include eco/rev1/rev1.mk``. It lies outside ``mk/``, so the Makefile's own
include does not pick it up.

The registers whose inputs change are these. In ``rxe_bank``:
``cfg_q[3:0]`` (kept now that it is read), ``u_lookup.issue_nack``,
``u_lookup.issue_nacked``, ``u_lookup.issue_retry[7:0]`` and
``u_lookup.issue_retry_next[7:0]``, and the context files' write data bits
56 to 48. In ``kagu_rxe``: ``u_reg_ring.distance_q[3:0]``,
``u_config_cdc.holding[123:120]`` and ``u_config_cdc.distance_q[3:0]``
(all new), ``u_reg_ring.config_changed_q``, ``u_reg_ring.request_error_q``
and bits 3 to 0 and 61 of ``u_reg_ring.out_data_q``.

Synthesis adds the following, as ``yosys stat`` counts it after
``make synth-bank`` and ``make synth-top`` on the base revision and on the
copy (the top with the banks as black boxes):

.. list-table::
   :header-rows: 1

   * - Level
     - Base cells
     - Revision cells
     - Difference
     - Flip-flops added
   * - ``rxe_bank``
     - 33,467
     - 33,639
     - +172
     - 4
   * - ``kagu_rxe``
     - 40,924
     - 40,869
     - -55
     - 12

Most of each difference is Yosys and ABC mapping the whole level again, so
thousands of cells change type on both sides. Synthesized alone, the lookup
grows by 111 cells, the ring node by 66 and the configuration handshake by
30, and the comparison itself takes 55 gates more than the base's equality.
The whole fan-in cones of the changed registers hold 166 cells in the
revision's bank netlist and 208 in its top netlist, most of them decode and
read multiplexer logic that the base already has. An ECO that copies whole
cones without reusing that logic would therefore pass 200 cells at the top.

Checks
------

Run the testbench on the copy with the sign-off command from the project's
root, where every bench run starts::

    signoff run signoff/kagu_rxe.rev1.toml --only bench -j 2 --out build/rev1/bench

The copy's design descriptions add ``+cases=build/rev1/src/tests/cases`` to
every run, so that the bench reads the revision's cases and not the base's.
Without it the runs read the base's cases: ``ring_reset`` then fails at its
read of ``NACK_DISTANCE``, which the base reserves and reads as 0, and the
revision's phases of ``window`` and ``ring_reset`` never run.

The revision's checks are phases of two existing runs, because the
testbench is at its limit of twelve runs:

.. list-table::
   :header-rows: 1

   * - Run and phase
     - What it checks
   * - ``window``, ``nd8run``
     - N = 8, head lost and 12 packets behind it: one NACK, with the eighth
   * - ``window``, ``nd8holes``
     - N = 8, a hole at each distance from 1 to 12: a NACK only from 8, one
       per head position, through a duplicate, a packet further ahead and
       the head's fill
   * - ``window``, ``ndmid``
     - N lowered to 3 and raised to 8 while every bank is busy: a waiting
       hole is NACKed by its flow's next packet, and a new hole is not
   * - ``ring_reset``, ``regs``
     - reset value 1, writes of 0 and 9 refused with an error response
   * - ``ring_reset``, ``midtraf``
     - a ring-only reset returns N to 1 in the register and in traffic
   * - ``ring_reset``, ``keepdist``
     - a core-only reset keeps N

The model refuses to write a case in which a packet decided while a new N
is on its way would get a record that depends on the arrival time.

``compare_traces.py`` builds the base revision and this one with the trace
wrapper ``tests/cases/trace_tb.sv`` on top of the testbench, runs every run
of the base revision's testbench on both, and compares every output at every
edge of either clock. It uses the build and comparison steps of
``scripts/compare_traces.py``.
Accesses to 0x28 are left out of the base cases, because the base reads the
reserved address as zero and this revision reads N::

    eco/rev1/compare_traces.py
    eco/rev1/compare_traces.py --fault eco/rev1/faults/distance_reset_two.patch

Set ``VERILATOR_LOCK`` to a lock file to run its two Verilator builds under
``flock``.

Each fault in ``faults/`` applies on top of the patched copy
(``apply.sh DEST FAULT``) and is caught as follows:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``distance_off_by_one``
     - ``window`` in ``nd8run``, ``nd8holes`` and ``ndmid``, and
       ``ring_reset`` in ``keepdist``
   * - ``distance_taken_when_idle``
     - ``window`` in ``ndmid`` only
   * - ``ring_reset_keeps_distance``
     - ``ring_reset`` in ``midtraf``
   * - ``distance_range_unchecked``
     - ``ring_reset`` in ``regs``
   * - ``distance_reset_two``
     - ``compare_traces.py``, in 7 of the 12 runs

Note that a ring-only reset also returns N to 1 in the core only through the
first configuration copy after the reset, which carries the enable as well,
so no packet accepted after the reset can see the old N. Packets still in
flight when the reset takes effect may be decided with either value, as the
specification allows, and no test tells the two apart.
