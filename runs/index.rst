Runs
====

Every run was made with ``NUM_CORES=8`` in ``build/flow`` from the commit given, at ``NUM_CLASSES`` = 3.
Timing is ``func`` at SS from the flow's own reports (ideal clocks at placement, the placement estimate
after the tree), and from ``signoff --only timing`` once routed, where the worst hold of either mode is
given. Cell area
leaves out the macros (8,333 um2), and utilization counts cells, taps and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - :doc:`c3-place <2026-12-22-c3-place>`
     - 27360f7
     - placement
     - +125.3
     - 0
     -
     -
     -
     - 7,445
     - 55.6%
   * - :doc:`c3-grid <2026-12-22-c3-grid>`
     - 5210533
     - placement
     - +98.2
     - 0
     -
     -
     -
     - 7,530
     - 55.6%
   * - :doc:`c3-cts <2026-12-22-c3-cts>`
     - 5210533
     - clock tree
     - +40.3
     - 0
     - +7.3
     -
     -
     - 8,090
     - 58%
   * - :doc:`c3-route <2026-12-22-c3-route>`
     - 5210533
     - GDS
     - +21.2
     - 0
     - -62.3 (shift)
     - 0
     - 0 (router)
     - 8,447
     - 59%
   * - :doc:`c3-m56 <2026-12-22-c3-m56>`
     - 5210533
     - GDS
     - +15.9
     - 0
     - +2.6
     - 0
     - 0 (router), 65 (deck, 3 rules)
     - 8,290
     - 58.7%
   * - :doc:`sign-off <2026-12-22-signoff>`
     - ec04310
     - sign-off of c3-m56
     - +15.8
     - 0
     - +2.6
     - 0
     - 65 (deck, 3 rules)
     - 8,290
     - 58.7%
   * - :doc:`c3-slvt <2026-12-22-c3-slvt>`
     - 5210533
     - ECO, GDS, sign-off groups
     - +18.9
     - 0
     - +4.0
     - 0
     - 0 (router), 0 (deck)
     - 8,256
     - 58.6%
   * - :doc:`sign-off, ECO layout <2026-12-22-signoff>`
     - ec563b8
     - sign-off of c3-slvt after the ECO, SIGNOFF PASS
     - +18.9
     - 0
     - +4.0
     - 0
     - 0 (deck, sampled windows)
     - 8,256
     - 58.6%
   * - :doc:`clean checkout <2026-12-22-clean>`
     - 8a7e6e2
     - ``make signoff`` from an empty build, SIGNOFF PASS
     - +18.9
     - 0
     - +4.0
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,256
     - 58.6%
   * - :doc:`second machine <2026-12-22-second-machine>`
     - 75fa361
     - ``make signoff`` from an empty build on a replaced machine, ``rebuilt`` failed
     - +16.8
     - 0
     - +3.2
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,256
     - 58.6%
   * - :doc:`third machine <2026-12-22-third-machine>`
     - 369a6bb
     - ``make signoff`` from an empty build on a third machine, SIGNOFF PASS in one run
     - +16.8
     - 0
     - +3.2
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,256
     - 58.6%
   * - :doc:`repeatability <2026-12-22-repeatability>`
     - 29bb6c4
     - placement under other processor and thread settings, digests equal
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`margins <2026-12-22-margins>`
     - 841f15f
     - ECO at 20 / 8 ps margins on the third machine's routed base (flow's final report)
     - +25.8
     - 0
     - +3.2
     - 0
     - 0 (router)
     -
     -
   * - :doc:`release 1.0 <2026-12-23-release>`
     - 00f4759
     - clean-checkout build, then ``make signoff --release`` on it, SIGNOFF PASS
     - +26.8
     - 0
     - +6.3
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,263
     - 58.6%
   * - :doc:`database order <2026-12-23-database-order>`
     - 00f4759
     - clock tree, global route and track assignment from saved placements, and with a copy of the flow that puts the free slots in order
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`clean-checkout sign-off <2026-12-23-clean-signoff>`
     - 3412e58
     - one ``make signoff --release`` from a clean checkout, SIGNOFF PASS, the release layout rebuilt
     - +26.8
     - 0
     - +6.3
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,263
     - 58.6%
   * - :doc:`ECO with kept wires <2026-12-23-eco-kept-wires>`
     - 00f4759
     - ECO on the release's routed base with only the changed nets' wires removed, stopped at 2.17 million router violations; a plain detailed route of the unchanged base stopped on DRT-1231
     -
     -
     -
     -
     - 2,168,285 (router, first pass)
     -
     -
   * - :doc:`spares <2026-12-23-spares>`
     - 8eb7d1d
     - first build of the 1.1 flow (spare cells, ordered free slots, SDFHx3 event registers) to the ECO and hand-off views, then ``make signoff``: SIGNOFF FAIL on clock slew at TT
     - +23.9
     - 0
     - +7.5
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,337
     - 58.9%
   * - :doc:`free-slot orders <2026-12-23-slot-order>`
     - 75f89b9
     - two more builds of the 1.1 flow, one with step 3_1 at ``NUM_CORES=4`` and one from a placement whose free slots were shuffled, compared stage by stage with the first
     -
     -
     -
     -
     -
     -
     -
   * - :doc:`release 1.1 builds <2026-12-23-release-1.1>`
     - da3f0a5, 987605b
     - leaf clock buffers taken to their registers, load repair on extracted wires in the ECO; clean-checkout release run (SIGNOFF FAIL on ``rebuilt`` alone, before its views were committed) and a shuffled build with equal digests through the ECO; DRC draws
     - +35.1
     - 0
     - +3.7
     - 0
     - 0 (router), 0 (deck, sampled windows)
     - 8,335
     - 58.9%
   * - :doc:`release 1.1, second build <2026-12-24-release-1.1-second>`
     - cb66a51
     - clean-checkout build of the release commit through the ECO and hand-off views, ``make signoff`` under the release bars: SIGNOFF PASS with ``rebuilt`` 7 of 7, the same layout digests as the first release run; DRC draws of seeds 12 to 20
     - +35.1
     - 0
     - +3.7
     - 0
     - 0 (router), 0 (deck, 220 of 304 windows over twenty-one draws)
     - 8,335
     - 58.9%
   * - :doc:`release-1.1-rebuild <2026-12-24-release-1.1-rebuild>`
     - 3134069
     - clean-checkout rebuild of release 1.1 as the base of release 1.2, ``make signoff`` under the release bars: SIGNOFF PASS, ``rebuilt`` 7 of 7, the same layout digests as the release runs
     - +35.1
     - 0
     - +3.7
     - 0
     - 0 (router), 0 (deck, the run's own draw)
     - 8,335
     - 58.9%
   * - :doc:`r12-patch-trial <2026-12-24-r12-patch-trial>`
     - 69f7ad7
     - release 1.2 patch of eight spares on the release 1.1 database, scratch route of its 19 nets on M2 to M4 and splice: ``frozen`` PASS with 0 cells added, removed, resized or moved, 19 nets rerouted, M5 to M7 held
     - n/a
     - n/a
     - n/a
     - 0
     - 0 (router, scratch session)
     - 8,335
     - 58.9%
   * - :doc:`release 1.2, first build <2026-12-25-release-1.2>`
     - fac5dbe
     - clean-checkout build of release 1.2 through the ECO and hand-off views; the sign-off run with ``--record`` failed ``equiv`` and ``gatesim`` (the scan reorder had moved a functional buffer) and was stopped
     - +37.6 (flow's report)
     - 0
     - n/a
     - 0
     - 0 (router)
     - n/a
     - n/a
   * - :doc:`release 1.2 <2026-12-25-release-1.2>`
     - 72f014e, 7b94940
     - the same checkout from the tree on after the scan reorder mend; ``--record`` run, then ``make signoff`` under the release bars: SIGNOFF PASS, ``rebuilt`` 7 of 7, own checks, floorplan, views and hand-off timing passing
     - +40.2
     - 0
     - +6.3
     - 0
     - 0 (router), 0 (deck, 199 of 304 windows over nine draws)
     - 8,280
     - 58.7%
