Top run 22: register pairs at the ready ports, placement
========================================================

The top of commit ``9754d71`` was placed on the bank's views and GDS, on 12
threads, with ``make synth-top place-top`` and then ``make cts-top``, on a
new machine. The bank was first built again from the same commit on 8
threads (``make synth-bank final-bank views-bank picture-bank``); its
synthesis (34,564 cells), ECO (431 cells placed, 840 nets routed again),
final timing (+1.6 ps at SS, 3.0 ps at FF) and picture are the same as run
``bank-15``'s, and its whole sign-off with ``--record`` gave SIGNOFF PASS
with the same figures, so its views are run ``bank-15``'s.

Revision 1's bank was built again on it in the same way as run
``eco-07-rev1-bank-15``, with ``make eco-rev1-bank ECO_THREADS=3`` at
commit ``96850dd``, its views written a corner per OpenROAD run (``make
bank-view``), and ``signoff run signoff/rxe_bank.rev1.toml --record -j
12``: 79 cells added, +1.6 ps at SS and 3.1 ps of hold at FF in the ECO's
report, and SIGNOFF PASS with 29 checks and ``runs/signoff.csv``
unchanged.

Against run ``top-21`` (commit ``047ff5f``) the RTL has three changes, each
aimed at one of the worst paths of runs ``top-14`` and ``top-21``:

- the W, AW and ack ports are each driven by a register pair
  (``rxe_port_pair``), so that the ready input reaches only two valid flags
  and the pointer copies (18 for W, 8 for ack, 2 for AW), and no take-or-hold
  select in front of every output flip-flop;
- the AW queue writes its free row in every enabled cycle, so that the
  grant reaches its rows only at D and not at the enables of their clock
  gates (``_89077_`` to ``_89080_`` in run ``top-21``);
- the steering forms each bank's kept and taken beat credits ahead of the
  broadcast decision, and takes the partial beat off as the carry-in of the
  subtraction.

Synthesis gave 53,353 cells (56,436 in run ``top-21``), 18,603 flip-flops
and 110 clock gates. Placement took 33 minutes and ended at -28.4 ps at SS
(TNS -2.2 ns, 10 end points in the report under zero), with a trial global
route overflow of 44 (78 in run ``top-21``) and 69% utilization. The worst
paths are the W port's data outputs: from a pointer copy through its
select (a NOR2x1 of 149.6 ps on a long wire) to ``axi_wdata[383]``, where
the output budget leaves 395 ps. No path from ``axi_wready``, ``ack_ready``
or ``axi_awready`` is among the misses. ``u_bank3/in_valid`` misses its pin
budget by -17.0 ps (``3_place_bank_ports.rpt``).

The run was stopped 17 minutes into its tree step. The project's four-state
reset check (``scripts/check_reset_x.py`` on the RTL) failed on this
commit: ``axi_awvalid``, ``axi_wvalid`` and ``ack_valid`` stayed unknown
after the reset, because the reset set each pair's pointer copies to the
first copy's value, which never leaves an unknown start. The check could
not run at all before, since Icarus refused the return bus assertions of
commit ``a6243fe`` (a loop index in a part select); they are now written
one block a bank. With the pointer copies cleared by the reset, synthesis
formed a clock gate from the ready into the copies, so their next value is
now a kept net that takes the ready at an XOR in front of each D pin. Run
``top-23`` builds that RTL.

Not run: the tree, the routes and every later step, the sign-off and the
own checks on this RTL.
