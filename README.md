# Kagu-RXE

Kagu-RXE is the receive reassembly and writeback engine of one 400G port of
an AI NIC. It keeps a 128-PSN selective-ack window for each of 1,024 flows,
writes every new packet's payload to host memory over AXI4, drops and re-acks
duplicates, NACKs holes, and writes a completion record to a host ring once
a message is whole. It is built in ASAP7 at 1.0625 GHz as a top level,
`kagu_rxe`, that holds four copies of one hardened flow bank, `rxe_bank`,
with 42 SRAM macros.

![The routed flow bank in its 46% outline (run bank-15)](runs/rxe_bank_route.png)

![The routed top with its four banks (run top-14, third ECO round)](runs/kagu_rxe_route.png)

**Status: not signed off.** The RTL of both levels was repaired for the
receive rate, the completion ring move and the order of `FLOW_INIT`
(commits `a6243fe` to `7b2dc76`), and the top's for `CQ_BASE` writes that
were lost when two came close together or one came just after `rst_n` fell
(commit `ca2ea48`). Of the layouts only the bank's is
signed off yet (and revision 1's bank). At one beat a cycle on `rx_`, with an always-ready AXI slave, the
engine now takes one header a cycle of 64-byte packets of one flow and of
four flows in four banks, one W beat a cycle of 4 KB packets, and 544.0
Gbit/s of payload at every packet size from 128 B to 4 KB over four banks
(bench `wake` on the RTL of commits `c7ec7cf` and `df054c2`), where the RTL of the last layouts
gave 0.800, 0.148 and 0.800 a cycle and 136.0 to 414.3 Gbit/s. A beat that
the top knows to be staged returns exactly five cycles after its pulse, so
the arbiter can change source every cycle, and the W buffer holds 16 beats
(`doc/partition.rst`, Return bus). Moving a full completion ring writes no
record into the old ring, a `FLOW_INIT` command waits behind every
packet whose header beat was accepted before it, and every write of
`CQ_BASE` that gets an OK response takes effect.

The flow bank was built again on the present RTL in its 46% outline (run
`bank-15`, `runs/bank-15-return-bus.rst`) and gives SIGNOFF PASS with
`--record`: 28 checks, setup +1.4 ps at SS and hold +3.0 ps at FF. The top
of the present RTL (commit `047ff5f`) is built on run `bank-15`'s views as
run `top-21` (`runs/top-21-enable-split.rst`) as far as the global route:
-33.0 ps at SS at placement (one end point), -116.6 ps after the tree with
hold at -115.3 ps on two `rx_tuser[11]` end points, and -129.1 ps (TNS
-96.2 ns) at the global route with no overflow, where the flow skips its
timing repair because the miss is beyond 5% of the period. Its detailed
route was not started, because it would not have finished within the
session.
Runs `top-19` and `top-20` came before it on earlier RTL
(`runs/top-19-repaired-rtl.rst`, `runs/top-20-skid-pointer-copies.rst`):
run `top-19` reached -101.7 ps at placement, -212.6 ps after the tree,
-228.7 ps at the global route and -87.0 ps in its first ECO round's placed
plan, and its worst paths led to the three top RTL changes since (the skid
pointer copies, the ack merge's own enable and the beat count as whole and
partial beats). No top of the present RTL has a final database, so the
top is not signed off. The top's figures in the table are therefore still those
of run `top-14`, on the RTL of commit `2dbfd50`, which does not sign off:
setup misses by -91.8 ps at SS on 1,151 end points, output setup by
-36.4 ps at `axi_awaddr[13]`, and 8 pins stay over their slew limits,
while hold, LVS, DRC, routing, parasitics, crossings, port skew and the
static drop pass (`runs/top-14-bank-pin-repeaters.rst`); `signoff/pending`
still describes that run. Placement trials `top-17` and `top-18` came
before run `top-19` (`runs/top-17-return-bus-trial.rst`,
`runs/top-18-grant-beside-pick.rst`).

Revision 1's bank was built again on run `bank-15` (run
`eco-07-rev1-bank-15`, `runs/eco-07-rev1-bank-15.rst`) with the functional
ECO of commit `8870a35`, which chooses the shields to take out after the
patch's own cells are tuned: 79 cells added, setup +1.6 ps at SS, hold
+3.0 ps at FF, and every sign-off check passed but `frozen`, whose
exception list named run `bank-13`'s swept gates. With run `bank-15`'s,
its whole sign-off again with `--record` gives SIGNOFF PASS: 29 checks,
setup +1.6 ps at SS and hold +3.0 ps at FF (commit `d5e6083`). Revision 2's edit list was written again from
the synthesis of the present RTL (45 cells, 34 pins; commit `047ff5f`): it
passes `make eco-rev2-check` with 909 flip-flops proved by z3, its three
faults each fail that check, and `make eco-rev2-replay` passes `backlog`
and `order` on that synthesis with run `bank-15`'s netlist. Both
revisions' patches apply to the present base with no offset and no fuzz,
and each revision's bench passes its 12 runs. Neither revision's top has
been laid out on the repaired base, since that needs the base top's final
database.

