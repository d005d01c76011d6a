ECO run 1: revision 1 on the bank of run bank-12
=================================================

``make eco-rev1-bank`` patched a copy of the sources with
``eco/rev1/apply.sh``, synthesized the patched bank with the base's script
(33,629 cells, 7,790 flip-flops) and ran ``flow/eco_functional.tcl`` on the
final database of run ``bank-12``. ``flow/eco_cones.py`` found the changed
registers by simulation and checked the patched routed netlist against the
patched synthesis before it wrote the patch (0 end points differ). The
macros, the clock tree and every placed cell stayed where they were. The
base itself does not pass sign-off (run ``bank-12``), so this run tests the
stage and measures the revision's timing, and it is not a signed-off
revision.

.. code-block:: text

   Cells added                        53
   Cells removed                       7
   Cells resized                       0
   Cells moved                         0
   Flip-flops chained                  4
   Nets rerouted                      90
   Router markers                      2
   Cells added plus moved             53

   Corner       Setup before    Setup after    Hold before     Hold after
   ss               -47.0 ps      -150.7 ps         9.9 ps       -73.3 ps
   ff                87.9 ps        88.0 ps        -3.7 ps       -50.5 ps

The four new flip-flops (``cfg_q[3:0]``, the bank's copy of N) joined
existing leaf nets of the gated tree and the scan chains ahead of existing
flip-flops. The detailed route of the 90 nets took 24 minutes on 4 threads
(21.2 GB peak) and left the base's two M4 shorts at the east register
file's pin face, which the stage refuses (``the detailed route left 2
markers``), so make stopped after the databases were written.

DECIDE did not keep the slack that the plan set aside for the comparison.
``issue_nack`` went from 408.2 to 106.2 ps. The retry and retry-next
registers, which take the new comparison's result, had 150.1 to 332.3 ps
before and -150.7 to +53.4 ps after, and the context files' write data
behind them fell to as low as -145.7 ps. The patch's cells are placed with every
other cell locked, beside the registers they feed, and the stage repairs no
timing yet: setup repair on the new cones, hold cells on the ``cfg_q``
inputs (FF hold -50.5 ps) and a route that clears the base's markers are
needed before the revision can be signed off. The top's ECO and revision 2
were not run.
