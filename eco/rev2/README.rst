Completion priority revision
============================

In this revision the write arbiter grants the completion queue ahead of
every bank while the queue holds more than 192 records and requests a
write, which it does only while its head record is eligible. A priority
grant leaves the round robin where it was. The arbiter reads the count and
the request through one register, ``cq_priority_q``, so the rule acts one
cycle after the queue passes 192. Only ``kagu_rxe`` changes, and the bank
stays the base's.

The base revision's sources stay as they are. This folder holds the
revision's changes as patches, which you apply to a copy, and the gate
patch that the top's ECO puts on the base's routed database.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``interface.patch``
     - the arbitration rule and its ordering consequences
       (``doc/interface.rst``)
   * - ``model.patch``
     - the reference model's arbiter and the cases that check it
       (``model/``)
   * - ``rtl.patch``
     - the flag register and the masked requests
       (``rtl/rxe_wb_arbiter.sv``, ``rtl/kagu_rxe.sv``)
   * - ``bench.patch``
     - the write-order check of the top's testbench and the arbiter's own
       testbench (``tb/``)
   * - ``apply.sh``
     - copies the sources into a folder and applies the patches
   * - ``priority_bench.sh``
     - runs the arbiter's own testbench on that copy
   * - ``priority_patch.txt``
     - the gate patch, an edit list for ``flow/eco_functional.tcl``
   * - ``priority_patch.py``
     - writes the edit list from a netlist of the base top
   * - ``faults/``
     - deliberate faults in the edit list that the checks must catch, and
       ``make_faults.py``, which writes them

Gate patch
----------

The base's synthesis folds each bank's request (its queue head valid, and
bit 71 clear) into the round robin's pick, and it builds neither the
requests nor the pick index as nets. The patched synthesis folds the flag
into the same logic, so about 800 registers behind the grant change, and a
copy of their cones from the patched netlist takes over 500 cells.

The edit list works at the round robin's state instead. In the RTL
``last_index`` feeds the pick and nothing else, and the completion queue is
source 4. While the flag is set, every gate that reads ``last_index`` sees
3, so the queue, which requests whenever the flag is set, is the pick's
first candidate. That gives the revised pick without touching a request.
The override gates stand at the start of the arbiter's longest paths, so
they are SLVT, and where an inverter reads bit 2 the override moves behind
it, so that the flag passes one gate on its way into the pick.

Two more changes make the result equal to the revised RTL for every state
of the registers:

- ``last_index`` keeps its value on a grant while the flag is set and the
  reset is released. Under the flag the clock gate of ``last_index`` opens
  only for the queue's grant, for which the base loads 4, so one gate per
  bit returns the held value.
- ``owed_limit``, which the grant alone reads, is seen as set while the flag
  stands without a registered request. The two registers never differ
  that way in operation, but the revised RTL then grants nothing, where the
  overridden pick would still find a bank.

The flag register takes the same data and reset term as ``cq_pending``
(the registered request) and the comparison of ``write_index -
head_index`` with 192, built from the indices' own registers.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - flag register (``SDFHx1``), on a free-running leaf of the arbiter
     - 1
   * - count above 192 (borrow chain, upper count bits, low bits set)
     - 28
   * - flag and request term, inverted flag
     - 2
   * - ``last_index`` override for the pick
     - 4
   * - grant held without a request (``owed_limit``)
     - 2
   * - ``last_index`` held on a priority grant
     - 8
   * - total
     - 45

The edit list rewires 36 pins on the present base's synthesis: 26 readers
of ``last_index``, the five
readers of the inverter behind bit 2, the two readers of ``owed_limit``
and the data pins of the three ``last_index`` registers. No base cell is
removed or moved. The flag register joins the clock leaf and scan chain of
the arbiter's free-running flip-flop nearest to its loads.

``priority_patch.py`` finds its points in any netlist of the base top, the
synthesized one and every routed one, because the routed tops keep the
gate and flip-flop names of their synthesis. It takes the registers by
name and checks what it takes: the three ``last_index`` registers must share
one clock enable and be read by logic alone, the data of ``cq_pending``
must be zero while ``east_rst_n`` holds the reset, and the true value of
each ``write_index`` bit and of ``east_rst_n`` is taken from an inverter of
the register whose simulated value is the register's own. A net of equal
simulated value alone is not enough, because the first such copy of
``east_rst_n`` was a gate that differs from it on one rare input, which
only the z3 proof found. Readers behind repeaters are followed to the
logic, and scan inputs are left alone. The committed list was written
from the synthesized netlist of the repaired base. The top's ECO finds the
points again on the routed netlist and stops if they differ.

Checks
------

``flow/eco_check.py`` applies an edit list to a netlist of the base and
compares the result with the revision's synthesized netlist, register by
register. The two netlists' unnamed registers are paired by their data and
enable after the patch. Every register's next state, every macro input and
every output is simulated on 4,096 weighted random patterns, and z3 proves
the next state of every register that the new register or the new cells
reach (903 on the present base's synthesis). Run it on the synthesized base::

    make eco-rev2-check

The top's ECO runs the same check on the routed base before it touches the
database, after it finds the points again on the routed netlist and
compares them with ``priority_patch.txt``. Once the ECO has written its
database, check the database's own netlist, with whatever the stage added
around the edit list (shielding buffers, delay cells, scan joins)::

    make eco-rev2-check-database
    make eco-rev2-check-database ECO_REV2_DATABASE=build/rev2/kagu_rxe/6_final.odb

``flow/eco_replay.py`` runs the revised testbench on the revised RTL, which
records every input and output of the top, and replays the inputs with
Icarus on the patched synthesized top with the base bank's final netlist.
Every output is compared at every falling clock edge, once the banks have
cleared their files. An unknown data bit of the netlist (a register that no
transfer has loaded yet) is counted apart, and an unknown control bit is a
difference. It replays ``backlog``, which holds the priority cases at 192,
193 and 200 records and with no room in the host ring, and ``order``::

    make eco-rev2-replay ECO_REPLAY_LOCK=/path/to/verilator.lock
    make eco-rev2-replay ECO_REV2_REPLAY_NETLIST=build/kagu_rxe/6_final.v

Note that ``wake`` cannot be replayed on the synthesized netlist. From
9.39 us on, ``rx_tready`` is unknown in 830 of 13,105 samples, with and
without the edit list alike (the two replays write the same outputs), so
the cause lies in the base netlist's four-state simulation and not in the
patch.

Each fault in ``faults/`` applies to a copy of the edit list
(``make build/rev2/faults/NAME.txt``), which either check takes in place
of the committed one (``ECO_REV2_CHECK_EDITS`` or
``ECO_REV2_REPLAY_EDITS``). ``faults/make_faults.py`` writes the three
patches as edits of the committed list by gate name, so that they follow
the list whenever ``make eco-rev2-edits`` writes it anew; with ``--check``
it writes nothing and fails where a committed patch differs from the one it
would write.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``compare_at_191``, the flag set from 192 records
     - ``eco_check.py`` in the z3 proof (``cq_priority_q``; on the repaired
       base's synthesis no random pattern showed it), and the replay of
       ``backlog`` in its case of 192 records
   * - ``grant_without_request``, no ``owed_limit`` term
     - ``eco_check.py`` in simulation (153 end points on the present
       base's synthesis)
   * - ``flag_at_682_empty``, the flag also set with both indices at 682
     - ``eco_check.py`` in the z3 proof only, since no random pattern
       gives both indices that value