Figures come from the runs named in the table. The bank's are from run
`bank-15` (synthesis and the stages to the tree by the flow of commit
`10cadb0`, the routes and ECO by commit `1e4e1b0`, the flavor stage and
views by commit `fb4cf30`, on the RTL of commit `a6243fe`; whole sign-off
with `--record` at commit `fb4cf30`), except the utilization, the SLVT
share and the hierarchy checks, which are of run `bank-13` on the RTL
before the repairs, since the own checks need the top's final files too.
The top's routed figures are from run `top-14`
(stages up to the clock ECO by the flow of commit `749ce19`, the timing
ECO's first round by commit `db697fb`, its second by commit `606568e`, its
third by commit `309340e` and the final step by commit `3acc0ea` with
`TOP_ECO_ROUNDS=3`, each on 12 threads; bank views, GDS and report of run
`bank-13`; whole sign-off with `--record` on a checkout of commit
`1649984`; `make checks` on its
final files). Revision 1's bank figures are from run
`eco-07-rev1-bank-15` (the functional ECO of commit `8870a35` on run
`bank-15`, views a corner a session, its whole sign-off with `--record` on
commit `d5e6083`). The
bench figures are from the bench of commit `c7ec7cf`, and mutants and
coverage from CI on commit `3fbebb8`, where CI, from a clean clone with an
empty HOME, passed all 9 of its steps. CI passed all 9 again in the same
way on commits `8870a35`, `f376a77` and `b3d8896`; the RTL of the last two
is the present one (commit `047ff5f`), and the bench's figures are
unchanged on it. The commits after `b3d8896` change only the README, run
records and one comment in `rtl/rxe_rx_steer.sv`.

