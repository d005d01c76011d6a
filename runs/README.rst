Run records
===========

Each row is a run that decided something, with its record beside this page.
Timing is at SS with 5% OCV and the clock uncertainty, from the flow's own
reports (setup at SS, hold over SS and FF in one session unless the record
says otherwise). Figures that rest on the macros' typical-only timing views
are estimates. Utilization is cells, taps and macros over the core area.

RTL freeze stands at commit ``7afab43``. Every bank run from ``bank-08`` on
is made on that RTL. Run ``top-06`` is made on commit ``d0e9a26``, whose
RTL change has its reason in the record of ``top-05``, run ``top-07`` on
commit ``499b47c``, whose change has its reason in the record of
``top-07``, runs ``top-08`` to ``top-14`` on commit ``2dbfd50``, and run
``top-15`` on commit ``fa0e06e`` and run ``top-16`` on the same RTL, whose changes have their reasons in the
README. The repairs of the receive rate, the completion ring move and the
``FLOW_INIT`` order (commits ``a6243fe`` to ``7b2dc76``) change both levels'
RTL, with their causes in the commit messages. Run ``bank-15`` is made on
that RTL, and the placement trial ``top-17`` on its top before the steering
change. Run ``top-19`` builds the top of that RTL (commit ``df054c2``'s) on
run ``bank-15``'s views. Run ``top-20`` places the top of commit
``ca2ea48`` (the ``CQ_BASE`` repair and the skid pointer copies), and run
``top-21`` the top of commit ``047ff5f``, whose enable split and beat
count have their reasons in the commit message. Run ``top-22`` places the
top of commit ``9754d71`` (the port register pairs, the address queue's
free-row writes and the beat credits formed ahead of the broadcast), and
run ``top-23`` builds the top of commit ``60d5194``, which clears the pairs'
pointer copies at reset; the bank of both runs is run ``bank-15``, built
again from the same sources with the same results.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Utilization
   * - ``bank-01-outline``
     - ``rxe_bank``
     - floorplan
     - not run
     - not run
     - not run
     - not run
     - not run
     - 53%
   * - ``bank-02-reset-path``
     - ``rxe_bank``
     - detailed placement
     - -97.7
     - -19.4
     - -16.9
     - not run
     - not run
     - 45.7%
   * - ``bank-03-macro-clocks``
     - ``rxe_bank``
     - clock tree, stopped
     - -587
     - not run
     - not run
     - not run
     - not run
     - 49%
   * - ``bank-04-file-streets``
     - ``rxe_bank``
     - global route
     - -60.0
     - -8.6
     - -33.1
     - 2,808
     - not run
     - 49.1%
   * - ``bank-05-clock-tree``
     - ``rxe_bank``
     - clock tree
     - -36.9
     - -1.77
     - -20.9
     - 20
     - not run
     - 49.1%
   * - ``top-01-strips``
     - ``kagu_rxe``
     - placement, trial global route
     - -560
     - -31.3
     - not repaired
     - 0
     - not run
     - 72%
   * - ``top-02-clock-gates``
     - ``kagu_rxe``
     - clock tree, stopped in setup repair
     - -1,632
     - -394
     - not repaired
     - not run
     - not run
     - 72%
   * - ``top-03-port-paths``
     - ``kagu_rxe``
     - placement, trial global route
     - -260 (-103 functional)
     - -15.6
     - not repaired
     - 0
     - not run
     - 73%
   * - ``bank-06-route``
     - ``rxe_bank``
     - GDS and views
     - -18.8
     - -0.13
     - -58.5 (SS), -31.0 (FF)
     - 0
     - 3
     - 48.1%
   * - ``bank-07-ram-gap-tree``
     - ``rxe_bank``
     - clock tree
     - -10.9 (met at SS alone)
     - -0.28
     - -24.9 (FF alone)
     - not run
     - not run
     - 48.1%
   * - ``bank-08-grown-outline``
     - ``rxe_bank``
     - GDS and views
     - 0 (final), -7.1 (detailed route)
     - 0
     - -124 (final extraction, not diagnosed); +5.7 (detailed route)
     - 0
     - 0
     - 45%
   * - ``top-04-wake-and-density``
     - ``kagu_rxe``
     - placement (clock tree trial)
     - 0 (placement), -531.9 (tree)
     - 0 (placement), -396 (tree)
     - -56.2 (placement, not repaired)
     - 0
     - not run
     - 73%
   * - ``bank-09-timing-eco``
     - ``rxe_bank``
     - GDS, views and whole sign-off
     - +1.7 (sign-off, SS)
     - 0
     - -2.8 (sign-off, FF, 10 endpoints)
     - 0
     - 0
     - 45%
   * - ``top-05-final-views``
     - ``kagu_rxe``
     - clock tree, global route stopped
     - -42.5 (placement), -613 (tree)
     - -1.36 (placement), -702 (tree)
     - -361 (tree)
     - not cleared after 26 extra iterations
     - not run
     - 75%
   * - ``top-06-leaf-gates``
     - ``kagu_rxe``
     - GDS and whole sign-off
     - -100.2 (placement), -569.7 (tree), -548 (sign-off, SS)
     - -2.52 (placement), -506 (tree)
     - -162 (sign-off, FF)
     - 0
     - 3,502 router markers
     - 75%
   * - ``bank-10-port-registers``
     - ``rxe_bank``
     - GDS, views and whole sign-off
     - +0.3 (flow, SS)
     - 0
     - -5.4 (sign-off, FF, 8 endpoints)
     - 0
     - 1 (M4 short)
     - 45%

   * - ``top-07-present-state-flags``
     - ``kagu_rxe``
     - placement
     - +4.3
     - 0
     - -87.1 (not repaired)
     - not run
     - not run
     - 73%
   * - ``bank-11-renamed-synthesis``
     - ``rxe_bank``
     - GDS, views and whole sign-off
     - -4.5 (sign-off, SS, 2 endpoints)
     - 0
     - -0.7 (sign-off, FF, 1 endpoint)
     - 0
     - 0
     - 45%
   * - ``bank-12-outline-46``
     - ``rxe_bank``
     - GDS, views and whole sign-off
     - -48.0 (sign-off, SS, 20 endpoints)
     - -0.35
     - -4.0 (sign-off, FF, 2 endpoints)
     - 0
     - 2 (M4 shorts)
     - 46.3%
   * - ``power-01-idle-ratio``
     - both levels
     - idle ratio on runs ``top-06`` and ``bank-11``
     - not run
     - not run
     - not run
     - not run
     - not run
     - not run
   * - ``top-08-closure-rtl``
     - ``kagu_rxe``
     - clock tree
     - -148.4 (placement), -488.7 (tree)
     - -297 (tree)
     - -15.7 (tree)
     - 1,089 (trial)
     - not run
     - 68%
   * - ``eco-01-rev1-bank``
     - ``rxe_bank`` revision 1
     - functional ECO, routed
     - -150.7
     - not read
     - -73.3 (SS), -50.5 (FF)
     - 0
     - 2 (the base's M4 shorts)
     - not read
   * - ``bank-13-incremental-eco``
     - ``rxe_bank``
     - GDS, views and whole sign-off (SIGNOFF PASS)
     - +1.7 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - 46.3%
   * - ``bank-14-clean-rebuild``
     - ``rxe_bank``
     - run ``bank-13`` rebuilt from a clean checkout, whole sign-off (SIGNOFF PASS)
     - +1.7 (sign-off, SS)
     - 0
     - +8.0 (sign-off, FF)
     - 0
     - 0
     - 46.3%
   * - ``top-09-skid-leads-region-tree``
     - ``kagu_rxe``
     - global route (bank views of run ``bank-12``)
     - -31.4 (placement), -112.0 (tree), -697.9 (global route after slew repair)
     - -127.1 (tree)
     - -109.9 (tree), -161.6 (global route)
     - 388
     - not run
     - not read
   * - ``eco-02-rev1-repair``
     - ``rxe_bank`` revision 1 on run ``bank-12``
     - functional ECO, placed, estimated wires
     - +62.9 (worst changed end point)
     - not read
     - +18.6 (``cfg_q`` at FF)
     - not run
     - not run
     - not read
   * - ``eco-03-rev1-bank-13``
     - ``rxe_bank`` revision 1 on run ``bank-13``
     - functional ECO, routed, whole sign-off (SIGNOFF PASS)
     - +1.8
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 46.3%
   * - ``top-10-lead-rises-bank-taps``
     - ``kagu_rxe``
     - clock tree (bank views of run ``bank-13``)
     - -183.3 (placement), -99.5 (tree)
     - -81.0 (tree)
     - -31.3 (tree)
     - 398 (trial at placement)
     - not run
     - not read
   * - ``top-11-leaf-trim-resistance-route``
     - ``kagu_rxe``
     - routed, whole sign-off (bank views, GDS and report of run ``bank-13``)
     - -119.1 (tree), -117.6 (global route), -274.0 (sign-off)
     - -171.3 (sign-off)
     - -87.6 (sign-off, SS)
     - 0 (global route), 5 markers (detailed route)
     - passes
     - 68%
   * - ``top-12-clock-eco-timing-eco``
     - ``kagu_rxe``
     - clock and timing ECO on run ``top-11``'s route, whole sign-off
     - -273.7 (before), -72.1 (ECO route), -72.1 (sign-off)
     - -26.4 (sign-off)
     - -68.6 (sign-off, SS)
     - 0 (ECO global route), 0 markers (ECO detailed route)
     - passes
     - 69%
   * - ``top-13-hold-by-end-point``
     - ``kagu_rxe``
     - clock and timing ECO (first round) on run ``top-11``'s route, whole sign-off
     - -273.7 (before), -80.1 (ECO route), -80.1 (sign-off)
     - -19.4 (sign-off)
     - met (sign-off, every corner and mode)
     - 0 (ECO global route), 0 markers (ECO detailed route)
     - passes
     - not read
   * - ``eco-04-rev2-top-edit-list``
     - ``kagu_rxe`` revision 2 on run ``top-13``
     - functional ECO, placed, estimated wires
     - -80.1 (the base's), -2.0 (worst path through the patch)
     - not read
     - +1.6 (FF, the base's)
     - not run
     - not run
     - not read
   * - ``top-14-bank-pin-repeaters``
     - ``kagu_rxe``
     - final and sign-off after the first ECO round (its route over every net) and after the third; the second's timing checks alone
     - -171.6 (global route), -113.0 (ECO route), -232.6 (sign-off, SS), -102.7 (second round, sign-off's timing checks), -91.8 (third round, sign-off, SS)
     - -56.4 (sign-off, SS), -61.3 (third round, sign-off, SS)
     - -17.1 (sign-off, FF), met (third round, sign-off)
     - 0 (global route), 0 markers (detailed route and ECO route)
     - pass
     - 69%
   * - ``eco-05-rev2-top-14``
     - ``kagu_rxe`` revision 2 on run ``top-14``
     - functional ECO, placed, estimated wires
     - -92.6 (the base's), -50.0 (worst path through the patch)
     - -61.3 (the base's -62.1)
     - +0.3 (FF, the base's)
     - not run
     - not run
     - not read
   * - ``eco-06-rev1-top-14``
     - ``kagu_rxe`` revision 1 on run ``top-14`` (bank views of run ``eco-03``)
     - functional ECO, placed, estimated wires
     - -92.6 (the base's), +294.1 (worst path through the patch)
     - -62.1 (the base's)
     - +0.3 (FF, the base's)
     - not run
     - not run
     - not read
   * - ``top-15-ready-select``
     - ``kagu_rxe``
     - first timing ECO round placed, its route running
     - +4.1 (placement), -102.0 (tree), -104.4 (global route), -49.5 (ECO plan)
     - 0.0 (placement)
     - +5.2 (ECO plan, FF)
     - 0 (global route), 0 markers (detailed route)
     - not run
     - 69%
   * - ``top-16-clean-rebuild``
     - ``kagu_rxe``
     - run ``top-15`` rebuilt from a clean checkout, global route; its detailed route running
     - -6.5 (placement), -118.8 (tree), -107.8 (global route)
     - -0.01 (placement)
     - -69.5 (placement, not repaired)
     - 0 (global route)
     - not run
     - 68%
   * - ``top-17-return-bus-trial``
     - ``kagu_rxe``
     - placement trial of the return-bus RTL on run ``bank-14``'s views, stopped at the tree
     - -100.0 (placement)
     - -46.0 (placement)
     - -67.5 (placement, not repaired)
     - 27 (trial global route)
     - not run
     - not measured
   * - ``top-18-grant-beside-pick``
     - ``kagu_rxe``
     - placement trial of commit ``df054c2``'s RTL on run ``bank-14``'s views
     - -47.6 (placement)
     - -6.7 (placement)
     - not read
     - not run
     - not run
     - not measured
   * - ``bank-15-return-bus``
     - ``rxe_bank``
     - the repaired RTL to the views; whole sign-off SIGNOFF PASS with ``--record``
     - -42.3 (placement), -24.87 (global route), -4.6 (second route), +1.4 (sign-off)
     - -0.06 (global route)
     - +3.0 (sign-off, FF)
     - 22 (first global route), 0 (after its repair), 0 markers (both routes)
     - clean (sign-off)
     - 46% outline, not measured
   * - ``top-19-repaired-rtl``
     - ``kagu_rxe``
     - the repaired RTL on run ``bank-15``'s views to the first ECO round's placement; its route stopped
     - -101.7 (placement), -212.6 (tree), -228.7 (global route), -378.5 (fill, extracted), -87.0 (first ECO round placed)
     - -4.1 (placement), -115.7 (global route), -23.3 (ECO placed)
     - +0.5 (ECO placed, FF)
     - 75 (placement trial), 0 (global route), 0 markers (detailed route)
     - not run
     - 69% (placement), 71% (tree)
   * - ``top-20-skid-pointer-copies``
     - ``kagu_rxe``
     - the ``CQ_BASE`` repair and the skid pointer copies on run ``bank-15``'s views, placement; its tree stopped
     - -93.8 (placement)
     - -1.6 (placement)
     - not run
     - 146 (placement trial)
     - not run
     - 69% (placement)
   * - ``top-21-enable-split``
     - ``kagu_rxe``
     - the ack merge's own enable and the beat count as whole and partial beats on run ``bank-15``'s views, global route
     - -33.0 (placement), -116.6 (tree), -129.1 (global route)
     - -0.03 (placement), -121.8 (tree), -96.2 (global route)
     - -131.2 (global route)
     - 78 (placement trial), 0 (global route)
     - not run
     - 69% (placement), 71% (tree)
   * - ``top-22-port-pairs``
     - ``kagu_rxe``
     - the port register pairs on run ``bank-15``'s views, placement; stopped in the tree
     - -28.4 (placement)
     - -2.2 (placement)
     - not run
     - 44 (placement trial)
     - not run
     - 69% (placement)
   * - ``top-23-pointer-reset``
     - ``kagu_rxe``
     - the pointer copies cleared at reset, on run ``bank-15``'s views, global route
     - -13.7 (placement), -81.1 (tree), -51.4 (global route)
     - -0.42 (placement), -5.9 (tree), -5.6 (global route)
     - -146.1 (tree), -156.9 (global route)
     - 20 (placement trial), 0 (global route)
     - not run
     - 69% (placement), 71% (tree)
   * - ``eco-07-rev1-bank-15``
     - ``rxe_bank`` revision 1 on run ``bank-15``
     - functional ECO routed, views, whole sign-off SIGNOFF PASS with ``--record``
     - +1.6 (sign-off)
     - 0.0
     - +3.0 (sign-off, FF)
     - 0 markers
     - clean (sign-off)
     - not measured
