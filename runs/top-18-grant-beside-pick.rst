Top run 18: placement trial with the grant formed beside the pick
=================================================================

Run ``top-17`` placed the return-bus RTL at -100.0 ps, with its worst paths
in the arbiter. Commit ``df054c2`` forms each source's grant condition and
each bank's late mark beside the round robin, and counts completions from
the registered grant; a Yosys proof shows the arbiter equivalent to its
form before. This trial synthesized and placed the top of commit
``df054c2``'s RTL in the same way as run ``top-17`` (6 threads, flow of
commit ``c7ec7cf``, run ``bank-14``'s views and GDS), and stopped after the
placement step.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``top-17``
     - Run ``top-18``
   * - Cells after synthesis
     - 55,966
     - 56,201
   * - Worst setup at the end of placement repair, SS (ps)
     - -91.6 (1,597 end points)
     - -42.9 (818 end points)
   * - Worst setup at placement, SS (ps)
     - -100.0 (TNS -46.0 ns)
     - -47.6 (TNS -6.7 ns)

None of the three paths of run ``top-17`` is among the worst any more. The
worst now runs inside the completion queue, from ``read_pending`` to
``several`` (-47.6 ps, 122 ps of it one repeater on a long wire), and then
the W output registers (``axi_wdata``, -46.2 ps and below), whose select
now follows a 16-entry W buffer. The tree, routes and ECO of this RTL have
not been run, and no figure of the README's table comes from this trial.