**RTL freeze** was declared at commit `7afab43`, and the bank's RTL did
not change again until the repairs described at the end of this section. The top's RTL has changed four times, each with its
reason from a report. Commit `d0e9a26` removes the top's root clock gates,
because the payload root gate's enable missed setup by 531.9 ps after the
tree of run `top-04` (`4_cts_setup.rpt`). Commit `499b47c` loads the busy
flags from the present state, because `axi_wready`, `axi_bvalid` and the
write buffer's read pointer reached them 60 to 100 ps past the period in
the placement of run `top-06` (`3_place_setup.rpt`). Commit `2dbfd50`
takes every ready input off the clock gate enables (the W, AW and ack
registers hold through a data mux), because run `top-07`'s tree missed by
456.4 ps at the gating checks of the gates that `axi_wready` enabled
(`4_cts_setup.rpt`), gives the synchronized core reset one registered copy
per region, because its worst placed path ran through eight repeaters to
`init_taken` (`3_place_setup.rpt`), and links the scan chains through the
banks, because sign-off's equiv and rtl found the banks' `scan_in` pins tied
in the RTL and chain-driven in the layout. The first two kept every output
cycle-identical in every bench run. Of the third, the gate and scan changes
keep every output cycle-identical in all twelve runs, and the reset copies
move the reset's effect by one edge, which the specification now states
(minimum `rst_n` of 33 cycles). Commits `cf8b76b`, `c7e3303` and `fa0e06e`
move each ready input to one take-or-hold select in front of each W, ack and
AW output flip-flop, because 901 of run `top-14`'s 1,155 setup misses at SS
lay behind the three ready inputs, whose nets passed about five gates per
bit (sign-off's timing check, third ECO round). `make check-ready-select`
proves each of the three units equal to its form at commit `3c43e5f`, with
every flip-flop matched by name, and `make check-ready-traces` found every
output identical in every cycle of all twelve bench runs (202,724 core clock
edges); each fails on the faults in `tests/cases/faults`. Bench, mutants
(27 of 30, 17 of 20) and coverage were unchanged by those commits. Both
checks compare with the ready-select RTL and run at commit `7f6b79a`; the
return-bus repair changed the arbiter and the write data path, so they no
longer apply to the present RTL and stay outside CI.

The repairs of commits `a6243fe` to `7b2dc76` change the bank for the first
time since the freeze, and the top, each with its cause in the commit
message and the bench test that fails before it. In the bank, dropped
packets no longer take a segment, so no read waits for a skip, and a
staged beat leaves exactly four cycles after its send. In the top, the
arbiter marks each beat on time or late and grants a source while no other
bank owes a late beat, the W buffer holds 16 beats, the completion queue
drops its request in a cycle that stops the writer, and the steering keeps
a `FLOW_INIT` command behind the headers waiting when it arrives. RTL
assertions check that the return bus carries one source a cycle and that
every on-time beat arrives in its cycle, in every bench run; a scratch RTL
without the unstaged term of the late mark fails them in the order run, and
one without the parity wait in the window run's parity phase.

Commit `ca2ea48` mends the loss of `CQ_BASE` writes. The ring node sends
each write to the core as an event bit in the next configuration copy,
and every copy is taken exactly once, also across a core reset, so two
close writes leave the writer on the second ring and a write made while
`rst_n` is low starts it after the reset. The `reset_min` run checks both
cases, and `FLOW_INIT` in the same two cases, and fails on the RTL before
that commit. Commit `9382c09` gives the steering's skid read pointer one
copy for each 32-bit slice of the beat and of the header, because the one
pointer drove 640 select pins through about 430 ps of buffers in run
`top-19`. Commit `047ff5f` gives the ack merge an enable of its own, apart
from the arbiter's, and keeps the skid's beat count as whole beats and a
partial bit, because the ack merge's flag missed the gating checks of the
arbiter's gate copies by 212.6 ps and the rounding add behind the `rx_`
inputs missed by 210.6 ps after run `top-19`'s tree. Every output of every
bench run is identical to commit `a90685e`'s (`scripts/compare_traces.py`,
12 runs). Bench, mutants and coverage of the top passed on a working tree
with the first two changes, and in CI on commit `f376a77` with all three.

