Release 1.1 builds: leaf clock buffers, the ECO's load repair and the release run
==============================================================================

These runs took the 1.1 flow from the first build's clock slew miss (``2026-12-23-spares``) to the build
whose views release 1.1 commits. Two builds ran side by side on one machine, each with ``NUM_CORES=8``:

- A, the release run: a clean clone of commit da3f0a5 with ``build/`` a link to an empty folder, which
  ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``.
- C, the repeatability build, in a second checkout of the same commits: synthesis and floorplan as in A,
  step 3_1 at ``NUM_CORES=4``, and then ``tests/cases/shuffle_free_slots.tcl`` (seed 20261223) created
  1,500 nets and 1,500 filler instances in ``3_2_place_iop.odb`` and deleted them in a random order, so
  that global placement started from shuffled free slots. The rest ran with ``make place``, ``make cts``
  and ``make final`` at ``NUM_CORES=8``.

C ran ahead of A by about 45 minutes and showed a load miss after its ECO (below). A's ECO was stopped
while it routed, the ECO script was changed (commit 987605b, which changes ``flow/eco.tcl`` and documents
only), A's checkout was moved to that commit and the same ``make signoff`` resumed: every stage of A
before the ECO is that of the clean build of da3f0a5, and the ECO and everything after it were built at
987605b. C's ECO was run again at 987605b as well.

Leaf clock buffers
------------------

``flow/cts_post.tcl`` now takes every clock buffer that drives register clock pins back to the centre of
its sinks when it stands more than 15 um from it or has a macro between (``CLOCK_LEAF_REACH_UM``). In C
it moved 32 buffers: 25 gated leaf buffers of the front-panel prefetch entries, all across the
front-panel macros, five of queue heads and two of skid entries, 15.0 to 24.3 um each. The largest move
in the detailed placement after it was 20.4 um. After the tree the placement estimate gave setup +58.7 ps
and hold +5.81 ps (the first build: +4.8 ps hold).

On C's layout after its first ECO, ``signoff run --only clocks,electrical`` gave the clock slew at TT as
53.2 ps at its worst pin, ``u_fp_buffer.gen_prefetch[3].entry_desc[89]`` (the first build: 62.2 ps),
with no pin over the 60 ps bar, and ``clocks`` passed 16 of 16 items.

Load miss after the ECO
-----------------------

The same run failed ``electrical`` on one pin:

.. code-block:: text

   fail capacitance/func/TT: 1 pins over; worst _85574_/Y 23.4 fF (at most 23.04)
   fail capacitance/func/FF: 1 pins over; worst _85574_/Y 23.92 fF (at most 23.04)

``_85574_`` is an AOI21x1 that drives nine gates spread over 20 um. The routed base layout already loaded
it with 24.11 fF at FF on the flow's own extraction (18.64 fF of wire), and the ECO repaired slew and load
only on the placement estimate, which put the net inside its 20% margin. C's first ECO (at da3f0a5)
started from setup +32.2 ps and hold +0.29 ps on the routed base, found 70 hold endpoints, inserted 56 hold
buffers, resized one cell for slew and changed 151 nets. A scratch run of ``repair_design -slew_margin 20
-cap_margin 20`` on the extracted wires of the routed base found the capacitance miss and 25 slew
violations inside the margin, and mended them with 24 buffers in 23 nets and 2 resizes. The ECO now runs
that repair first (commit 987605b, ``doc/plan.rst``, ECO).

The ECO at 987605b
------------------

Both builds made the same repair from the same routed base:

.. code-block:: text

   worst slack max 32.20
   worst slack min 0.29
   tns max 0.00
   [INFO RSZ-0034] Found 25 slew violations.
   [INFO RSZ-0036] Found 1 capacitance violations.
   [INFO RSZ-0039] Resized 2 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 23 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 70 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 75 hold buffers.
   [INFO FLW-0970] 202 nets changed

In C the ECO script took 61 minutes, 50 min 11 s of it in the detailed route of every signal wire
(``DRT-0267 ... elapsed time = 00:50:11``, no violation left), with A's ECO beside it; the base layout's
detailed route had taken 49 min 13 s. ``make eco-frozen`` on C's layout (``signoff run
signoff/quena_rcs_eco.toml --only frozen``, 3 min 12 s) passed 3 of 3 items, with the routed base
database as its start and placement, pins and outline kept:

.. code-block:: text

   cells_added 99, cells_removed 0, cells_resized 2, cells_moved 0, nets_rerouted 32733

