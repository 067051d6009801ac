Spare cells, ordered slots and the calendar registers
=====================================================

This build is the first of the flow for release 1.1. It decided that the spare cells, the free-slot
ordering and the stronger calendar registers go together into that release. It ran in the main work
folder from commit 8eb7d1d, whose ECO step was replaced by that of 75f89b9 before the build reached it, with ``make handoff NUM_CORES=8`` and
then ``make signoff NUM_CORES=8``, on this machine (Intel Xeon, family 6 model 85, 15 processors, the tool
versions of ``2026-12-23-release``). Synthesis and the stack set-up were copied from the release build,
whose inputs they share, so this is not a clean-checkout build. Two more builds ran beside it for the
comparison of free-slot orders (``2026-12-23-slot-order``), and for its last hour two DRC draws, so the
stage times are those of a loaded machine.

Changes
-------

- ``flow/spares.tcl``, run after global placement, first puts the database's free net and instance
  slots in order (``flow/slot_order.tcl``) and then inserts the spare islands of the plan (Spare
  cells). The same ordering runs again before the clock tree.
- The scan stitching and the reordering after the tree remove nets in name order.
- The 32 calendar event registers (``slot_events``) take the SDFHx3 before the tree (plan, Calendar
  write path).
- The floorplan check counts spare and tie cells apart from the functional registers.

Two starts of this build stopped in step 3_3 on the hook itself: the placement stage does not keep the
floorplan's ``MACRO_ROWS_HALO_X``, and the flow sources its hooks inside a procedure, so the island
procedures could not see the hook's variables. ``SPARE_MACRO_CLEARANCE_UM`` and global settings fixed
them (commits 53304d0 and 8eb7d1d).

Spare cells
-----------

.. code-block:: text

   [INFO FLW-0941] free slots put in order: 543 nets, 1086 instances
   [INFO FLW-0946] 576 spare cells in 48 islands, 74.9 um2

.. list-table::
   :header-rows: 1

   * - Type
     - Cells
   * - ``INVx2``, ``NAND2x1``, ``NOR2x1``
     - 96 each
   * - ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``BUFx2``, ``DFFHQNx1``, ``SDFHx1``
     - 48 each
   * - spare cells in all
     - 576, 74.9 um2, 1.0% of the 57,397 instances after placement
   * - ``TIELOx1``
     - 48, one an island

Islands 0 to 29 lie on the 20 um grid, 30 to 39 beside the arbiter, shaper, calendar, output registers
and APB file, and 40 to 47 inside the head bands (``doc/spares.rst``). The standard-cell area after
detailed placement rose from 16,013 um2 in the release build to 16,090 um2, 56.1% to 56.4% of the
core, and the floorplan check passed on the placed database:

.. code-block:: text

   ok    placed utilization 56.4%, at most 65% before the clock tree
   ok    every scan register is in exactly one chain (9578 chained, 9578 registers)
   ok    every register is a scan register (0 left)
   ok    576 spare cells and 48 tie cells, inputs tied low, outputs open, none in a chain
   FLOORPLAN CHECK PASS

The planted case ``floorplan_unchained_register`` (a scan register named as the arbiter's, placed on a
spare island, on no chain) failed it, as it must:

.. code-block:: text

   FAIL  every scan register is in exactly one chain (9578 chained, 9579 registers)
   floorplan check cases: 3 of 3 caught

Sign-off's logic checks ran on the placed database with the spares before the build went on, from a
scratch copy of the configuration whose ``files.odb`` named ``3_place.odb``: ``structure`` passed with
only the two existing entries (1 constant output and 18 unread inputs listed), so the spares need no
``allow`` entry, and ``equiv`` and ``rtl`` passed 6 of 6 each. ``signoff run --early`` on the same
database passed lock, placement, constrained, exceptions and sdc.

Timing through the stages
-------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, worst (ps)
     - Hold, worst (ps)
     - Note
   * - Clock tree (placement estimate)
     - +58.7
     - +4.8
     - release build +61.9 and +7.2
   * - Routed base, extracted, at the ECO's start
     - +35.0
     - +4.0
     - release build -23.5 and +1.2
   * - ECO
     - no setup violation
     - +8.0 after repair
     - 105 hold endpoints repaired

The routed base now meets setup. In release 1.0 it missed by 23.5 ps on the paths from
``slot_events[15]`` into bank 7's write mask, which the ECO then closed.

ECO
---

The ECO found no setup violation, repaired 105 hold endpoints and one slew violation, and then routed
every signal wire again from the kept global routes (``2026-12-23-eco-kept-wires`` gives why):

.. code-block:: text

   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 105 endpoints with hold violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO FLW-0970] 201 nets changed
   [INFO DRT-0267] cpu time = 05:21:34, elapsed time = 00:44:12, memory = 11469.55 (MB), peak = 12189.38 (MB)
   [INFO DRT-0199]   Number of violations = 0.

The base route's detailed routing took 53 min 11 s (``DRT-0267``), the ECO's 44 min 12 s, both on 8
threads beside the two comparison builds. ``make eco-frozen`` ran sign-off's ``frozen`` check with
``signoff/quena_rcs_eco.toml`` against ``base/6_final.odb``:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 185 s
   cells_added=98 cells_removed=0 cells_resized=1 cells_moved=0 nets_rerouted=32242