## Targets and results

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Core clock at SS, bank | 941.18 ps, setup and hold met at every corner | setup +1.4 ps at SS, hold +3.0 ps at FF | sign-off, run `bank-15` |
| Core clock at SS, top | 941.18 ps, setup and hold met at every corner | setup -91.8 ps at SS on 1,151 end points (open, 833 of them the AXI W and ack output registers from `axi_wready` and `ack_ready`), output setup -36.4 ps (open); hold met at every corner | sign-off, run `top-14` (third ECO round) |
| Slew, top | 320 ps, and the bank views' 20 ps at bank inputs | 8 pins over at SS (open): five nets up to 347.7 ps, three `u_bank1/in_data` pins up to 45.4 ps | sign-off, run `top-14` (third ECO round) |
| Port skew at port registers, bank | 47 ps | 32.3 ps at SS, 25.2 at TT, 24.2 at FF | sign-off, run `bank-15` |
| Port skew at port registers, top | 47 ps | passes at SS, TT and FF | sign-off, run `top-14` (third ECO round) |
| Clock slew at TT, bank | 60 ps | 42.8 ps | sign-off, run `bank-15` |
| Payload throughput, sustained workload | 400 Gbit/s | 523.7 Gbit/s | bench `workload`, RTL of commit `c7ec7cf`. Flows 0 to 7, two in each bank, send messages of three or four 4,096-byte packets at one beat a cycle. In 24 of the 71 messages the last packet has 4,000 bytes, and in 22 every packet starts 2 KB off a 4 KB boundary, so it is split in two bursts. The AXI slave takes AW in 95% and W in 97% of cycles at random and returns each B 2 to 24 cycles after the last W beat of its burst, and the ack channel is ready in 90% of cycles. |
| Receive rate, 64-byte packets of one flow | 1 header a cycle | 1.000 | bench `wake`, phase `rate`, RTL of commit `c7ec7cf`: one beat a cycle offered on `rx_`, AXI slave always ready with B one cycle after the last W beat, `ack_ready` high |
| Receive rate, 64-byte packets of four flows in four banks | 1 header a cycle | 1.000 | bench `wake`, phase `rate`, as above, flows in round robin |
| W rate, 4 KB packets of one flow at 4 KB-aligned addresses | 1 beat a cycle | 1.000 | bench `wake`, phase `rate`, as above |
| Payload rate over four banks, 128 B, 256 B, 512 B, 1 KB, 2 KB and 4 KB packets | 400 Gbit/s at each size | 544.0 Gbit/s at each | bench `wake`, phase `rate`, as above |
| Header to write request | 11 cycles | 11 cycles | bench `wake`, RTL of commit `c7ec7cf` |
| Header to drop | 11 cycles | 7 cycles to the bank's discard decision; the re-ack at 12 | check_targets, probe bench |
| Bank cells (planned 23,000, `TRACKER_ENTRIES` 8) | 46,000 | 34,564 | bank synthesis, run `bank-15` |
| Top's own cells | 82,000 | 56,201 | top synthesis of runs `top-18` and `top-19` (RTL of commit `df054c2`) |
| Bank die area | 32,000 um2 | 31,761 um2 | sign-off goal, run `bank-15` |
| Revision 1 bank, cells added plus moved | 200 | 79 (SIGNOFF PASS, setup +1.6 ps at SS, hold +3.0 ps at FF) | sign-off goal, run `eco-07-rev1-bank-15` |
| Bank utilization, aspect | 46% within 0.5 points, near 1.5 | 46.31%, 1.499 | final database of run `bank-13` (before the repairs; not measured on run `bank-15`) |
| SLVT share | 35% | 14.3% bank (run `bank-13`), 6.9% top (run `top-14`, third ECO round) | check_targets on final databases |
| Top channels | 12 um | 10.4 um | check_targets on run `top-14`'s final database (third ECO round) |
| Static IR drop, bank | 1.5% | 0.30% | sign-off `ir`, run `bank-15` |
| Static IR drop, top | 1.5% | 0.98% (6.83 mV) at worst | sign-off `ir`, run `top-14` (third ECO round) |
| DRC, LVS, bank | clean | clean | sign-off, run `bank-15` |
| Routing rules, bank | clean | clean | sign-off, run `bank-15` |
| DRC, LVS, routing rules, top | clean | clean | sign-off, run `top-14` (third ECO round) |
| Mutants (all, control logic) | 26 of 30, 14 of 20 | 27/30, 17/20 top; 28/30, 17/20 bank; the top's survivor 99, in the new late mark, is caught by the order run's phases of commit `896cc3d` | sign-off mutants in CI, commit `3fbebb8` |
| Coverage (lines, branches) | 90% | 100%, 99.8% top; 100%, 100% bank | sign-off coverage in CI, commit `3fbebb8` |
| Idle power over workload power | 15% | 13.7% (idle 12.641 mW, workload 92.189 mW at TT) | check_idle_power, runs `top-14` (third ECO round) and `bank-13` |
| Skew across the hierarchy | 100 ps | 150.4 ps at SS and 100.8 ps at FF on the final files of runs `top-14` (third ECO round) and `bank-13` (open) | check_hierarchy_timing |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -112.5 ps at SS, functional (open); hold met in both modes, shift setup met | check_hierarchy_timing, runs `top-14` (third ECO round) and `bank-13` |

