# Kagu-RXE

Kagu-RXE is the receive reassembly and writeback engine of one 400G port of
an AI NIC. It keeps a 128-PSN selective-ack window for each of 1,024 flows,
writes every new packet's payload to host memory over AXI4, drops and re-acks
duplicates, NACKs holes, and writes a completion record to a host ring once
a message is whole. It is built in ASAP7 at 1.0625 GHz as a top level,
`kagu_rxe`, that holds four copies of one hardened flow bank, `rxe_bank`,
with 42 SRAM macros.

![The top level placed around the four banks' abstracts](runs/kagu_rxe_place.png)

**Status: not signed off.** The RTL, testbench, models, constraints and the
flow are in place. The bank has been routed to GDS with its views on the
grown outline (run `bank-08-grown-outline`), and the top has been placed on
the bank's floorplan abstract. No whole `signoff run` has been made at
either level, and the top has not been routed. Figures come from the runs
named in the table: the bank's flow figures from the scripts of commit
`b3b5234`, the bench, mutants, coverage and synthesis from the RTL of
commit `7afab43`.

**RTL freeze** is declared at commit `7afab43`, the last commit that changed
`rtl/`. Coverage runs in CI from this point. Later RTL changes need a reason
from a report, a review or a failing test.

## Targets and results

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Core clock at SS, bank | 941.18 ps, WNS within 47 ps at placement | setup 0 ps after extraction, hold -124 ps (open, not diagnosed) | runs/bank-08-grown-outline.rst |
| Core clock at SS, top | 941.18 ps, WNS within 47 ps at placement | 0 ps at placement with repair, on the bank's floorplan abstract; -532 ps after a trial tree | runs/top-04-wake-and-density.rst |
| Payload throughput, sustained workload | 400 Gbit/s | 413.5 Gbit/s | bench `workload`, RTL |
| Header to write request | 11 cycles | 11 cycles | bench `wake`, RTL |
| Bank cells (planned 23,000, `TRACKER_ENTRIES` 8) | 46,000 | 33,457 | bank synthesis |
| Top's own cells (planned 14,000) | 28,000 | 41,010 (open) | top synthesis |
| SLVT share | 35% | 15.8% bank, 8.5% top (synthesis) | synthesis |
| Bank utilization, aspect | 46%, near 1.5 | 45% after routing; 1.496 | runs/bank-08-grown-outline.rst |
| Top channels | 12 um | 10.4 um | top floorplan |
| Mutants (all, control logic) | 26 of 30, 14 of 20 | 26/30, 16/20 top; 26/30, 17/20 bank | sign-off mutants |
| Coverage (lines, branches) | 90% | 100%, 99.8% | sign-off coverage, top |
| Static IR drop per rail and level | 1.5% | not run | |
| Idle power over workload power | 15% | not run on a final netlist | |
| Skew across the hierarchy | 100 ps | not run; the top's trial tree spread 600 ps | runs/top-02-clock-gates.rst |

## Using it

The tools are the machine's own: Yosys, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout and the installed sign-off command `signoff`, which the
project needs and does not ship. The ASAP7 platform is read in place from
`$FLOW_HOME/platforms/asap7`. The Murphi models need Debian's `rumur`.

| Command | What it does |
| --- | --- |
| `make test` | the test command, which CI runs: lock, design, bench, mutants and coverage at both levels, the bank through global placement with its early sign-off, placement and floorplan checks, and the top's early sign-off on its netlist |
| `make model` | the two Murphi models (outside CI, about 5 minutes) |
| `make synth-bank`, `make synth-top` | each level's netlist |
| `make place-bank`, `make cts-bank`, `make route-bank`, `make final-bank`, `make views-bank` | the bank's flow by stage |
| `make place-top`, `make cts-top`, `make route-top`, `make final-top` | the top's flow by stage |
| `make checks` | the project's own checks of the targets that sign-off does not measure |
| `make signoff` | every level from its netlist to GDS, each level's whole sign-off, then the own checks (hours, outside CI) |
| `make handoff` | copies each level's GDS, netlist, SPEF, constraints and the bank's LEF and Liberty to `build/handoff` |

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
- [runs/README.rst](runs/README.rst): the run table and records

## Closed and open

Closed: the specification and review table (with the grown bank outline reviewed), the Python reference model and
both Murphi models, the full RTL, the self-checking testbench (15 runs at
the top, bench, mutants and coverage passing), constraints by level and mode,
synthesis, and the bank placed on its floorplan within the timing gate.

Open:

- The bank's final extraction reads hold at -124 ps, not yet diagnosed,
  and its whole sign-off has not been run.
- The top has been placed (WNS 0 ps with setup repair) but not routed, so
  there is no top GDS and no top sign-off. Its trial tree misses setup by
  532 ps and spreads the registers over 289 ps, because the root gates'
  enables are ORs of busy terms from across the die. Registering each
  enable from next-state terms is the RTL change that this calls for.
- The top's own logic is 41,010 cells against 28,000 in its limits
  (within the 42,000 that the size check allows).
- Header to write request is 11 cycles, one more than the plan's table,
  because the bank registers its request after the lookup's descriptor.
  The limit is met with no spare cycle.
- IR drop, the idle-power ratio, skew across the hierarchy, flat timing
  and the scan shift simulation on final netlists have not been run
  (signoff/pending).
- The two functional ECO revisions have not been started.
