# Kagu-RXE

Kagu-RXE is the receive reassembly and writeback engine of one 400G port of
an AI NIC. It keeps a 128-PSN selective-ack window for each of 1,024 flows,
writes every new packet's payload to host memory over AXI4, drops and re-acks
duplicates, NACKs holes, and writes a completion record to a host ring once
a message is whole. It is built in ASAP7 at 1.0625 GHz as a top level,
`kagu_rxe`, that holds four copies of one hardened flow bank, `rxe_bank`,
with 42 SRAM macros.

![The routed flow bank in its 46% outline (run bank-15)](runs/rxe_bank_route.png)

![The top of the present RTL after its clock tree, with its four banks as white blocks and the standard cells in blue (run top-23)](runs/kagu_rxe_top23_cts.png)

## Status

**Not signed off.** The flow bank is signed off on the present RTL; the top
is not, and no layout of the present top has reached its detailed route.

The present RTL mends five bugs of the RTL that was last laid out to the
end (commit `2dbfd50`, run `top-14`). Each mend has a bench test that fails
on the RTL before it and passes after it:

| Bug | Mend | Test |
| --- | --- | --- |
| A `FLOW_INIT` command overtook a packet of its flow waiting in the receive buffer, which was then acked as a duplicate and lost | commit `7b2dc76` | bench `tracker`, its phase of commit `a528cc5` |
| A `CQ_BASE` write was lost when two came 2 to 7 ring cycles apart, or one reached the core just after `rst_n` fell | commit `ca2ea48` | bench `reset_min`, its `bsize`, `bedge`, `iedge` and `ipair` phases |
| Moving a full completion ring wrote one more record into the old ring | commit `10cadb0` | bench `backlog`, its phase of commit `a528cc5` |
| Bursts of different banks were granted one every 7 cycles (0.153 headers a cycle of 64-byte packets) | commit `a6243fe` | bench `wake`, phase `rate` |
| One bank's payload moved at 0.800 beats a cycle | commit `a6243fe` | bench `wake`, phase `rate` |

On the present RTL (commit `60d5194`) the bench gives one header a cycle for
64-byte packets of one flow and of four flows in four banks, one W beat a
cycle of 4 KB packets, 544.0 Gbit/s at every packet size from 128 B to 4 KB,
11 cycles from header to write request, and 523.7 Gbit/s on the sustained
workload.

- **Bank:** run `bank-15` (`runs/bank-15-return-bus.rst`) is SIGNOFF PASS with
  `--record`: 28 checks, setup +1.4 ps at SS and hold +3.0 ps at FF. The
  bank's RTL has not changed since that run; it was built again from commit
  `9754d71` with the same synthesis, ECO, timing, picture
  and sign-off figures (`runs/top-22-port-pairs.rst`).
- **Top:** run `top-23` (`runs/top-23-pointer-reset.rst`) builds the top
  of commit `60d5194` on the bank's views, on 12 threads. It was placed (-13.7 ps at SS),
  clocked (-81.1 ps, TNS -5.9 ns, hold -146.1 ps at the flow number's bits
  into the skid header) and globally routed with no overflow (-51.4 ps,
  TNS -5.6 ns, 458 end points under zero; hold -156.9 ps). Its detailed
  route was not started; the run record gives the reason and the paths.
- **Last top that finished:** run `top-14`, on the RTL of commit `2dbfd50`,
  which has all five bugs above. Its sign-off was SIGNOFF OPEN: setup
  -91.8 ps at SS on 1,151 end points, output setup -36.4 ps and 8 pins over
  their slew limits, with hold, DRC, LVS, routing, parasitics, crossings,
  port skew and the static drop passing (`runs/top-14-bank-pin-repeaters.rst`).
  Its figures describe that RTL only; none of them is given below as one of
  the present RTL. `signoff/pending` still holds that run's rows, since no
  layout of the present top has reached sign-off.
- **Revisions:** revision 1's bank is SIGNOFF PASS on run `bank-15` (run
  `eco-07-rev1-bank-15`), and again with the same figures when it was built
  again at commit `96850dd` (`runs/top-22-port-pairs.rst`). Revision 2's edit list is written from the
  present top's synthesis (45 cells, 36 pins): `make eco-rev2-check` proves
  903 flip-flops with z3, each of its three faults fails it, and
  `make eco-rev2-replay` passes `backlog` and `order`. Neither revision's
  top is built, since both are ECOs on the base top's final database, and
  `make signoff` has not been run.

## Targets and results

