Bank run 12: the 46% outline and the three misses of run 11
==========================================================

The bank was built again on the RTL of commit ``7afab43`` in the outline
that the specification's 46% utilization gives with run ``bank-11``'s
14,517 um2 of cells, taps and macros: 145.584 x 218.16 um, 31,760 um2 of
die, within the cap of 32,000 um2. Three fixes went in for the misses of
run ``bank-11``, each at its cause:

- The ``rst_n`` input buffer and the reset capture register are fixed on the
  rows above the pin before global placement (``flow/place.tcl``).
- A fanout limit of 24 in the flow constraints makes placement repair split
  the write-back queue's entry select, which one ``BUFx24`` drove into 74
  AND3 gates. After detailed placement no signal net has more than 24
  loads.
- The ECO's hold step aims at 12 ps inside the bank and 16 ps from ports,
  and it undoes a driver swap that would leave less than 8 ps of SS setup.
  The flavor swaps after the second route aim at 8 ps of hold.

Two attempts at balancing the tree were stopped. The tree builder takes each
leaf clock gate's clock pin as a sink and builds the gate's subtree after it,
so the registers of run ``bank-11`` arrive from 424 to 534 ps at SS, against
the 40 ps that the bank's share of the hierarchy's skew allows. A chain of
buffers ahead of each early group brought the placed bank to 473 to 526 ps
(p1 to p99: 475 to 514 ps), but the port registers' group then stood 20 to
60 ps after the register that the port budgets count from at FF, and the
port step needed 892 delay cells on 532 input endpoints, 342 of them without
SS setup room.

.. code-block:: text

   Port paths before the delay cells, corner ff: 718 endpoints within 60 ps of hold,
     worst hold -23.6 ps, 538 under the 14 ps margin, worst setup of those 137.9 ps
   Port hold cells inserted: 892 on 532 endpoints, 372 delay cells made SLVT,
     342 endpoints without setup room

The balancing stays in ``flow/cts.tcl`` behind ``CLOCK_GROUP_BALANCE=1`` and
is off in this run. The hierarchy's skew target needs the port budgets and
the balanced tree worked out together, and that is open. The same
investigation found that the port steps read the constraints before any
parasitics, so the register that the budgets count from was chosen on
zero-wire arrivals. The port steps and the global route now estimate the
placement's wires first, as sign-off reads its parasitics before the
constraints.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - Die (um)
     - 147.312 x 220.32
     - 145.584 x 218.16
   * - Port endpoints under the 14 ps FF margin after the tree, before cells
     - 17
     - 40 (31 delay cells)
   * - Repaired global route, SS setup / hold (ps)
     - -14.9 / +7.8
     - -14.5 / -2.1
   * - Detailed route, SS setup / hold (ps)
     - -9.2 / +8.1
     - -9.5 / +1.6
   * - ECO planned, SS setup / FF hold (ps)
     - +1.8 / +8.0
     - +0.4 / +3.1 (385 delay cells)
   * - ECO's second route, SS setup / FF hold (ps)
     - -18.6 / -5.2
     - -62.6 / -4.0
   * - Final, SS setup / FF hold (ps)
     - -5.5 / -0.7
     - -47.2 / -4.0
   * - Router markers after the ECO's route
     - 0
     - 2 (M4 shorts at a register file's pin)
   * - Final utilization
     - 45.3%
     - 46.3%

The outline, the reset register and the fanout limit did what they were
for: the final bank stands at 46.3%, the reset input's path is no longer
among the worst, and no net carries more than 24 loads. The ECO did not.
Its second route moves every wire, the clock tree's included, and the
setup of the port paths fell by 63 ps between the plan and the route. The
worst path (``in_data[92]`` to ``data_q[92]``, -48.0 ps at SS) carries three
``HB1xp67`` hold cells, 163 ps at SS, which the plan read with the clock of
``data_q[92]`` later than the route left it: that register is clocked 71 ps
before the register the port budgets count from at SS, and
``header_q[118]`` 61 ps after it at FF, where it misses hold by 4.0 ps.
The two markers are M4 shorts at the west pin face of the east register
file column (x = 33.0 um), where runs ``bank-11`` and ``bank-12`` both left
markers after the first route, and only run ``bank-11``'s second route
cleared them.

The next bank run keeps the routed clock tree through the ECO, so that the
plan and the route see the same clocks, and mends hold with the fewest new
nets.