The 99 added cells are the 24 load and slew buffers and the 75 hold buffers; no start cell moved. All
32,733 routed signal nets count as rerouted, since the router lays every signal wire again
(``2026-12-23-eco-kept-wires``). ``signoff run --only clocks,electrical`` on C's final layout gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 625 s
   PASS  clocks       16 of 16 items passed, 2196 s

with the clock slew at TT at 54.3 ps at its worst pin, again ``u_fp_buffer.gen_prefetch[3].entry_desc[89]``,
and the mean arrival of ``clk`` at its registers 260.2 ps at SS.

Layout digests
--------------

``make layout-digest`` in each build folder gave the same lines for A and C at every saved stage, from
step 3_1 through the ECO's final database (placement, database order, free slots and routes), and the
two final DEF files are equal byte for byte:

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

C's step 3_1 ran at 4 threads and gave A's free-slot digest, so another thread count did not change the
order there. The shuffle came after it: before global placement the ordering took 2,501 nets and 2,501
instances in C (``FLW-0941``), the 1,500 of the shuffle among them. By the checksums in the flow's logs,
C's databases of steps 3_3 to 3_5 differ from A's in their bytes while their digests are equal, and from
the tree on (``4_1_cts.odb``, ``eb3e89c1e67d``) they are equal to the byte. The first
build of the 1.1 flow (``2026-12-23-spares``), made before the ordering ran ahead of global placement,
had the same digests through step 3_5 (``31ec2da1972b62f9``, order ``b988a838fa496ac2``), and its shuffled
build did not. The global route (``e39e7695b2ba``), the detailed route (``83d84f5080e7``) and the routed
base after fill (``4296f40acc40``) are also equal to the byte in A and C.

So two builds from two free-slot orders, a clean one and a shuffled one, reached the same layout
through the ECO. The third order, the second clean-checkout build of the release commit, is yet to run;
until it agrees, ``layout_repeatability`` stays in ``signoff/pending``.

Release run A
-------------

.. code-block:: text

   date: 2026-12-24 01:30:07 UTC
   commit: 987605b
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

The machine facts were taken when the hand-off views were done, after the ECO's restart. The build
started at 21:34 and the routed base was reported at 23:25 (detailed route ``elapsed time = 00:50:28``).
The first ECO was stopped at about 00:02, the second ran from 00:10 to 01:10 (detailed route ``elapsed
time = 00:49:55``), and the sign-off and the checks after it ended at 02:04. C ran beside it throughout,
and DRC draws from 01:18 on.

