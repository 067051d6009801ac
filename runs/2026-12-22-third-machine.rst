Sign-off in one run on a third machine
======================================

This run decided whether one ``make signoff`` from a clean checkout passes with the committed hand-off
views in place, now that the build machine has been replaced a second time. The machine has an Intel Xeon
processor (family 6, model 85, with AVX-512) under KVM, 15 cores, and the same tool versions as before
(OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d).

Run
---

The checkout at commit 369a6bb, with ``build/`` an empty folder, ran ``make signoff NUM_CORES=8``. It
started at 18:04 and ended with exit status 0 after 3 h 07 min 41 s. Commit eed28f8, which adds the grant
spacing proof and ``make layout-digest`` and changes no input of the flow or of sign-off, landed while it
ran. Stage times, from the logs' file times and the router's own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Stack set-up, synthesis, floorplan, placement, clock tree, global route
     - 44 min
   * - Detailed route (``DRT-0267 ... elapsed time = 00:46:10``)
     - 53 min
   * - Fill, final report and GDS
     - 6 min
   * - ECO (``DRT-0267 ... elapsed time = 00:41:23``), its final report and GDS
     - 56 min
   * - Hand-off views
     - 1 min
   * - ``signoff run signoff/quena_rcs.toml -j 8``
     - 23 min
   * - Own checks and the floorplan check
     - 5 min

The ECO started from the same misses as on the previous machine and ended with none:

.. code-block:: text

   worst slack max -20.31
   worst slack min 1.90
   tns max -42.29
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.

The hand-off views that ``make handoff`` wrote are byte for byte the committed ones, which the previous
machine wrote. The command's verdict and the project's own checks:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 31 passed; not applicable: frozen, antenna, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9578 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9596 sinks over the limit, insertion 67.6 to 310.0 ps over 9596 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.7% (2136 of 58265 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS

Figures
-------

Every figure of sign-off's report equals that of the previous machine's run
(``2026-12-22-second-machine``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / TT / FF
     - +16.8 ps / +272.1 ps / +326.3 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - +17.6 ps / +10.6 ps / +3.2 ps
   * - Setup slack, ``shift`` at SS / FF
     - +830.7 ps / +994.1 ps
   * - Clock insertion at SS, ``clk`` / ``pclk`` (own clock report)
     - 245.8 to 310.0 ps / 67.6 to 70.6 ps
   * - ``clk`` arrivals at the 824 port registers, SS
     - spread 32.9 ps, at most 17.6 ps from the mean (own clock report); 19.7 ps from the mean in
       ``func`` against sign-off's limit of 58.8 ps
   * - Static drop, worst rail (estimate)
     - 2.04% (12.9 mV)
   * - Power on the workload at SS (estimate)
     - 116.1 mW, 94.4 mW of it in the macros
   * - SLVT share
     - 3.7% (2136 of 58265)
   * - DRC, kit deck / router
     - 0 in the 61 of 304 windows that the deck ran on / 0
   * - Wire length
     - 458,086 um
   * - Coverage, lines / branches
     - 99.6% / 99.1%
   * - Mutants caught, all / control
     - 28 of 30 / 20 of 20

Timing rests on the SRAMs' typical-only views and the drop and power on their fixed power figures, so
those figures are estimates.

Repeatability across machines
-----------------------------

This machine builds the layout of the previous one (an AMD EPYC), while the first machine built another
(``2026-12-22-clean``: ECO start at -23.49 ps, wire 457,975 um). The cause is not known. To test whether
the C library's processor-specific maths routines play a part, placement steps 3_1 and 3_3 were run again
from this build's databases with those variants switched off
(``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,-AVX512F,-AVX``), and each gave the same placement as the
build. They are therefore not the cause on this machine. The digest of each saved stage
(``make layout-digest``) is given here so that a later build can find the first stage at which it
departs:

.. code-block:: text

   base/3_1_place_gp_skip_io     57300 instances  109d8efc0d06c02d
   base/3_3_place_gp             56773 instances  77e43425c06b9fee
   base/3_4_place_resized        56773 instances  77e43425c06b9fee
   base/3_place                  56773 instances  d6a0c8bb0e2de918
   base/4_cts                    62918 instances  3ca616bb262c0531
   base/5_1_grt                  63291 instances  278b5e3c25717240
   base/5_route                 141638 instances  9c475f56a2ef4190
   base/6_final                 141638 instances  9c475f56a2ef4190
   eco/6_final                  141639 instances  2a043ea33d89d114

Survivors of the mutants
------------------------

The two surviving mutants change ``keep_after_one`` and ``debit_after_one`` of two class buckets. These
flags are read only in the cycle after a grant of their class and can change a grant only through that
class's request in that cycle or the next. ``make grant-spacing`` (``tb/formal/``, commit eed28f8) proves
by k-induction, for one re-entry queue against the arbiter with every other input free, that the
arbiter's head-valid copy of a class stays low for three cycles after its grant, and a claim of four
cycles fails with a trace:

.. code-block:: text

   port0: DONE (PASS, rc=0)
   port3: DONE (PASS, rc=0)
   hold4: summary:   failed assertion grant_spacing._witness_.check_1190 at grant_spacing.sv:131.9-131.33 step 17
   hold4: DONE (FAIL, rc=0)
   grant spacing: 0 of 3 tasks failed

The class's request is therefore low wherever the mutated flags could act, so both mutants are
equivalent. The proof covers ports 0 and 3, the ports of the two mutated buckets, and the others are the
same generate block.

Record of the figures
---------------------

The same build then ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--record``. Every stage was up to date,
so it wrote the hand-off views again (``rebuilt`` 3 of 3), ran the command and the own checks, and ended
with exit status 0 after 34 min. It renewed ``runs/signoff.csv`` from this layout, which changed four
figures from the first machine's: setup slack 0.018896 to 0.016825 ns, hold slack 0.004047 to 0.003247 ns,
power 116.065 to 116.066 mW and wire length 457,975 to 458,086 um.

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS quena_rcs: 30 passed; not applicable: frozen, antenna, levels, record
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS

A clean clone of commit 9cf6f8a ran ``.ci/run`` with an empty home folder and passed 7 of 7 stages in
25 min 40 s, the grant spacing proof among them.

Not run
-------

Nothing was left out of the sign-off run. Only one build was made on this machine, so its repeatability
here rests on the previous machine's check, in which two builds gave the same logs.
