ECO run 3: revision 1 on the signed-off bank of run bank-13
===========================================================

``make eco-rev1-bank`` ran ``flow/eco_functional.tcl`` with the repair of
run ``eco-02`` on the final database of run ``bank-13``, the first bank
that signs off, on 4 threads. The patched synthesis and the cones are those
of run ``eco-02`` (``eco/rev1/bank.patch`` unchanged), and the stage routed
the changed nets over the bank's wires, clock tree included.

.. code-block:: text

   Change                          Count
   Cells added                        82
   Cells removed                       8
   Cells resized                      28
   Cells moved                         0
   Cells swept                         8
   Flip-flops chained                  4
   Nets rerouted                     108
   Router markers                      0
   Cells added plus moved             82

   Corner       Setup before    Setup after    Hold before     Hold after
   ss                 1.7 ps         1.8 ps        22.6 ps        22.6 ps
   ff                95.9 ps        96.0 ps         8.0 ps         8.1 ps

The 82 added cells are the patch's 62 (4 of them the ``cfg_q`` flip-flops
of N), 12 buffers that keep the patch's load off base nets with little
slack, the 4 ``cfg_q`` registers' output buffers and 4 ``HB4`` delay cells
on the ``cfg_q`` inputs, which had -30 ps of hold before them. The 28 resized cells are SLVT swaps on the patch's paths. The
worst corner's setup and hold did not move, because the bank's worst paths
are the base's own.

DECIDE's comparison with N kept its slack. The end points that take it
lost at most 100 ps and kept at least 8.5 ps:

.. list-table::
   :header-rows: 1

   * - End point (setup at the worse corner)
     - Base (ps)
     - Revision 1 (ps)
   * - ``issue_nack``
     - 472.1
     - 391.3
   * - ``issue_retry[7]``
     - 145.9
     - 140.0
   * - ``issue_retry_next[7]``
     - 168.5
     - 122.8
   * - context file 0 ``wdata_in[51]``
     - 42.3
     - 8.5
   * - context file 1 ``wdata_in[50]``
     - 59.8
     - 51.1

The detailed route of the 108 nets took 13 minutes (21.6 GB peak) and left
no marker. The four ``cfg_q`` flip-flops joined the scan chain ahead of
``wb_beat_last``. The scan shift simulation through the longer chain was
not run on this revision.

Sign-off
--------

FILL
