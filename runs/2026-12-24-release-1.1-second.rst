Release 1.1: the second clean-checkout release run and DRC draws 12 to 20
========================================================================

A clean clone of the release commit cb66a51, whose views are those of the first release run
(``2026-12-23-release-1.1``), was built on the same machine with ``build/`` a link to an empty folder.
The DRC draws below ran beside it, and later the record run.

The first command, ``make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"``, started at 03:01 UTC
and built every stage through the hand-off views. The base layout's detailed route took 50 min 40 s, the
ECO ran from 04:55 to 06:00 (its detailed route 53 min 47 s) and the views were written at 06:23. Sign-off
then refused the pair of flags and ran no check:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's checks after it ran on the built layout. Top layer, scan shift and four-state passed, while
the clock report and the hand-off timing failed because sign-off had written no parasitics to read. The
same checkout then ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` from 06:46 to 07:30. Every flow
stage was up to date (``Nothing to be done`` for synthesis to route, ``eco: up to date``), so that command
wrote the hand-off views again from the same databases and ran sign-off and the project's checks. The
record was renewed in a run of its own started beside it (Record, below).

Verdict
-------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        36 of 36 items passed, 314 s
   PASS  clocks       16 of 16 items passed, 1171 s
   PASS  drc          3 of 3 items passed, 1582 s
   PASS  rtl          6 of 6 items passed, 1620 s
   PASS  mutants      2 of 2 items passed, 1717 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 31 passed; not applicable: frozen, antenna, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9578 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9596 sinks over the limit, insertion 68.4 to 304.3 ps over 9596 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.6% (2119 of 58880 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

The report marks the run as a release. ``rebuilt`` held the abstract, the four timing models and both
hand-off constraint files to the committed ones. Every figure of the report equals the first release
run's to the last digit, except the bench's simulation time (19.6 s against 17.6 s):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - +35.1 ps / +205.6 ps / +275.8 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - +22.9 ps / +13.9 ps / +3.7 ps
   * - Setup slack, ``shift`` at SS / TT / FF
     - +866.8 ps / +963.5 ps / +1,016.9 ps
   * - Routed base before the ECO, flow's extraction (setup / hold)
     - +32.2 ps / +0.29 ps
   * - Clock insertion at SS (own clock report)
     - 68.4 to 304.3 ps over 9,596 sinks of ``clk`` and ``pclk``
   * - Clock slew at TT, worst clock pin
     - 54.3 ps (bar 60 ps)
   * - Static drop, worst rail (estimate)
     - 2.04% (12.9 mV)
   * - Power on the workload at SS (estimate)
     - 116.1 mW, 94.4 mW of it in the macros
   * - SLVT share
     - 3.6% (2,119 of 58,880)
   * - DRC, kit deck / router
     - 0 in the 61 windows of the run's draw, the same windows as the first release run's / 0
   * - Wire length, vias
     - 460,577 um, 662,588
   * - Placed cells, cell area, utilization
     - 58,880, 8,335 um2, 58.9%
   * - Coverage, lines / branches; mutants caught, all / control
     - 99.6% / 99.1%; 93.3% / 100%

Layout digests
--------------

``make layout-digest`` gave the first release run's lines (A) and those of the shuffled build (C) at every
stage:

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d  order 41a627a7394f4c26  free 87f9fefb6618de68  routes none
   base/3_3_place_gp             57397 instances  21d0fdbd8f406ae5  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/3_4_place_resized        57397 instances  21d0fdbd8f406ae5  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/3_place                  57397 instances  31ec2da1972b62f9  order b988a838fa496ac2  free d6bfd534c8776b1b  routes none
   base/4_cts                    63497 instances  834f038863aec6ca  order c98f84227e8e7a3d  free none  routes none
   base/5_1_grt                  63808 instances  6bf4580958277410  order 763d75b1c60e7e94  free none  routes none
   base/5_route                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   base/6_final                 141732 instances  d7c11778a028f66e  order c765dd32ddaa8c0f  free none  routes be669e7396384c41
   eco/6_final                  141808 instances  1de41865bd8a3be5  order 08d2b10cc8cbe758  free none  routes 0d64dbb042062495

The flow's databases of the tree, global route, detailed route and the routed base after fill are equal
to A's and C's to the byte (SHA-1 ``eb3e89c1e67d``, ``e39e7695b2ba``, ``83d84f5080e7``, ``4296f40acc40``), and
the ECO's final DEF equals C's byte for byte. The ECO made the same repair as in A and C:

.. code-block:: text

   worst slack max 32.20
   worst slack min 0.29
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0970] 202 nets changed

So three builds from three free-slot orders, two clean checkouts and one shuffled build, reached the
same layout through the ECO, and ``layout_repeatability`` was removed from ``signoff/pending``, which is
now gone.

Record
------

``signoff run signoff/quena_rcs.toml -j 4 --record --out build/signoff/record`` ran on the same build from
06:55 to 07:45 and gave ``SIGNOFF PASS quena_rcs: 30 passed; not applicable: frozen, antenna, levels,
record``, with ``record`` writing 15 figures to ``runs/signoff.csv``. Five changed from release 1.0's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - ``cell_area_um2``
     - 8,263.03
     - 8,335.17
   * - ``setup_slack_ns``
     - 0.026784
     - 0.035078
   * - ``hold_slack_ns``
     - 0.00629
     - 0.003661
   * - ``power_mw``
     - 116.076
     - 116.072
   * - ``wire_length_um``
     - 458,286
     - 460,577

Hand-off views
--------------

The ``SHA256SUMS`` of this build equal A's for every view that ``rebuilt`` compares and for the netlist and
scan chain order. The database, GDS and parasitics differ in bytes that carry no layout: the database in
the path of the build folder it names, the GDS in the time stamps of its library and structure records
(732 bytes), and the parasitics in their ``*DATE`` line.

.. code-block:: text

   5c99d089373c78a4de9ffcf6785ce285d84cec56c53068671e9104de0d558faf  func.sdc
   2a423f9a5e11444b931272f92f008dccb71c05ec5eada0cec39bd081508a12ee  make_platform.py
   36cf906b933ad6d5bf2957b22d280b6605d094f91a7fffe8c5c8e4f0a83b374e  quena_rcs.gds
   35151166cae8fb9e35b227d41ada5169b102597b96a17d41d465222dcbc2062c  quena_rcs.lef
   8a44dc90bbae82c27a803b1e5421420287da8f1cc223d6ae354e1fdbcd0391ff  quena_rcs.odb
   0b896bec2e2eff8382d79fd2791821a2132b7377921d73ceeb2878cb8ec37904  quena_rcs.spef
   ed5ecd6e66c7ed258d0a78fb33c35872c936acadc5a85e1c0248362046b7752b  quena_rcs.v
   de02ff7b785c3a262b6dec03910f37953c61f57f3c9fae68ccbb9c3aafde07a7  quena_rcs_fast.lib
   3b48f81c72b55f6ea2048f0af8088ce7ad49a9ad0e35d9e6838a7875f986d6f3  quena_rcs_scan_chains.tcl
   4af0ed66bb2fdee24c3a2228d1d2113346172788ad50410267c97063bd7fa357  quena_rcs_shift_fast.lib
   39e13b379df4b880440ef1df526358d06a3ef3b762fef13be2c65a0b68e5ddb9  quena_rcs_shift_slow.lib
   8bebe1385666badf867cf17169c6c92b50cdf7db663499e10c67048c615f9272  quena_rcs_slow.lib
   e86e2275754c8a906f4c03362c32522f7bdc551878e430ef6224d85dbc3aafd9  shift.sdc

Machine
-------

.. code-block:: text

   date: 2026-12-24 06:55:18 UTC
   commit: cb66a51
   processor: AMD EPYC, family 23, model 1
   processors visible: 15 of 15, memory 47 GiB
   kernel: 6.18.44-fc-v5701, C library 2.41
   OMP_NUM_THREADS: unset
   openroad: 26Q2 , sha256 612d115f42d6b5f4
   sta: 3.1.0
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   klayout: KLayout 0.30.8
   iverilog: Icarus Verilog version 13.0 (stable) (v13_0)
   verilator: Verilator 5.046 2026-02-28 rev conda-forge build 0
   sby: SBY v0.68, yices 2.7.0
   signoff: signoff 1.6d
   python: 3.11.7, PYTHON_EXE 3.11.7

The machine is the one on which A and C ran. A build on another machine is still to be seen.

DRC draws
---------

Seeds 12 to 20 ran on build C's final layout, whose DEF equals the release run's byte for byte, each as
``signoff run signoff/quena_rcs.toml --only drc --seed N -j 2 --out build/signoff/drc_N``, beside the
second release run: seeds 12 to 15 side by side, then 16 to 19 three at a time, then 20. Each passed 3
of 3 items with no violation and took 36 to 40 minutes. With seeds 1 to 11, twenty draws of the 1.1
layout are clean.

Counting the windows showed a fault in ``scripts/drc_windows.py``. It placed each window file by the
overlap of its layers' extents, and window 60 of seed 13, a window over calendar bank 4's macro with a
row of cells at its right edge, came out in the column to its right, where window 7 of the same draw
already lay. The script now places each window by the grid cell that holds at least 98% of the file's
small top-level shapes (vias and short wires), and stops when a run gives one window twice or a file
fits no window. ``make drc-windows-cases`` builds both faults from a drawn window, a file repeated and
two windows merged into one file, and the script stopped on each (2 of 2). The old locator had also
placed window (11, 0) of the release run's draw in the next column and window (1, 14) of seed 4 in the
cell of another window of that draw, so seeds 1 to 11 with the release run's draw covered
206 windows, not the 204 that ``2026-12-23-release-1.1`` gives.

``make drc-windows``, with the release run's sign-off folder linked as ``build/signoff/quena_rcs``:

.. code-block:: text

   build/signoff/quena_rcs: 61 windows, 61 new, 61 in all
   build/signoff/drc_1: 61 windows, 38 new, 99 in all
   build/signoff/drc_2: 61 windows, 32 new, 131 in all
   build/signoff/drc_3: 61 windows, 25 new, 156 in all
   build/signoff/drc_4: 61 windows, 15 new, 171 in all
   build/signoff/drc_5: 61 windows, 9 new, 180 in all
   build/signoff/drc_6: 61 windows, 9 new, 189 in all
   build/signoff/drc_7: 61 windows, 8 new, 197 in all
   build/signoff/drc_8: 61 windows, 5 new, 202 in all
   build/signoff/drc_9: 61 windows, 3 new, 205 in all
   build/signoff/drc_10: 61 windows, 1 new, 206 in all
   build/signoff/drc_11: 61 windows, 0 new, 206 in all
   build/signoff/drc_12: 61 windows, 2 new, 208 in all
   build/signoff/drc_13: 61 windows, 2 new, 210 in all
   build/signoff/drc_14: 61 windows, 2 new, 212 in all
   build/signoff/drc_15: 61 windows, 0 new, 212 in all
   build/signoff/drc_16: 61 windows, 1 new, 213 in all
   build/signoff/drc_17: 61 windows, 0 new, 213 in all
   build/signoff/drc_18: 61 windows, 3 new, 216 in all
   build/signoff/drc_19: 61 windows, 0 new, 216 in all
   build/signoff/drc_20: 61 windows, 4 new, 220 in all
   covered: 220 of 304

``runs/2026-12-24-release-1.1-drc-windows.txt``, written by that command, lists the windows of every
draw as column and row of the 19 x 16 grid. The last ten draws added 14 windows. The 84 windows never
drawn, with the signal wire in each (um, from the final DEF), are below; 23 of them hold no signal wire
and 19 less than 100 um. By a count made once from the final DEF's macro places and the macros' LEF
sizes, 39 of them lie on the die's outer ring of windows, 37 more are more than half covered by SRAM
macros and 7 partly, and one (column 3, row 1) is neither. The draw is weighted by wiring, so such
windows come up seldom.

.. code-block:: text

    1  8    1317.9
   11  1    1185.2
    7  2    1154.6
    5  0    1048.5
   14  0    1039.1
   17 12     983.8
   13  2     898.6
    2  3     896.3
   13  0     802.1
    3 12     760.4
   10 12     749.7
    7  0     689.8
    8 12     648.3
    3  1     628.1
   17 13     611.0
    1 13     607.3
    1  3     601.8
   14  2     596.6
   15 12     569.9
    3 13     559.4
    4  0     550.4
    7  1     534.1
   15 13     523.0
   14  1     508.4
    5  2     484.9
    1 15     351.1
    5  1     333.6
   16  2     295.5
   17 15     255.2
    4 12     238.6
   18 10     221.5
    8 13     218.3
   17 14     192.0
    3 14     170.9
   15 14     157.1
   14 12     149.1
   10 14     136.1
   18  4     128.1
    2  1     121.9
   18  9     116.6
   10 13     116.4
    3 15     102.7
   15  0      82.2
   14 13      79.0
    8 14      78.0
    8 15      77.0
   16  0      76.6
   15 15      60.9
   13 12      60.8
    0  9      58.9
   18 11      44.5
   18  6      39.2
   10 15      33.7
    4 13      26.6
   18 12      26.1
    0  3      12.0
    0 11      10.9
    4 14       9.2
    1  1       6.5
   17  2       2.6
    0  1       0.8
   18  1       0.0
   14 15       0.0
    0  0       0.0
    5 14       0.0
   18 14       0.0
   17  0       0.0
    9 14       0.0
   13 14       0.0
   18  0       0.0
   14 14       0.0
   18  2       0.0
    4 15       0.0
    1  0       0.0
    1  2       0.0
    0 13       0.0
    0 15       0.0
   18 13       0.0
    5 15       0.0
    9 13       0.0
   18 15       0.0
   17  1       0.0
    9 15       0.0
   13 15       0.0

What no draw reached was checked only by the detailed router's own rule check over the whole die, which
ended the ECO's route with no violation (``DRT-0199 Number of violations = 0``).