.. code-block:: text

   FAIL  rebuilt      1 of 7 items passed, 3 s
           fail handoff/quena_rcs_slow.lib: 2925 entries differ from build/handoff/quena_rcs_slow.lib: ...
           fail handoff/func.sdc: differs from build/handoff/func.sdc
   PASS  slack        36 of 36 items passed, 533 s
   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed, 1806 s
   PASS  mutants      2 of 2 items passed, 1896 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL quena_rcs (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9578 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9596 sinks over the limit, insertion 68.4 to 304.3 ps over 9596 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.6% (2119 of 58880 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

The report marks the run as a release. ``rebuilt`` failed because the committed views were still those of
the first 1.1 build; only the abstract was equal. The new views were committed (cb66a51), and
``signoff run --only rebuilt`` on this build then passed 7 of 7. That is the same build, not the second
clean-checkout run that release 1.1 needs.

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
   * - Hand-off timing in OpenSTA alone
     - within 0.72 ps of sign-off's (``func`` FF setup), the rest equal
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
     - 0 in the 61 windows of the run's draw / 0
   * - Wire length, vias
     - 460,577 um, 662,588
   * - Placed cells, cell area, utilization
     - 58,880, 8,335 um2, 58.9%
   * - Coverage, lines / branches; mutants caught, all / control
     - 99.6% / 99.1%; 93.3% / 100%

Hand-off views (``SHA256SUMS`` of the build):

.. code-block:: text

   5c99d089373c78a4de9ffcf6785ce285d84cec56c53068671e9104de0d558faf  func.sdc
   2a423f9a5e11444b931272f92f008dccb71c05ec5eada0cec39bd081508a12ee  make_platform.py
   cb11bad7f4452e2de4a04224bfb5bddc2889ab335a5e88e1706df28a473bd157  quena_rcs.gds
   35151166cae8fb9e35b227d41ada5169b102597b96a17d41d465222dcbc2062c  quena_rcs.lef
   ee9632cb86f0022cc4601fb33b9dfd4a3d7f43882f43acde4e77866826a9ee62  quena_rcs.odb
   d423e41bc994d6ba4bb209842ec2e09a9d04720c2af3b170314d4e8c63b0ab88  quena_rcs.spef
   ed5ecd6e66c7ed258d0a78fb33c35872c936acadc5a85e1c0248362046b7752b  quena_rcs.v
   de02ff7b785c3a262b6dec03910f37953c61f57f3c9fae68ccbb9c3aafde07a7  quena_rcs_fast.lib
   3b48f81c72b55f6ea2048f0af8088ce7ad49a9ad0e35d9e6838a7875f986d6f3  quena_rcs_scan_chains.tcl
   4af0ed66bb2fdee24c3a2228d1d2113346172788ad50410267c97063bd7fa357  quena_rcs_shift_fast.lib
   39e13b379df4b880440ef1df526358d06a3ef3b762fef13be2c65a0b68e5ddb9  quena_rcs_shift_slow.lib
   8bebe1385666badf867cf17169c6c92b50cdf7db663499e10c67048c615f9272  quena_rcs_slow.lib
   e86e2275754c8a906f4c03362c32522f7bdc551878e430ef6224d85dbc3aafd9  shift.sdc

The abstract's checksum is release 1.0's, since outline and pins did not change. ``runs/signoff.csv``
was not renewed: ``record`` passed against release 1.0's figures, and the renewal belongs to the second
release run.

DRC draws
---------

Each draw ran ``signoff run signoff/quena_rcs.toml --only drc --seed N -j 3 --out build/signoff/drc_N`` in
build C, whose final DEF equals A's byte for byte, three to five side by side; each took 22 to 31 minutes
and passed 3 of 3 items with no violation. ``scripts/drc_windows.py`` read the window files of A's
sign-off run and of each draw:

.. code-block:: text

   A's sign-off run: 61 windows, 61 new, 61 in all
   build/signoff/drc_1: 61 windows, 38 new, 99 in all
   build/signoff/drc_2: 61 windows, 32 new, 131 in all
   build/signoff/drc_3: 61 windows, 25 new, 156 in all
   build/signoff/drc_4: 60 windows, 14 new, 170 in all
   build/signoff/drc_5: 61 windows, 9 new, 179 in all
   build/signoff/drc_6: 61 windows, 9 new, 188 in all
   build/signoff/drc_7: 61 windows, 7 new, 195 in all
   build/signoff/drc_8: 61 windows, 5 new, 200 in all
   build/signoff/drc_9: 61 windows, 3 new, 203 in all
   build/signoff/drc_10: 61 windows, 1 new, 204 in all
   build/signoff/drc_11: 61 windows, 0 new, 204 in all
   covered: 204 of 304

The union grew by one window in the tenth draw and by none in the eleventh. The 100 windows never drawn, by column and row of the 19 x 16 grid with the signal wire in each (um, from the final DEF); 24 of them hold no signal wire:

.. code-block:: text

   14  3    1903.6
   13 10    1583.7
   5  9    1550.0
   11  2    1394.2
   1  8    1317.9
   11  1    1185.2
   7  2    1154.6
   5  0    1048.5
   14  0    1039.1
   11  0    1028.1
   17 12     983.8
   1 12     968.3
   17  9     932.0
   13  2     898.6
   2  3     896.3
   13  0     802.1
   3 12     760.4
   10 12     749.7
   4  2     702.3
   7  0     689.8
   8 12     648.3
   3  1     628.1
   17 13     611.0
   1 13     607.3
   1  3     601.8
   14  2     596.6
   17  8     574.0
   15 12     569.9
   3 13     559.4
   4  0     550.4
   7  1     534.1
   15 13     523.0
   14  1     508.4
   5  2     484.9
   13  1     455.4
   1 15     351.1
   5  1     333.6
   16  2     295.5
   17 15     255.2
   1 14     238.9
   4 12     238.6
   18 10     221.5
   8 13     218.3
   9 12     200.0
   17 14     192.0
   3 14     170.9
   2  2     165.2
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
   2  0      63.0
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
   0 10       0.5

What no draw reached was checked by the detailed router's own rule check over the whole die, which
ended the ECO's route with no violation (``DRT-0199 Number of violations = 0``).

The counts above came from the first version of ``scripts/drc_windows.py``, which placed one window of the
release run's draw, (11, 0), in the next column and gave one window of seed 4, (1, 14), the cell of
another. With the corrected script, seeds 1 to 11 and the release run's
draw covered 206 windows. Seeds 12 to 20 and the corrected count are in ``2026-12-24-release-1.1-second``.