## Using it

The tools are the machine's own: Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the installed sign-off command `signoff`, which the
project needs and does not ship. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's `rumur`,
and the ECO revisions' equivalence proofs need Debian's `z3`.

| Command | What it does |
| --- | --- |
| `make test` | the test command, which CI runs: lock, design, bench, mutants and coverage at both levels, the bank through global placement with its early sign-off, placement and floorplan checks, and the top's early sign-off on its netlist |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth-bank`, `make synth-top` | each level's netlist |
| `make place-bank`, `make cts-bank`, `make groute-bank`, `make route-bank`, `make final-bank`, `make views-bank` | the bank's flow by stage, the global route (`5_1_global_route`) and the detailed route as stages of their own; `final-bank` fills the rows (`6_1_fill`), runs the timing ECO and routes again (`flow/eco.tcl`, `6_2_eco`), then swaps flavors in place (`flow/eco_swap.tcl`, `6_final`) |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top's flow by stage, which stops on bank views without their input slew limit (`make views-bank` writes them again); `TOP_DROUTE_ITERATIONS` bounds the detailed route (run `top-11` used 5 and ended with 5 markers); `final-top` fills the rows (`fill-top`, `6_1_fill`), aligns the regions' clock arrivals (`clock-eco-top`, `flow/top_clock_eco.tcl`, `6_1_clock`), runs the timing ECO and routes again in up to three rounds (`eco-top`, `flow/top_eco.tcl`, `6_2_eco`, then `eco2-top`, `6_3_eco`, and `eco3-top`, `6_4_eco`, each on the round before's routed wires; `TOP_ECO_ROUNDS` of 1, 2 or 3 (the default, as in run `top-14`) picks the last), then writes `6_final`; `make eco-plan-top` stops the ECO after its global route |
| `make checks` | the project's own checks of the targets that sign-off does not measure, and `check-scan-false`, the proof of the functional mode's cut on the core scan inputs, on the base's final files or on the folders that `CHECKS_BANK_FINAL` and `CHECKS_TOP_FINAL` name (a revision's), with results in `CHECKS_RESULTS` |
| `make check-ready-select`, `make check-ready-traces` | the proof of the ready select change against commit `3c43e5f` (`READY_BASE`), and the comparison of every output in every cycle of every bench run with that commit; `FAULT` names a patch that each must catch (outside CI; they run at commit `7f6b79a`, since the return-bus repair changed the units they compare) |
| `make signoff` | every level of the base from its netlist to GDS, its whole sign-off and the own checks, then the same for revision 1's bank and top and revision 2's top, each an ECO on the base's final databases (hours, outside CI). A verdict other than SIGNOFF PASS, or a failing check, fails the run |
| `make handoff` | writes each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode to `build/handoff`, for the base and each revision's build folder (`HANDOFF_VARIANTS`) |

Every stage saves its database in `build/LEVEL/` and restarts from the one
before. Build outputs go to `build/`, which is best made a link to a cache
folder, so that each clone starts empty.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, header, records, registers and resets
- [doc/plan.rst](doc/plan.rst): the design plan, with clocking and the main sizes
- [doc/partition.rst](doc/partition.rst): the flow bank's boundary
- [doc/floorplan_bank.rst](doc/floorplan_bank.rst), [doc/floorplan_top.rst](doc/floorplan_top.rst): the floorplans
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/model.rst](doc/model.rst): the Murphi models
- [doc/integration.rst](doc/integration.rst): the chip integrator's guide to the top as one block
- [eco/rev1/README.rst](eco/rev1/README.rst): revision 1 (NACK distance), and eco/rev2 for revision 2 (completion priority), as patches on the base
- [runs/README.rst](runs/README.rst): the run table and records

## Closed and open

