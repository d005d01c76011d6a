# Kagu-RXE

Kagu-RXE is the receive reassembly and writeback engine of one 400G port of
an AI NIC. It keeps a 128-PSN selective-ack window for each of 1,024 flows,
writes every new packet's payload to host memory over AXI4, drops and re-acks
duplicates, NACKs holes, and writes a completion record to a host ring once
a message is whole. It is built in ASAP7 at 1.0625 GHz as a top level,
`kagu_rxe`, that holds four copies of one hardened flow bank, `rxe_bank`,
with 42 SRAM macros.

![The routed flow bank in its 46% outline (run bank-13)](runs/rxe_bank_route.png)

![The routed top with its four banks (run top-14)](runs/kagu_rxe_route.png)

**Status: not signed off.** The flow bank `rxe_bank` signs off: run
`bank-13` gives SIGNOFF PASS with `--record` (28 checks, the die-area goal
included), in the outline that the specification's 46% utilization gives
(145.584 x 218.16 um, 46.31%). Its timing ECO now routes only the nets it
changes over the routed bank, clock tree included, and plans on estimated
wires for those nets (`runs/bank-13-incremental-eco.rst`). Revision 1's
functional ECO on that bank (`runs/eco-03-rev1-bank-13.rst`) adds 82
cells and routes 108 nets to no marker, and that revised bank signs off too. The top
`kagu_rxe` does not sign off. Run `top-14` built it from its floorplan on
the closure RTL of commit `2dbfd50` and the views of the signed-off bank,
with a 20 ps input slew limit in the bank views and a repeater at each bank
pin over it, the grid over the bank pins and leaf trims chosen by measured
delay, then took it through the clock ECO and one round of the timing ECO
(`runs/top-14-bank-pin-repeaters.rst`). The static drop at the bank pins
now passes (0.98% against 4.46% on run `top-13`), and so do LVS, DRC,
routing, parasitics, port skew and the idle ratio (13.7%). The whole
sign-off fails on setup (-232.6 ps at SS, through bank pin repeaters that
every stage stacked in front of the last), on hold at FF (-17.1 ps on 10
end points) and on 167 pins over the slew limit. The flow now upsizes a
repeater in place of stacking another, and puts hold ahead of setup where
hold fails outright; a second ECO round with both changes (setup -102.0
ps at SS and hold -14.1 ps at FF by the ECO's own reading) has not been
signed off.

Figures come from the runs named in the table. The bank's are from run
`bank-13` (flow of commit `c7d13b4` on the RTL of commit `7afab43`, whole
sign-off with `--record`). The top's routed figures are from run `top-14`
(stages up to the clock ECO by the flow of commit `749ce19`, the timing
ECO's two steps and the final step by commit `db697fb` with
`TOP_ECO_ROUNDS=1` on 12 threads; bank views, GDS and report of run
`bank-13`; whole sign-off with `--record` on a checkout of commit
`d049804`, with `power`, `ir` and `levels` run again with `--only` after
the bank's report was copied into the build folder; `make checks` on its
final files). Revision 1's bank figures are from run
`eco-03-rev1-bank-13` (the functional ECO of commit `eb185a9` on run
`bank-13`, its whole sign-off with `--record` on commit `eea068f`). The
bench, mutants and coverage figures are from CI on commit `41bba7a`.
The flow has changed since run `top-14`'s first ECO round (the bank pin
repeaters, the ECO's hold rule and its wire check). Those changes ran in
its second round up to the routed ECO database only, and commit `7a9a3de`
changed a comment of the ECO after it. Commit `9bea186` then merged the
repeater step's driver lookup with top placement's, and a session on run
`top-14`'s ECO database gave the same repeater counts before and after.
CI, from a clean clone with an empty HOME, passed all 9 of its steps on
commit `9bea186`.

**RTL freeze** was declared at commit `7afab43`, and the bank's RTL has
not changed since. The top's RTL has changed three times, each with its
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
(minimum `rst_n` of 33 cycles).

## Targets and results

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Core clock at SS, bank | 941.18 ps, setup and hold met at every corner | setup +1.7 ps at SS, hold +8.0 ps at FF | sign-off, run `bank-13` |
| Core clock at SS, top | 941.18 ps, setup and hold met at every corner | setup -232.6 ps at SS (open, through stacked bank pin repeaters; -113.0 ps on the next path), output setup -36.8 ps (open), hold -17.1 ps at FF on 10 end points (open) | sign-off, run `top-14` |
| Port skew at port registers, bank | 47 ps | passes at SS, TT and FF | sign-off, run `bank-13` |
| Port skew at port registers, top | 47 ps | passes at SS, TT and FF | sign-off, run `top-14` |
| Clock slew at TT, bank | 60 ps | passes | sign-off, run `bank-13` |
| Payload throughput, sustained workload | 400 Gbit/s | 413.5 Gbit/s | bench `workload`, RTL |
| Header to write request | 11 cycles | 11 cycles | bench `wake`, RTL |
| Header to drop | 11 cycles | 7 cycles to the bank's discard decision; the re-ack at 12 | check_targets, probe bench |
| Bank cells (planned 23,000, `TRACKER_ENTRIES` 8) | 46,000 | 33,457 | bank synthesis |
| Top's own cells | 82,000 | 41,707 | top synthesis, commit `2dbfd50` |
| Bank die area | 32,000 um2 | 31,761 um2 | sign-off goal, run `bank-13` |
| Revision 1 bank, cells added plus moved | 200 | 82 (SIGNOFF PASS, setup +1.8 ps at SS, hold +8.1 ps at FF) | sign-off goal, run `eco-03-rev1-bank-13` |
| Bank utilization, aspect | 46% within 0.5 points, near 1.5 | 46.31%, 1.499 | final database of run `bank-13` |
| SLVT share | 35% | 14.3% bank (run `bank-13`), 6.4% top (run `top-14`) | check_targets on final databases |
| Top channels | 12 um | 10.4 um | check_targets on run `top-14`'s final database |
| Static IR drop, bank | 1.5% | passes | sign-off `ir`, run `bank-13` |
| Static IR drop, top | 1.5% | 0.94% VDD, 0.98% VSS at `u_bank0`'s supply pins | sign-off `ir` with `--only`, run `top-14` |
| DRC, LVS, bank | clean | clean | sign-off, run `bank-13` |
| Routing rules, bank | clean | clean | sign-off, run `bank-13` |
| DRC, LVS, routing rules, top | clean | clean | sign-off, run `top-14` |
| Mutants (all, control logic) | 26 of 30, 14 of 20 | 27/30, 17/20 top; 26/30, 17/20 bank | sign-off mutants in CI, commit `41bba7a` |
| Coverage (lines, branches) | 90% | 100%, 99.8% | sign-off coverage, top |
| Idle power over workload power | 15% | 13.7% (idle 12.604 mW, workload 92.209 mW at TT) | check_idle_power, runs `top-14` and `bank-13` |
| Skew across the hierarchy | 100 ps | 154.6 ps at SS and 102.8 ps at FF on the final files of runs `top-14` and `bank-13` (open) | check_hierarchy_timing |
| Flat timing across the hierarchy | met in both modes at SS and FF | setup -279.5 ps at SS and hold -14.9 ps at FF, functional (open); shift setup passes | check_hierarchy_timing, runs `top-14` and `bank-13` |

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
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top's flow by stage, which stops on bank views without their input slew limit (`make views-bank` writes them again); `TOP_DROUTE_ITERATIONS` bounds the detailed route (run `top-11` used 5 and ended with 5 markers); `final-top` fills the rows (`fill-top`, `6_1_fill`), aligns the regions' clock arrivals (`clock-eco-top`, `flow/top_clock_eco.tcl`, `6_1_clock`), runs the timing ECO and routes again in two rounds (`eco-top`, `flow/top_eco.tcl`, `6_2_eco`, then `eco2-top`, `6_3_eco` on the first round's routed wires; `TOP_ECO_ROUNDS=1` finishes on the first), then writes `6_final`; `make eco-plan-top` stops the ECO after its global route |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | every level from its netlist to GDS, each level's whole sign-off, then the own checks (hours, outside CI) |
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
flow bank signed off (run `bank-13`, SIGNOFF PASS with `--record`) in its
46% outline, the hand-off views (`make handoff`)
with the integration guide, both ECO revisions as specification, model, RTL
and bench patches whose benches pass on the present base, revision 1's
bank (its functional ECO on run `bank-13`, SIGNOFF PASS), the top's DRC,
LVS, routing, parasitics, port skew, static drop and idle ratio (run
`top-14`; run `top-13` also met hold in every mode and corner), and the
project's own checks, each of which reads only
final files and was seen to fail on a bad input.

Open:

- The bank's own clock skew is 110 ps at SS (424 to 534 ps in run
  `bank-11`) against its 40 ps share. Balancing the groups behind the leaf
  clock gates brought it to 53 ps on the placement, but put the port
  registers 20 to 60 ps after the register that the port budgets count
  from at FF; it stays in the flow, off by default (`CLOCK_GROUP_BALANCE`).
  In run `bank-13` the input registers stand 75 to 90 ps ahead of that
  register at SS, so their hold cells at FF leave them under 2 ps of setup.
- The top does not sign off (run `top-14`,
  `runs/top-14-bank-pin-repeaters.rst`). Setup misses by -232.6 ps at SS
  from `scan_in[7]` into `u_bank0`, through four bank pin repeaters that
  placement, the tree, the global route and the ECO each put in front of
  the last with a buffer between, because one `BUFx6f` gives 18.3 ps into
  the pin's 7.8 fF against the step's 18 ps target. 111 bank pins stand
  behind four such repeaters. The next misses are at -113.0 ps into
  `u_cpl_queue.store_record[53]`, then the AXI output registers fed by the
  decoded `axi_wready` and the port paths, which pay about a tenth of the
  clock latency to the 5% derates. Hold misses by -17.1 ps at FF on 10 end
  points from `rx_tuser` that the ECO's hold step left for want of setup
  room, and 167 pins stay over the slew limit, mostly queue flip-flops
  behind the ECO's delay cells. signoff/pending lists each open row with
  its figure.
- The repeater step now upsizes the repeater nearest a bank pin (up to
  `BUFx24`) and takes out the other buffers stacked in front of it
  (commits `4e0c0c9` and `20572c9`). On run `top-14`'s ECO database after
  `repair_design` it took out 725 buffers and left `u_bank0/scan_in[7]` at
  15.5 ps, in a session of its own. The ECO
  now gives a delay cell to an end point whose hold fails outright even
  without setup room, down to the worst setup slack (commit `d049804`).
  A second round of the timing ECO on run `top-14`'s routed database with
  both changes (commit `606568e`) upsized 117 repeaters, took out 729
  stacked buffers and routed 1,674 nets to no marker over the kept wires.
  By the ECO's own reading it moved setup at SS from -113.0 to -102.0 ps,
  but hold at FF, closed in its plan, reads -14.1 ps on the routed wires.
  It has no final database and no sign-off.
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
  (`runs/eco-03-rev1-bank-13.rst`). Revision 1's top has been placed
  only (158 cells added plus moved on run `top-12`). Revision 2's top is a
  45-cell edit list on the routed base, proved equal to the revised
  synthesis with z3 and replayed against the revised bench
  (`runs/eco-04-rev2-top-edit-list.rst`, commit `7f298b9`); placed on run
  `top-13` it adds
  71 cells and moves none, and it was not routed. No revision's own checks
  were run, so no revision is signed off
  at every level, and `make signoff` has not been run from a clean
  checkout.
