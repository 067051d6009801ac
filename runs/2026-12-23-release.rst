Release 1.0
===========

This run decided the release. A clean clone of commit d3da44d, with ``build/`` a link to an empty folder,
ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``, so that sign-off applied its release bars. The
checkout holds the frozen RTL (5210533), the ECO at the margins of the repair after the tree
(``2026-12-22-margins``), the stack set-up that removes the clock gates' scan-enable arc condition, and the
hand-off views of both modes committed from the ECO trial of the margins run.

Machine
-------

.. code-block:: text

   date: 2026-12-23 04:06:37 UTC
   commit: d3da44d
   processor: Intel(R) Xeon(R) Processor @ 2.00GHz, family 6, model 85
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

Run
---

The build started at 00:46 and reached the hand-off views at 04:06 (3 h 20 min). A CI trial, four
detailed-route experiments and three DRC draws ran beside it for parts of that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Stack set-up, synthesis, floorplan, placement, clock tree, global route
     - 52 min
   * - Detailed route (``DRT-0267 ... elapsed time = 00:54:07``)
     - 61 min
   * - Fill, final report and GDS
     - 7 min
   * - ECO (``DRT-0267 ... elapsed time = 00:55:55``), its final report and GDS
     - 74 min
   * - Hand-off views
     - 6 min

Every stage up to global route has the digests of the third machine's build, and the route guides are
equal. Detailed routing took the other of its two outcomes (``2026-12-22-repeatability``), the one the
first machine had, so the ECO started from that machine's misses and repaired to the new margins:

.. code-block:: text

   worst slack max -23.49
   worst slack min 1.18
   tns max -42.55
   [INFO RSZ-0094] Found 8 endpoints with setup violations.
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0046] Found 74 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0970] 154 nets changed

The committed timing models and hand-off constraints had been written from the ECO trial of the margins
run, whose routing took the third machine's outcome, so sign-off's ``rebuilt`` check failed at the start
of the command:

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed, 3 s
           fail handoff/quena_rcs_slow.lib: 1462 entries differ from build/handoff/quena_rcs_slow.lib: quena_rcs/fp_in_valid/capacitance (11.6505 against 11.3617), ...
           fail handoff/quena_rcs_fast.lib: 1364 entries differ from build/handoff/quena_rcs_fast.lib: ...
           fail handoff/quena_rcs_shift_slow.lib: 1471 entries differ from ...
           fail handoff/quena_rcs_shift_fast.lib: 1372 entries differ from ...
           fail handoff/func.sdc: differs from build/handoff/func.sdc
           fail handoff/shift.sdc: differs from build/handoff/shift.sdc