Closed: the specification and review table (rows 22 to 26 added for the
corrected plan), the Python reference model and both Murphi models, the full
RTL, the self-checking testbench (bench, mutants and coverage passing at
both levels, a probe bench that holds header to drop to 11 cycles, and the
reset tests at the new minimum length), constraints by level and mode,
synthesis, both levels routed to GDS with a whole sign-off report, the
flow bank signed off in its 46% outline on the RTL before the repairs (run
`bank-13`) and on the repaired RTL (run `bank-15`), each SIGNOFF PASS with
`--record`, the hand-off views (`make handoff`)
with the integration guide, both ECO revisions as specification, model, RTL
and bench patches whose benches pass on the present base, revision 1's
bank (its functional ECO on runs `bank-13` and `bank-15`, each SIGNOFF PASS), the top's DRC,
LVS, routing, parasitics, crossings, port skew, static drop, hold at every
corner, flat hold and idle ratio (run `top-14`'s third ECO round), and the
project's own checks, each of which reads only
final files and was seen to fail on a bad input. On the present RTL: the
repairs of the receive rate, the completion ring move and the `FLOW_INIT`
order, each with a bench test that fails on commit `7f6b79a`, the repair
of lost `CQ_BASE` writes, whose `reset_min` phases fail on the RTL before
commit `ca2ea48`, the rate
checks with rows of their own in the table, the documents' bounds of the
crossings and the ring_clk range, `make signoff` over both revisions, and
pending rows keyed by the items that miss.

Open:

- The repaired top is not signed off (the bank is, run `bank-15`). Run
  `top-21` on the present RTL reached the global route at -129.1 ps at SS
  with no overflow. Its worst paths there are the gating checks of clock
  gates enabled from the arbiter's grant logic (-129.1 ps), the steering's
  beat credit update, which now carries the rounding add (-122.6 ps), and
  the return bus register behind the banks' beat data (-110.5 ps); after
  the tree the AXI ready inputs also missed, since their input delays count
  from a reference register clocked late in another region, as in run
  `top-14`'s open setup row. Hold misses at `rx_tuser[11]` into the skid
  header (-131.2 ps), whose other load is the bank hash. The detailed route, the timing
  ECO rounds, the final step, the sign-off, the own checks and pending rows
  for this RTL remain, and issues 26 and 33 stay open until then. Both
  revisions' tops must then be built on its final database. Revision 1's
  bank (run `eco-07-rev1-bank-15`, SIGNOFF PASS) and revision 2's edit list
  are ready for that. `make signoff`, which covers the revisions, has not
  been run.
- Revision 2's replay on the synthesis of commit `047ff5f` reads every
  completion record beat as unknown in its four-state netlist simulation
  (359 of 359 in `order`; none on commit `a90685e`'s synthesis), and it
  counts unknown data bits apart from differences, so it no longer checks
  the records' contents. The bench passes on that synthesized netlist from
  three random starts and from all ones (sign-off's `gatesim`, 12 of its 13
  items; the 13th needs the final netlist). The unknown value is the
  completion queue's prefetch read pointer, which never leaves its unknown
  start. Synthesis built its synchronous reset so that in reset the next
  state is the pointer's output AND its inverse (cells `_88185_` to
  `_88187_`), which is 0 in two-valued logic but stays unknown in a
  four-state simulation that starts unknown. The replay therefore needs
  known start values, or a reset form that a four-state simulation
  resolves, before it can check record contents on this synthesis.
- Weaknesses found while the repairs were made, not mended here. The status copy can be taken torn by the ring in the
  first cycles of a core reset, before `core_in_reset` reaches the ring, so
  a read just then can see `FLOW_INIT`'s `busy` clear too early. A
  `FLOW_INIT` command now also waits behind up to two packets of other banks
  in the skid buffer. A beat read one cycle early waits in the staging
  RAM's output, which the project's model of the macro holds until that half
  is read again; the kit gives the macro no behavioural model to confirm it.
  The rate windows cover flows in round robin only, not random bank order.

- The bank's own clock skew is 110 ps at SS (424 to 534 ps in run
  `bank-11`) against its 40 ps share. Balancing the groups behind the leaf
  clock gates brought it to 53 ps on the placement, but put the port
  registers 20 to 60 ps after the register that the port budgets count
  from at FF; it stays in the flow, off by default (`CLOCK_GROUP_BALANCE`).
  In run `bank-13` the input registers stand 75 to 90 ps ahead of that
  register at SS, so their hold cells at FF leave them under 2 ps of setup.