No start cell moved, so ``except`` lists nothing. Of the 98 cells added, 97 are hold buffers. The full
detailed route rerouted 32,242 nets, and the others came out with the same wires as in the base.

Layout digests
--------------

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d  order 41a627a7394f4c26  free 87f9fefb6618de68  routes none
   base/3_3_place_gp             57397 instances  21d0fdbd8f406ae5  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/3_place                  57397 instances  31ec2da1972b62f9  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/4_cts                    63520 instances  d01b01e73fe521df  order fd16ff73121cdae0  free none  routes none
   base/5_1_grt                  63836 instances  23d1fd7aeeec57ba  order e6bf2cd0cd0ed33e  free none  routes none
   base/5_route                 141673 instances  05ca7c244f56783a  order 28a438caa5f3e1db  free none  routes 7769c7a25adcb8b7
   eco/6_final                  141740 instances  487e6cd8dd591bc0  order 718c2b3e3da29db4  free none  routes 79cdda8c501311e5

Step 3_1 keeps the release's placement digest (109d8efc0d06c02d), since the stitching changed only
the order of removal.

Sign-off
--------

The hand-off views of this build were copied into ``handoff/`` (the abstract was unchanged) and
``make signoff NUM_CORES=8`` ran on the build, without the release bars, since ``signoff/pending`` holds
``layout_repeatability``. It took 35 min beside the two comparison builds.

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 1526 s
           fail slew/func/TT: 62.186 ps (at most 60), u_fp_buffer.gen_prefetch[3].entry_desc[104]$_DFF_P_/CLK; 6 of 9578 pins over
           fail slew/shift/TT: 62.186 ps (at most 60), u_fp_buffer.gen_prefetch[3].entry_desc[104]$_DFF_P_/CLK; 6 of 9578 pins over
   PASS  drc          3 of 3 items passed, 1982 s
   SIGNOFF FAIL quena_rcs (not signed off): 30 passed; failed: clocks; not applicable: frozen, antenna, levels
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This build
   * - Setup slack, ``func`` at SS, TT, FF (ps)
     - +26.8, +186.3, +262.2
     - +23.9, +200.6, +271.7
   * - Setup slack, ``shift`` at SS, FF (ps)
     - +844.7, +1,001.0
     - +882.0, +1,020.6
   * - Hold slack at SS, FF (ps)
     - +19.0, +6.3
     - +22.9, +7.5
   * - Clock insertion at SS, every sink of ``clk`` and ``pclk`` (own clock report)
     - 67.9 to 308.7 ps
     - 65.9 to 304.5 ps
   * - Clock slew at TT, worst clock pin
     - within 60 ps
     - 62.2 ps (miss)
   * - SLVT share
     - 3.7%
     - 3.6% (2,118 of 58,907)
   * - Static IR drop, VDD
     - 2.04% (12.9 mV)
     - 2.04% (12.9 mV)
   * - Power
     - 116.1 mW
     - 116.1 mW
   * - Wire length
     - 458,286 um
     - 459,649 um
   * - Cell area, utilization
     - 8,263 um2, 58.6%
     - 8,337 um2, 58.9%

Every other check passed: the bench 16 of 16, gatesim 24 of 24, coverage 99.6% of lines and 99.1% of
branches, mutants 28 of 30 and 20 of 20, ``equiv`` and ``rtl`` 6 of 6 each with the spares in the
netlist, ``structure`` 7 of 7, LVS, routing with 0 router violations, and ``rebuilt`` 7 of 7 against
the views just copied, which shows only that the copy was complete.

The six clock pins over the bar are the registers of front-panel prefetch entry 3 on the gated leaf net
``clknet_4_10_0_u_fp_buffer.gen_prefetch[3].entry_clk``. Its BUFx12 stands at x = 25.6 um, east of the
front-panel macros, and its eight registers at x = 4.3 to 7.7 um, in the 14 um between the macros and
the west edge, so the net runs about 20 um round the macros. The tree builder placed that buffer; in
release 1.0 the same net met the bar. The miss stands in ``signoff/pending`` as ``clocks``. A fix has to
bring the leaf buffer to its registers (or split the leaf) in the step after the tree, and then needs
another build. A trial of the clock tree step alone from this build's placement moved every leaf buffer
that stood more than 10 um from the centre of its registers there (88 buffers). On the placement
estimate the slew at ``entry_desc[104]/CLK`` fell from 27.7 to 23.9 ps at SS, but the worst hold after
the tree fell from +4.8 to +2.2 ps, and the routed slew at TT was not measured, so the change was not
kept.

DRC draws
---------

Two draws beside the sign-off run's own, each ``signoff run signoff/quena_rcs.toml --only drc --seed N
-j 2`` with its own output folder, found no violation. ``scripts/drc_windows.py`` reads the window files
of each run:

.. code-block:: text

   build/signoff/quena_rcs: 61 windows, 61 new, 61 in all
   build/signoff/drc_1: 61 windows, 38 new, 99 in all
   build/signoff/drc_2: 61 windows, 32 new, 131 in all
   covered: 131 of 304

At least sixteen draws are planned on the layout that release 1.1 signs off, which will not be this one
since the clock slew needs a fix.