The abstract was equal. The run was stopped there, since its other checks would judge the same layout
as the run that followed. The four models and the two constraint files of this build were committed
(00f4759, with the own pending row of the layout repeatability), and the same build folder, moved to
that commit, ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` again. Every stage was up to date
by its inputs, so the run wrote the hand-off views, ran the command under the release bars, the project's
own checks, the floorplan check, the views check and the hand-off timing, and ended with exit status 0
after 48 min 19 s. Release 1.0 is this layout at commit 00f4759. It was built from a clean checkout, but
it was not signed off by the same command that built it.

Verdict
-------

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  drc          3 of 3 items passed, 1944 s
   PASS  mutants      2 of 2 items passed, 2029 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 31 passed; not applicable: frozen, antenna, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9578 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9596 sinks over the limit, insertion 67.9 to 308.7 ps over 9596 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.7% (2137 of 58337 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

The report marks the run as a release (``"release": true``) with no check left out. The own pending row
of the layout repeatability was in ``signoff/pending``; it names no sign-off check.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - +26.8 ps / +186.3 ps / +262.2 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - +19.0 ps / +11.8 ps / +6.3 ps
   * - Setup slack, ``shift`` at SS / FF
     - +844.7 ps / +1,001.0 ps
   * - Hold slack, ``shift`` at SS / FF
     - +19.0 ps / +6.3 ps
   * - Hand-off timing in OpenSTA alone (``make handoff-timing``)
     - every figure above within 0.06 ps of sign-off's
   * - Clock insertion at SS (own clock report, sign-off parasitics)
     - ``clk`` 245.9 to 308.7 ps over 9,524 registers (macro pins 256.2 to 283.0 ps); ``pclk`` 67.9 to
       70.6 ps
   * - Mean clock arrival at the registers, SS / FF (sign-off)
     - ``clk`` 261.1 / 171.9 ps, ``pclk`` 64.6 / 40.0 ps
   * - ``clk`` arrivals at the 824 port registers, SS
     - spread 33.3 ps, at most 18.4 ps from the mean (own clock report); 19.0 ps from the mean in ``func``
       against sign-off's limit of 58.8 ps
   * - Static drop, worst rail (estimate)
     - 2.04% (12.9 mV)
   * - Power on the workload at SS (estimate)
     - 116.1 mW, 94.4 mW of it in the macros
   * - SLVT share
     - 3.7% (2137 of 58337)
   * - DRC, kit deck / router
     - 0 in the 61 of 304 windows of the run's draw / 0
   * - Wire length
     - 458,286 um
   * - Placed cells, utilization
     - 58,337, 58.6%
   * - Coverage, lines / branches
     - 99.6% / 99.1%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20

Setup at SS is now limited by a calendar path (``u_calendar.read_slot[2]`` to ``engine_due_slot[9]``) and
hold at FF by the skid's data into queue macro 7 (``entry_desc[32]`` to ``wd_in[32]``). Against the third
machine's sign-off (+16.8 ps setup at SS, +3.2 ps hold at FF), the ECO at the new margins won 10.0 ps of
setup and 3.1 ps of hold. Setup at TT and FF fell (272.1 to 186.3 ps and 326.3 to 262.2 ps), on the
``rc_valid[3]`` to ``rc_ready`` port path, where the routing differs; it stays far from zero. Timing
rests on the SRAMs' typical-only views and the drop and power on their fixed power figures, so those
figures are estimates.

Layout digest
-------------

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d
   base/3_3_place_gp             56773 instances  77e43425c06b9fee
   base/3_4_place_resized        56773 instances  77e43425c06b9fee
   base/3_place                  56773 instances  d6a0c8bb0e2de918
   base/4_cts                    62918 instances  3ca616bb262c0531
   base/5_1_grt                  63291 instances  278b5e3c25717240
   base/5_route                 141638 instances  9c475f56a2ef4190
   base/6_final                 141638 instances  9c475f56a2ef4190
   eco/6_final                  141712 instances  e8b368a2ce8e7416

The base digests equal the third machine's. The digest covers placement only, so it cannot tell the two
detailed routes apart; the ECO's does, since the ECO's repair follows the routed misses.

Hand-off views
--------------

``build/handoff/SHA256SUMS`` of the release run:

.. code-block:: text

   05f30728826939bf074e4e4bcbcd6eb8948faf795ce83f691f87c37a95327f4e  func.sdc
   2a423f9a5e11444b931272f92f008dccb71c05ec5eada0cec39bd081508a12ee  make_platform.py
   f57ed3766cd8519da866f4af39ec58183306baca70378aaf792f84b49452f9be  quena_rcs.gds
   35151166cae8fb9e35b227d41ada5169b102597b96a17d41d465222dcbc2062c  quena_rcs.lef
   9a5455d1aa232ca43d953b3dd263bd0ae85f8f0a5b4b1e564238ede236b005ef  quena_rcs.odb
   6d1052e37f1dfeee071c90fb047a6b2a7898b2ab33cbbce3629779c3e2714b99  quena_rcs.spef
   980b52d82fb396cd008b2ce5e754df875b1ae153edabd89a13051510ef3bc95f  quena_rcs.v
   e1e8c3f7b3f2fc9d60eb6b613d61bd162158c4d4454b576eab432d5b21b0b5cf  quena_rcs_fast.lib
   f0a6bcdcd6f0fd9e7146a06192f9975da0b981855937349a1c8c302b9c532afa  quena_rcs_scan_chains.tcl
   a00edcdb36460923e334227f5b1b206e44f762bf5c23e0b8ffc116e8d5b2e162  quena_rcs_shift_fast.lib
   90835b1da5eeae44cd2c66f2acc7d26a4f37dd75aa1e5aaace6468d648c47dca  quena_rcs_shift_slow.lib
   4ef95fe94ce25f6e1a6cc1765b1f73cef77512cbd9816fc61764e416047c9071  quena_rcs_slow.lib
   a872d5f1a7e1d07e0345bf4e9c9f6800e822b6d3a6102bf7e13b764c86664f47  shift.sdc

The abstract, models and constraints are the committed ones, which ``rebuilt`` holds. ``make check-views`` passed on these views (above), and on the same
build ``make check-views-cases`` caught 6 of 6 planted faults and ``make handoff-timing-cases`` caught its
one (the setup uncertainty removed moves ``func`` setup by 35.0 ps at SS and 34.9 ps at FF):

.. code-block:: text

   views check cases: 6 of 6 caught
   handoff timing: FAIL, 2 of 8 figures outside 2 ps
   handoff timing cases: 1 of 1 caught

DRC draws
---------

The kit's deck runs on 61 of the die's 304 windows in a run, drawn with a preference for the windows
with the most wire, and ``--seed`` draws others. Each draw below ran as ``signoff run
signoff/quena_rcs.toml --only drc --seed N --out build/signoff/drc_N`` beside the other runs. Window
positions were read from the clipped window files that each run leaves.

.. list-table::
   :header-rows: 1

   * - Layout
     - Draw
     - Windows
     - Result
   * - release
     - the release run's own
     - 61
     - 0 violations (125,123 markers in the 17 rules that stock blocks break too)
   * - release
     - seed 1
     - 61
     - 0 violations (128,286 markers)
   * - release
     - seed 2
     - 61
     - 0 violations (130,146 markers)
   * - release
     - seed 3
     - 61
     - 0 violations (125,772 markers)
   * - release
     - seed 4
     - 61
     - 0 violations (125,253 markers)
   * - release
     - seed 5
     - 61
     - 0 violations (137,390 markers)
   * - release
     - seed 6
     - 61
     - 0 violations (132,111 markers)
   * - release
     - seed 7
     - 61
     - 0 violations (123,246 markers)
   * - release
     - seed 8
     - 61
     - 0 violations (128,531 markers)
   * - release
     - seed 9
     - 61
     - 0 violations (131,364 markers)
   * - ECO trial of the margins run
     - seeds 1, 2 and 3
     - 61 each, 138 in all
     - 0 violations in each

The ten draws of the release layout covered 202 of the 304 windows, 66%, with no violation. Seeds 4
to 9 ran after the release, on the same build, seeds 6 to 9 beside the clean-checkout sign-off
(``2026-12-23-clean-signoff``), whose own draw took the release run's windows. The draws of the ECO trial's layout fell on windows that the release
layout's draws also covered. The windows never drawn hold the same kinds of cells, macros and straps as
those drawn, and the router reported no violation over the whole die, but they were not checked by the
kit's deck.

Record of the figures
---------------------

The same build then ran ``signoff run signoff/quena_rcs.toml -j 4 --record --out build/signoff/record``
at 00f4759, beside the release sign-off, and ended with exit status 0 after 54 min 47 s:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quena_rcs: 30 passed; not applicable: frozen, antenna, levels, record

It renewed ``runs/signoff.csv``, which changed five figures from the third machine's layout: setup slack
0.016825 to 0.026784 ns, hold slack 0.003247 to 0.00629 ns, cell area 8,255.68 to 8,263.03 um2, power
116.066 to 116.076 mW and wire length 458,086 to 458,286 um.

A clean clone of commit cddc010 ran ``.ci/run`` with an empty home folder while the release build was in
its clock tree and global route, and passed 7 of 7 stages in 22.4 min:

.. code-block:: text

   ci: platform passed (0.0 min)
   ci: model passed (0.6 min)
   ci: grant-spacing passed (0.2 min)
   ci: flow passed (19.4 min)
   ci: floorplan-check passed (2.9 min)
   ci: early passed (2.8 min)
   ci: function passed (5.4 min)
   7 passed, 0 failed in 22.4 min

The trial of d3da44d before it, with the flow's metric reports still on and the release build's placement
beside it, took 27.4 min with the flow at 24.9 min. The previous trial, of 9cf6f8a, took 25 min 40 s.

Not run
-------

The first run of the clean checkout was stopped after ``rebuilt`` failed, so its other checks did not
run; they ran in the second run on the same build. The DRC deck did not run on the 102 windows that no draw
reached. Detailed routing was not rerun at 8 threads to find what selects its outcome.