Figures name the run and commit that made them. "Not measured" means that
no layout of the present RTL has reached the stage that gives the figure.
Run `bank-15`'s figures are those of its rebuild at commit `9754d71`,
which equal the original run's; run `bank-13` is of the bank RTL of commit
`7afab43`; run `eco-07-rev1-bank-15` was signed off at commit `d5e6083` and
built again at commit `96850dd` with the same figures; run `top-14` is of
the RTL of commit `2dbfd50`. CI, from a clean clone with an empty HOME,
passed all 9 of its steps on commits `412264a` and `96850dd`, whose RTL is
the present one; the commits after them change documents, run records and
`scripts/compare_traces.py` only.

| Target | Limit | Measured on the present RTL | Where |
| --- | --- | --- | --- |
| Core clock, bank | 941.18 ps, setup and hold met at every corner | setup +1.4 ps at SS, hold +3.0 ps at FF | sign-off of run `bank-15`, built again at commit `9754d71` |
| Core clock, top | 941.18 ps, setup and hold met at every corner | not signed off; the flow reads -51.4 ps at SS (TNS -5.6 ns) at the global route | run `top-23` |
| Slew, top | 320 ps, and the bank views' 20 ps at bank inputs | not measured | |
| Port skew at port registers | 47 ps | bank: 32.3 ps at SS, 25.2 at TT, 24.2 at FF; top: not measured | sign-off, run `bank-15` |
| Clock slew at TT, bank | 60 ps | 42.8 ps | sign-off, run `bank-15` |
| Payload throughput, sustained workload | 400 Gbit/s | 523.7 Gbit/s | bench `workload`, commit `60d5194`. Flows 0 to 7, two in each bank, send messages of three or four 4,096-byte packets at one beat a cycle; in 24 of the 71 messages the last packet has 4,000 bytes, and in 22 every packet starts 2 KB off a 4 KB boundary. The AXI slave takes AW in 95% and W in 97% of cycles at random and returns each B 2 to 24 cycles after the last W beat, and the ack channel is ready in 90% of cycles. |
| Receive rate, 64-byte packets of one flow | 1 header a cycle | 1.000 | bench `wake`, phase `rate`, commit `60d5194`: one beat a cycle on `rx_`, AXI slave always ready with B one cycle after the last W beat, `ack_ready` high |
| Receive rate, 64-byte packets of four flows in four banks | 1 header a cycle | 1.000 | as above, flows in round robin |
| W rate, 4 KB packets of one flow at 4 KB-aligned addresses | 1 beat a cycle | 1.000 | as above |
| Payload rate over four banks, 128 B to 4 KB packets | 400 Gbit/s at each size | 544.0 Gbit/s at each | as above |
| Header to write request | 11 cycles | 11 cycles | bench `wake`, commit `60d5194` |
| Header to drop | 11 cycles | not measured on the present RTL; 7 cycles to the bank's discard decision, the re-ack at 12, on the RTL of run `top-14` | probe bench, run by `check_targets` in `make checks` |
| Bank cells (planned 23,000, `TRACKER_ENTRIES` 8) | 46,000 | 34,564 | bank synthesis, run `bank-15` |
| Top's own cells | 82,000 | 53,248 | top synthesis, commit `60d5194` |
| Bank die area | 32,000 um2 | 31,761 um2 | sign-off goal, run `bank-15` |
| Revision 1 bank, cells added plus moved | 200 | 79 (SIGNOFF PASS, setup +1.6 ps at SS, hold +3.0 ps at FF) | sign-off goal, run `eco-07-rev1-bank-15` |
| Revision 2 top, cells added plus moved | 200 | not measured: the edit list adds 45 cells and rewires 36 pins, proved against the revised synthesis (903 flip-flops), and is not yet placed on a routed base | `make eco-rev2-check`, commit `60d5194` |
| Bank utilization, aspect | 46% within 0.5 points, near 1.5 | 46.31%, 1.499 | final database of run `bank-13` (the own check was not run on run `bank-15`) |
| SLVT share | 35% | not measured on the present RTL | check_targets on final databases |
| Top channels | 12 um | not measured on the present layout; 10.4 um on run `top-14`'s final database | check_targets on final databases |
| Static IR drop, bank | 1.5% | 0.30% | sign-off `ir`, run `bank-15` |
| Static IR drop, top | 1.5% | not measured | |
| DRC, LVS, routing rules | clean | bank: clean; top: not measured | sign-off, run `bank-15` |
| Mutants (all, control logic) | 26 of 30, 14 of 20 | top: 26 of 30, 17 of 20; bank: 28 of 30, 17 of 20 | sign-off mutants: top on commit `60d5194`, bank in CI on commit `9754d71` |
| Coverage (lines, branches) | 90% | top: 100% lines, 99.8% branches; bank: 100%, 100% | sign-off coverage: top on commit `60d5194`, bank in CI on commit `9754d71` |
| Idle power over workload power | 15% | not measured | check_idle_power on final files |
| Skew across the hierarchy | 100 ps | not measured | check_hierarchy_timing on final files |
| Flat timing across the hierarchy | met in both modes at SS and FF | not measured | check_hierarchy_timing on final files |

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
| `make place-bank`, `make cts-bank`, `make groute-bank`, `make route-bank`, `make final-bank`, `make views-bank` | the bank's flow by stage; `final-bank` fills the rows (`6_1_fill`), runs the timing ECO and routes again (`flow/eco.tcl`, `6_2_eco`), then swaps flavors in place (`flow/eco_swap.tcl`, `6_final`); `views-bank` writes the views with one corner loaded in each OpenROAD run |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top's flow by stage on the bank's views; `final-top` fills the rows (`6_1_fill`), aligns the regions' clock arrivals (`6_1_clock`), runs the timing ECO in up to three rounds (`6_2_eco`, `6_3_eco`, `6_4_eco`, each on the round before's routed wires; `TOP_ECO_ROUNDS` picks the last) and writes `6_final`; `make eco-plan-top` stops the first round after its global route |
| `make checks` | the project's own checks of the targets that sign-off does not measure, on the base's final files or on the folders that `CHECKS_BANK_FINAL` and `CHECKS_TOP_FINAL` name |
| `python3 scripts/compare_traces.py --base COMMIT` | compares every output at every clock edge of every bench run with the RTL of another commit; `--idle-data` lets a port's data differ while its valid is low, `--start-ps` starts the comparison later, and `--fault` names a patch that it must catch |
| `make eco-rev2-edits`, `make eco-rev2-check`, `make eco-rev2-replay` | revision 2's edit list from the base's synthesis, its proof against the revised synthesis, and the revised bench replayed on the patched netlist; `python3 eco/rev2/faults/make_faults.py` writes the list's three faults again |
| `make signoff` | every level of the base from its netlist to GDS, its whole sign-off and the own checks, then the same for revision 1's bank and top and revision 2's top, each an ECO on the base's final databases (hours, outside CI); a verdict other than SIGNOFF PASS, or a failing check, fails the run |
| `make handoff` | each level's GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and the SDC of each mode in `build/handoff` |

Every stage saves its database in `build/LEVEL/` and restarts from the one
before. Build outputs go to `build/`, which is best made a link to a cache
folder, so that each clone starts empty.

Scripts that served earlier layouts stay in the tree and outside CI:
`make check-ready-select` and `make check-ready-traces` compare the ready
select units with commit `3c43e5f` and run at commit `7f6b79a`; the units
they compare have since been replaced (the return-bus repair, then the
port register pairs of commit `9754d71`), so they do not apply to the
present RTL, and the faults in `tests/cases/faults` are written for them.

## Documents

- [doc/interface.rst](doc/interface.rst): ports, header, records, registers and resets
- [doc/plan.rst](doc/plan.rst): the design plan, with clocking and the main sizes
- [doc/partition.rst](doc/partition.rst): the flow bank's boundary
- [doc/floorplan_bank.rst](doc/floorplan_bank.rst), [doc/floorplan_top.rst](doc/floorplan_top.rst): the floorplans
- [doc/design_review.rst](doc/design_review.rst): review findings and their cover
- [doc/model.rst](doc/model.rst): the Murphi models
- [doc/integration.rst](doc/integration.rst): the chip integrator's guide to the top as one block; its layout figures are of run `top-14`, whose RTL has the bugs above
- [eco/rev1/README.rst](eco/rev1/README.rst) and [eco/rev2/README.rst](eco/rev2/README.rst): revision 1 (NACK distance) and revision 2 (completion priority), as patches on the base
- [runs/README.rst](runs/README.rst): the run table and a record of every run, with the story of each layout

## Closed and open

Closed:

- the specification and review table, the Python reference model and both
  Murphi models;
- the RTL of both levels with the five mends above, the self-checking
  testbench (bench, mutants and coverage passing at both levels, a probe
  bench for header to drop, the reset tests at the minimum length);
- constraints by level and mode, synthesis, and the flow of both levels to
  GDS, with the hand-off views and the integration guide;
- the flow bank on the present RTL, SIGNOFF PASS with `--record` (run `bank-15`, built again with the same figures);
- both ECO revisions as specification, model, RTL and bench patches that
  apply to the present base with no offset and no fuzz, and whose benches
  pass their 12 runs; revision 1's bank, SIGNOFF PASS (run `eco-07-rev1-bank-15`), and
  revision 2's edit list with its proof, faults and replay;
- the project's own checks, each seen to fail on a bad input; they read
  the final files of both levels, and the four-state reset check the RTL
  too.

Open:

- **The top of the present RTL is not laid out to the end.** Run `top-23`
  reached the global route with no overflow, at -51.4 ps of setup
  and -156.9 ps of hold in the flow's own reading (`runs/top-23-pointer-reset.rst`). Its detailed route, the clock and timing ECO rounds, the final
  step, the whole sign-off with `--record`, the own checks (`make checks`)
  and pending rows for this RTL remain. `signoff/pending` still describes
  run `top-14`, whose RTL has the five bugs above.
- **Both revisions' tops** must then be built as ECOs on the base top's
  final database (`make eco-rev1-top`, `make eco-rev2-top`) and signed off,
  and `make signoff` run. Revision 1's bank and revision 2's edit list are
  ready for that; the edit list must be written again if the top's
  synthesis changes (`make eco-rev2-edits`, then
  `eco/rev2/faults/make_faults.py`).
- **The AXI ready inputs' budget against the reference register.** The
  ready inputs' delays count from the late clock arrival of the register
  that the port budgets refer to, while the capturing register takes its
  early arrival, with no common path credited. The port pairs took the
  ready's buffer tree to about 640 loads off those paths, but after run
  `top-23`'s tree `axi_wready` still missed by -70.1 ps into the W pair's
  pointer copies: 132 ps of the budget go to the two clock arrivals and the
  path takes 307 ps through ten cells (-35.2 ps at the global route).
  Forming the copies' two next values ahead of the ready, so that it meets
  them at a last select, is not done.
- **Other misses of run `top-23`.** Each bank's `in_valid` register
  crosses the die to its pin (-81.1 ps into `u_bank2` after the tree), and
  the flow number's bits `rx_tuser[2..11]` miss hold into the skid header
  by up to -156.9 ps, because their other loads, the bank hash, stop the
  tree's hold repair at the driver. The timing ECO places its delay cells
  at the end points' data pins; it has not run on this RTL.
- **Revision 2's replay reads unknown data bits.** On the present
  synthesis `backlog` has 8,309 of 45,496 output samples and `order` 2,694
  of 15,712 with an unknown data bit. The replay counts them apart from
  differences, so it does not check those bits. On commit `047ff5f`'s
  synthesis every completion record beat was unknown, because synthesis
  built the completion queue's prefetch read pointer's synchronous reset
  as its output AND its inverse, which a four-state simulation that starts
  unknown never resolves. Whether the present counts come from the same
  pointer was not traced. Sign-off's `gatesim` runs the bench on the
  netlists from random two-state starts.
- **An idle port shows its first slot's data after a reset**, where one
  output register held the last value taken. AXI and the ack channel leave
  data free while valid is low, and `scripts/compare_traces.py
  --idle-data` shows that nothing else differs in the 12 bench runs.
- **Weaknesses found while the bugs were mended, not mended here.** The
  status copy can be taken torn by the ring in the first cycles of a core
  reset, before `core_in_reset` reaches the ring, so a read just then can
  see `FLOW_INIT`'s `busy` clear too early. A `FLOW_INIT` command also
  waits behind up to two packets of other banks in the skid buffer. A beat
  read one cycle early waits in the staging RAM's output, which the
  project's model of the macro holds until that half is read again; the kit
  gives the macro no behavioural model to confirm it. The rate windows
  cover flows in round robin only, not random bank order. A `CQ_BASE`
  write taken up to about 6 ns before `rst_n` falls starts the writer after
  the reset, as the interface specification now states.
- **The bank's own clock skew** is 110 ps at SS (run `bank-11`) against
  its 40 ps share of the hierarchy's 100 ps; the own check
  `check_hierarchy_timing` read 150.4 ps at SS over all core flip-flops on
  run `top-14`'s files. Balancing the groups behind the leaf clock gates
  (`CLOCK_GROUP_BALANCE`, off by default) put the port registers 20 to
  60 ps after the budgets' reference register at FF.
- **Own checks not run on the present RTL.** `make checks` reads final
  files of both levels, so only its RTL part of `check_reset_x.py` was run
  (it passes, and fails on commit `9754d71`). `make check-ready-select` and
  `make check-ready-traces` run at commit `7f6b79a` only.

