Idle power 1: the idle ratio on the final netlists
==================================================

The idle ratio is the standard-cell power in an idle window over the
standard-cell power in a window of the sustained workload, with the macros
left out. It was first to be measured with Verilator on the final netlists,
which stopped with an internal error (V3Localize) on both levels.
``scripts/check_idle_power.py`` now records the stimulus at the top's ports
on the RTL and replays it with Icarus Verilog on the whole final top, the
netlist of run ``top-06`` with four instances of the netlist of run
``bank-11``. Every output of the netlists is compared with the RTL's at each
falling clock edge, and a known bit that differs fails the check.

Icarus reads the kit's cell models in place. They cover only the RVT flavor,
so the simulation copy names each L and SL cell by its RVT twin, while the
power session reads the real flavors. The scan flip-flop ``SDFHx1`` has a
model of its own, because the kit's UDP races a clock tree of zero delay.
OpenSTA reads each window's VCD (every cell pin, scope
``power_replay_tb/dut``), both levels' SPEF, the bank's once per instance,
and the functional constraints with propagated clocks, at TT.

.. list-table::
   :header-rows: 1

   * - Window
     - Time (ps)
     - Traffic
     - Pins annotated
   * - Workload, from 1,000 cycles into the bench's measured window
     - 1,749,000 to 4,575,000 (3,000 cycles)
     - 2,299 write beats, 416.5 Gbit/s
     - 826,380 of 826,380
   * - Idle, 385 cycles after ``rst_n`` rises, after the file clearing
     - 403,000 to 3,229,000 (3,000 cycles)
     - none
     - 826,380 of 826,380

.. list-table::
   :header-rows: 1

   * - Part
     - Workload (mW)
     - Idle (mW)
     - Ratio
   * - The top's own cells (68,039)
     - 51.966
     - 10.230
     - 19.7%
   * - Four banks
     - 27.627
     - 1.160
     - 4.2%
   * - All standard cells
     - 79.594
     - 11.390
     - 14.3%, within the 15% limit

No output sample differed from the RTL (0 of 5,998 in the workload window, 0
of 4,232 idle). The replay took 10 minutes on two cores. Windows of 5,000
cycles gave 14.3% as well, and windows of 500 cycles 13.8%.

The check failed as it should on three bad inputs: a limit of 14% (``FAIL
idle ratio ... 14.3%``), a copy of the top netlist with the drivers of
``axi_awlen[0]`` and ``axi_awlen[1]`` swapped (167 of 2,909 output samples
differ), and a missing final netlist.

The margin is thin, and the top is the cause. At idle the top's clock-tree
buffers draw 8.5 mW of its 10.2 mW, and 1,863 of its 13,826 flip-flops have
ungated clocks. The load-enable muxes that replace the write side's clock
gates add ungated flip-flops, so the figure must be measured again on the
next routed top. The run is on the RTL of commit ``d0e9a26``, from which run
``top-06`` was built. The simulation has zero delay, so glitches are not
counted, and registers without a reset stay unknown through the idle window.
