Clean-checkout sign-off of release 1.0
======================================

This run decided whether one command rebuilds and signs off the released layout. A clean clone of
commit 3412e58, with ``build/`` a link to an empty folder, ran ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``. Between the release commit (00f4759) and 3412e58 only records and documents
changed, so the build read the release's inputs, and the committed views were the release build's.

Machine
-------

.. code-block:: text

   date: 2026-12-23 09:08:01 UTC
   commit: 3412e58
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

The build started at 05:54 and the command's last check ended at 09:47 (3 h 53 min). The experiments of
``2026-12-23-database-order`` and a second flow build ran beside it for most of that time.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Stack set-up, synthesis, floorplan, placement, clock tree, global route
     - 41 min
   * - Detailed route (``DRT-0267 ... elapsed time = 00:49:11``)
     - 56 min
   * - Fill, final report and GDS
     - 7 min
   * - ECO (``DRT-0267 ... elapsed time = 01:00:41``), its final report and GDS
     - 79 min
   * - Hand-off views
     - 10 min
   * - Sign-off, own checks, floorplan and views checks, hand-off timing
     - 39 min

Track assignment took the release build's outcome (``DRT-0186 Done with 37969 vertical wires ... and
59978 horizontal wires``), and the ECO started from the release's misses and made the same repair:

.. code-block:: text

   worst slack max -23.49
   worst slack min 1.18
   tns max -42.55
   [INFO RSZ-0051] Resized 2 instances: 1 up, 0 up match, 0 down, 1 VT
   [INFO RSZ-0032] Inserted 73 hold buffers.
   [INFO FLW-0970] 154 nets changed

Verdict
-------

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        36 of 36 items passed, 393 s
   PASS  drc          3 of 3 items passed, 1907 s
   PASS  mutants      2 of 2 items passed, 2057 s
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

The report marks the run as a release (``"release": true``) with no check left out. The log ends with the
hand-off timing's verdict and holds no error from make; the exit status itself was not kept. This is the
first run in which one ``make signoff`` from a clean checkout built the layout and signed it off under
the release bars with the committed views.

Figures
-------

Every figure of the release run came out the same (``2026-12-23-release``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - +26.8 ps / +186.3 ps / +262.2 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - +19.0 ps / +11.8 ps / +6.3 ps
   * - Setup slack, ``shift`` at SS / TT / FF
     - +844.7 ps / +942.1 ps / +1,001.0 ps
   * - Hand-off timing in OpenSTA alone
     - within 0.06 ps of sign-off's in both modes at SS and FF
   * - Clock insertion at SS (own clock report)
     - 67.9 to 308.7 ps over 9,596 sinks of ``clk`` and ``pclk``
   * - Mean clock arrival at the registers, ``clk`` at SS / FF
     - 261.1 / 171.9 ps
   * - ``clk`` at the 824 port registers, ``func`` at SS
     - at most 19.0 ps from the mean, against sign-off's limit of 58.8 ps
   * - Static drop, worst rail (estimate)
     - 2.04% (12.9 mV)
   * - Power on the workload at SS (estimate)
     - 116.1 mW, 94.4 mW of it in the macros
   * - SLVT share
     - 3.7% (2137 of 58337)
   * - DRC, kit deck / router
     - 0 in the 61 of 304 windows of the run's draw / 0
   * - Wire length, vias
     - 458,286 um, 658,641
   * - Placed cells, utilization
     - 58,337, 58.6%
   * - Coverage, lines / branches
     - 99.6% / 99.1%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20

Layout digest
-------------

``make layout-digest`` of this build, in the report's form from 7f3158d on (placement, order, free slots,
routes):

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d  order 41a627a7394f4c26  free b41e8bc66516cea5  routes none
   base/3_3_place_gp             56773 instances  77e43425c06b9fee  order 61ca16f1503965bf  free f0cd491d81ec83f4  routes none
   base/3_4_place_resized        56773 instances  77e43425c06b9fee  order 61ca16f1503965bf  free f0cd491d81ec83f4  routes none
   base/3_place                  56773 instances  d6a0c8bb0e2de918  order 61ca16f1503965bf  free f0cd491d81ec83f4  routes none
   base/4_cts                    62918 instances  3ca616bb262c0531  order 8da314fe5cf59e63  free none  routes none
   base/5_1_grt                  63291 instances  278b5e3c25717240  order ddafe7af7ad0db4f  free none  routes none
   base/5_route                 141638 instances  9c475f56a2ef4190  order 19afad33de1f92ec  free none  routes 71ccc327ab0417c0
   base/6_final                 141638 instances  9c475f56a2ef4190  order 19afad33de1f92ec  free none  routes 71ccc327ab0417c0
   eco/6_final                  141712 instances  e8b368a2ce8e7416  order cf84030ba8d05bb2  free none  routes df727cb818d8ebe5

Every digest that was also taken of the release build (all stages but 3_4 and the base 6_final) is equal.
By the checksums in the flow's logs, the databases are equal to the release build's to the byte from
synthesis through the clock tree and from detailed routing through fill. ``5_1_grt.odb`` differs in its
bytes, with equal placement, order and route guides. Of the hand-off files, the GDS, the SPEF and the
database differ in their bytes only. The GDS files differ in their record dates and KLayout compares
their cells as equal, and the SPEF files differ in the ``*DATE`` line alone. The abstract, the four timing models, both constraint files, the netlist and the scan chain file
have the release's checksums:

.. code-block:: text

   35151166cae8fb9e35b227d41ada5169b102597b96a17d41d465222dcbc2062c  quena_rcs.lef
   4ef95fe94ce25f6e1a6cc1765b1f73cef77512cbd9816fc61764e416047c9071  quena_rcs_slow.lib
   e1e8c3f7b3f2fc9d60eb6b613d61bd162158c4d4454b576eab432d5b21b0b5cf  quena_rcs_fast.lib
   90835b1da5eeae44cd2c66f2acc7d26a4f37dd75aa1e5aaace6468d648c47dca  quena_rcs_shift_slow.lib
   a00edcdb36460923e334227f5b1b206e44f762bf5c23e0b8ffc116e8d5b2e162  quena_rcs_shift_fast.lib
   05f30728826939bf074e4e4bcbcd6eb8948faf795ce83f691f87c37a95327f4e  func.sdc
   a872d5f1a7e1d07e0345bf4e9c9f6800e822b6d3a6102bf7e13b764c86664f47  shift.sdc
   980b52d82fb396cd008b2ce5e754df875b1ae153edabd89a13051510ef3bc95f  quena_rcs.v
   f0a6bcdcd6f0fd9e7146a06192f9975da0b981855937349a1c8c302b9c532afa  quena_rcs_scan_chains.tcl

Not checked
-----------

The run used the same machine as the release build, so it shows that the flow repeats on one machine, not
across machines (``2026-12-23-database-order``). ``runs/signoff.csv`` was not renewed, since its figures
are those of the release record's ``--record`` run and every figure here is equal.
