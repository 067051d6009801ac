Sign-off from a clean checkout
==============================

This run decided whether the sign-off of the ECO layout holds when every stage is built by one command
from the committed files, with the outline frozen as ``DIE_AREA`` and ``CORE_AREA`` in place of the
starting utilization.

Run
---

A fresh clone of commit 8a7e6e2 into an empty folder, with ``build/`` an ordinary empty folder, ran
``make signoff NUM_CORES=8``. It started at 06:33:51 and ended with exit status 0 after 95 min 56 s
(513 min of CPU). Stage times, from the logs' file times and the tools' own lines:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Stack set-up, synthesis, floorplan, placement, clock tree, global route
     - 22 min
   * - Detailed route (``DRT-0267 ... elapsed time = 00:23:12``)
     - 23 min
   * - Fill, final report and GDS
     - 4 min
   * - ECO (``flow/eco.tcl``), its final report and GDS
     - 28 min
   * - ``signoff run signoff/quena_rcs.toml -j 8``
     - 13 min
   * - Own checks and the floorplan check
     - 5 min

The ECO started from the routed database with the same misses as the stage-by-stage run c3-slvt, and
ended with none:

.. code-block:: text

   worst slack max -23.49
   worst slack min 1.18
   tns max -42.55
   [INFO RSZ-0094] Found 5 endpoints with setup violations.
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0046] Found 1 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The command's verdict and the project's own checks:

.. code-block:: text

   SIGNOFF PASS quena_rcs: 30 passed; not applicable: frozen, antenna, rebuilt, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9578 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9596 sinks over the limit, insertion 68.1 to 308.9 ps over 9596 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.7% (2136 of 58265 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS

The clock report's own lines give ``clk`` 245.7 to 308.9 ps over 9,524 sinks (the 18 macro clock pins
256.5 to 282.0 ps) and ``pclk`` 68.1 to 70.7 ps over 72 sinks. At the port registers the ``clk`` arrivals spread
over 33.1 ps (267.4 to 300.6 ps), at most 17.9 ps from their mean.

Figures
-------

Every figure of sign-off's report equals that of the stage-by-stage run on the c3-slvt ECO layout
(``runs/2026-12-22-signoff.rst``), and the ``record`` check passed 17 of 17 against
``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ``func`` at SS / FF
     - +18.9 ps / +326.1 ps
   * - Hold slack, ``func`` at SS / FF
     - +18.3 ps / +4.0 ps
   * - Setup slack, ``shift`` at SS / FF
     - +845.0 ps / +1,001.3 ps
   * - Hold slack, ``shift`` at SS / FF
     - +18.3 ps / +4.0 ps
   * - Static drop, VDD / VSS, feed points on M7
     - 2.04% (12.9 mV) / 1.47% (9.2 mV), estimates
   * - Power on the workload
     - 116.1 mW, of which 94.4 mW in the macros, estimate
   * - DRC, kit deck
     - 0 in the 61 of 304 windows checked
   * - Router violations
     - 0
   * - Cells, synthesized / placed
     - 51,634 / 58,265
   * - Utilization
     - 58.6%
   * - Die
     - 187.361 x 156.488 um, 29,319.7 um2

The drop and power rest on the macros' fixed power figures and the timing on their typical-only views,
so those figures are estimates.

The flow repeats exactly at ``NUM_CORES=8``. ``make handoff`` in this clone then wrote an abstract,
timing models at SS and FF and a netlist that are byte for byte those that ``make handoff`` wrote from the
stage-by-stage build. The two GDS files differ in their bytes; that was not looked into further.

Diagnosis and what followed
---------------------------

Nothing failed. The abstract and the two timing models were committed under ``handoff/`` with
``[[rebuilt]]`` entries, and ``make signoff`` now builds the hand-off views before the command runs.
The ``rebuilt`` check was seen to fail once on a bad input: with the committed abstract's height
changed to 150.000 um it gave ``fail handoff/quena_rcs.lef: differs from build/handoff/quena_rcs.lef``.

Second run, with the committed views
------------------------------------

The same clone, moved on to commit 3ec2237, ran ``make signoff NUM_CORES=8`` again. Every stage was up
to date by the digests of its inputs (``eco: up to date``), so the run wrote the hand-off views, ran the
command and the own checks, and ended with exit status 0 after 17 min 20 s:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   SIGNOFF PASS quena_rcs: 31 passed; not applicable: frozen, antenna, levels
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS

Its figures are those of the first run.