- The top does not sign off (run `top-14`'s third ECO round,
  `runs/top-14-bank-pin-repeaters.rst`): SIGNOFF OPEN, 27 checks passed,
  with only `slack` and `electrical` open, and hold met in both modes at
  every corner. Setup misses by -91.8 ps at SS on 1,151 end points. 833 of
  them are the AXI W and ack output registers behind `axi_wready` and
  `ack_ready`: their data path from the port is about 333 ps, but the
  input delay counts from the late clock arrival of the port budgets'
  reference register and the register captures on its own early one,
  128.8 ps apart with no common path credited, while the same registers
  keep 82 to 229 ps on their output side. Output setup
  misses by -36.4 ps at `axi_awaddr[13]`, and 8 pins stay over their slew
  limit (five nets up to 347.7 ps that the ECO's repairs left, three
  `u_bank1/in_data` pins over the views' 20 ps after the third round's
  changes near them). signoff/pending lists each open row with its figure.
- Run `top-15` (`runs/top-15-ready-select.rst`) builds the top again on
  the ready select RTL with the same floorplan and bank. It reads +4.1 ps
  at placement, -102.0 ps after the tree and -104.4 ps at the global route
  (run `top-14`: -79.0, -152.1 and -171.6 ps), routes to 0 markers in
  88 minutes on 8 threads, and its first timing ECO round plans -49.5 ps at
  SS with hold met (run `top-14`'s first round: -106.5 ps). The worst paths
  are still the W registers behind `axi_wready`, 285 ps from the pin. The
  round's route had not finished when the machine was replaced, and its
  databases went with it, so no figure in the table comes from this run.
  Moving the ready pins to the middle of their channels and the output
  registers to their pins made placement worse and was not kept.
- Run `top-16` (`runs/top-16-clean-rebuild.rst`) builds the top again from
  a clean checkout on the new machine, with the same RTL and flow, and the
  same 8 threads up to the global route. Synthesis repeats (44,176 cells) but placement does not: -6.5 ps
  at placement, -118.8 ps after the tree and -107.8 ps at the global route,
  with no overflow. After the tree the ready registers' clocks already stand
  about 34 ps after the flip-flops' mean at SS, near the 47 ps that the port
  skew check allows, so aiming their leaf cells later gained nothing, and a
  select tree of the project's own for each ready input was no faster than
  placement's after repair. Neither trial was kept. Its detailed route, on
  11 threads, had 28,314 markers after its first iteration (run `top-15`:
  27,708) and was still running when this README was written, so no figure
  in the table comes from this run either.
- The timing ECO ran in three rounds on run `top-14`, each on the routed
  wires of the one before (`TOP_ECO_ROUNDS=3`). The second (commit
  `606568e`) upsized 117 bank pin repeaters in place of stacking more and
  took out 729 stacked buffers, which took the scan input paths from
  -232.6 ps to -100.1 ps at worst. The third (commit `309340e`) split the
  slew nets that the repair holds for a held load (12 nets; sign-off's 55
  slew pins fell to 8), gave paths from input ports a 20 ps hold margin,
  and routed 914 nets to no marker, with hold at FF at its plan's 0.3 ps on
  the routed wires for the first time. Each round's own reading fell under
  the limit because a `repair_design` that stops on a held load leaves the
  slow corner's slew of every pin it found over its limit annotated at the
  limit (wire1928/A read 320.0 ps for 347.7 ps, three bank pins 20.0 ps for
  36 to 45 ps). Commit `899cd93` removes those annotations after each
  repair, splits every net still over the limit by its true reading, and
  gives bank pins their repeaters after the last repair. Its placement step
  on a copy of the third round's input reads no pin over a limit, where the
  third round's placed database had the same 8 as sign-off; it was not
  routed. The placement, tree and route steps also call `repair_design`,
  and whether their stops pin readings was not checked.
- The functional constraints now cut the core scan inputs, which the bank
  views timed at the core clock whatever `scan_en` is. The own check
  `make check-scan-false` is the proof: with `scan_en` and `test_mode` low
  and the logic optimized by Yosys and ABC, no cell of the bank reads its
  `scan_in` port, and at the top only the banks' `scan_in` pins read the
  core scan inputs, with the banks' scan controls tied low. With the
  controls free both parts fail. The sign-off configuration lists the cut
  inputs as a crossing of their own, since the cut makes them
  asynchronous in that mode.
- The timing ECO is two make steps, placement and route, so that a stop on
  a pin without access repeats only the route (commit `db697fb`). Run
  `top-14`'s ECO routed every net again, because `pin_access` run inside
  the incremental global route left no wire in the database. That call is
  gone, and the placement step now fails when the nets without a wire
  exceed those it changed by more than their number (commits `9b24971`,
  `b6f6b33` and `606568e`). The earlier single-session ECO ran no pin
  access analysis, and its first iteration's markers fit a route of the
  changed nets only.
- Branch `h-banktree` trims the bank's clock tree by measured arrival in the
  tree step and again on the extracted wires in the bank's ECO. The ECO's
  plan (commit `4ed0047` on run `bank-13`'s placement) gives 33.6 ps at SS and 22.2 ps at FF over the bank's registers
  (107.5 and 77.4 ps in run `bank-13`), but the bank did not reach its final
  database, the port hold step left 171 end points under its margin, and
  the trims take the utilization over its 46.5% ceiling, so the branch is
  not merged.
- The ECO revisions have patches and passing benches. Revision 1's
  functional ECO now repairs its own timing (`runs/eco-02-rev1-repair.rst`)
  and, on the signed-off bank of run `bank-13`, adds 82 cells and routes
  108 nets to no marker; its bank gives SIGNOFF PASS with `--record`
  (`runs/eco-03-rev1-bank-13.rst`). The z3 proof in its cones step
  (`flow/eco_cones.py`) came after that run, and on the new machine's
  z3 4.13.3 it stopped at its 1,800 s limit with about 180 of 1,353 end
  points at the 20 s query limit. Commit `032718d` merges the nets that z3
  proves equal while the two cones are built and asks one query at a time,
  and the step now proves all 1,353 end points equal in 73 s; a gate
  swapped behind a rare net in a copy of the patched netlist was still
  found (8 end points differ). Revision 2's check runs the same proof: its
  edit list passed there (836 end points proved; the list written again for the repaired base passes with 909), and its fault that only the
  proof catches fails (1 end point differs). Two of its three faults no
  longer applied to the edit list after commit `b308ea7` renamed its nets
  and were written again (commit `ddd1a00`). Revision 1's ECO on run
  `bank-14` passed its cones step (62 cells) and was stopped in its route,
  beside the top's detailed route and CI, when free memory fell under
  3 GB, so it has no result yet. Revision 1's top has been placed
  only. On run `top-14` the ECO script of commit `e898594` adds 173 cells
  and moves none, keeps the base's -92.6 ps at SS and 0.3 ps at FF with no
  base end point more than 2 ps worse, and its netlist was proved against
  the revised synthesis by hand (`runs/eco-06-rev1-top-14.rst`). The
  revised bank of run `eco-03-rev1-bank-13` was made with the script of
  commit `eb185a9`, before the placed patch was timed. Revision 2's top is a
  45-cell edit list on the routed base, proved equal to the revised
  synthesis with z3 and replayed against the revised bench
  (`runs/eco-04-rev2-top-edit-list.rst`, commit `7f298b9`); placed on run
  `top-13` it adds
  71 cells and moves none. On run `top-14` the same list first put its flag
  register at -104.6 ps and 489 base end points lower; commit `7b09e42`
  times the placed patch, takes out shields that slow their driver's
  paths, and moves and sizes the new cells, after which it adds 67 cells,
  keeps the base's -92.6 ps and lowers 7 end points by 2.5 ps
  (`runs/eco-05-rev2-top-14.rst`). Neither placement was routed. No revision's own checks
  were run, so no revision is signed off
  at every level, and `make signoff` has not been run from a clean
  checkout.
