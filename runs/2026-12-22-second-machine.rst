Sign-off on a replaced machine
==============================

This run decided whether the clean-checkout sign-off holds when the build machine is replaced. The
machine that made the earlier runs was replaced by another of the same kind, with the same tool versions
(OpenROAD 26Q2, Yosys 0.69, ``signoff`` 1.6d) and an AMD EPYC processor.

Run
---

The checkout at commit 75fa361, with ``build/`` an empty folder, ran ``make signoff NUM_CORES=8``. It
started at 11:40 and ended with exit status 2 at 14:32 (2 h 52 min, against 96 min on the earlier
machine). Detailed routing took 38 min in the base flow and 38 min again in the ECO
(``DRT-0267 ... elapsed time = 00:38:21``), against 23 min before.

Synthesis gave the same netlist (51,634 cells), and the floorplan databases up to the power grid
were the same. From global placement on, the layout differs from the earlier machine's. The ECO started
from other misses and ended with none:

.. code-block:: text

   worst slack max -20.31
   worst slack min 1.90
   tns max -42.29
   [INFO RSZ-0051] Resized 1 instances: 1 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 1 hold buffers.
   [INFO DRT-0199]   Number of violations = 0.

The command failed one check, ``rebuilt``, because the committed timing models had been written from the
earlier machine's layout:

.. code-block:: text

   FAIL  rebuilt      1 of 3 items passed, 1 s
           fail handoff/quena_rcs_slow.lib: 993 entries differ from build/handoff/quena_rcs_slow.lib: quena_rcs/fp_in_valid/capacitance (11.1829 against 10.9523), ...
           fail handoff/quena_rcs_fast.lib: 813 entries differ from build/handoff/quena_rcs_fast.lib: ...
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF FAIL quena_rcs (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, antenna, levels

The abstract was the same, since pins and outline are placed by script. Every other check passed, and so
did the project's own checks (``own checks: 0 of 5 failed``, ``FLOORPLAN CHECK PASS``).

Repeatability on one machine
----------------------------

A second build of the same commit in another work folder, ``make grt NUM_CORES=8``, ran beside it on this
machine. Its logs from synthesis to global route hold the same lines as the first build's, apart from run
times and the closing summary line. The databases differ in their bytes from the first placement step
on, which was not looked into further. The flow therefore repeats on one machine at a fixed thread count,
but the layout changes with the machine, which the earlier record did not show.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Earlier machine (``2026-12-22-clean``)
     - This machine
   * - Setup slack, ``func`` at SS / FF
     - +18.9 ps / +326.1 ps
     - +16.8 ps / +326.3 ps
   * - Hold slack, ``func`` at SS / FF
     - +18.3 ps / +4.0 ps
     - +17.6 ps / +3.2 ps
   * - Setup slack, ``shift`` at SS / FF
     - +845.0 ps / +1,001.3 ps
     - +830.7 ps / +994.1 ps
   * - Clock insertion, ``clk`` (macro pins) / ``pclk``
     - 245.7 to 308.9 ps (256.5 to 282.0) / 68.1 to 70.7 ps
     - 245.8 to 310.0 ps (256.3 to 282.8) / 67.6 to 70.6 ps
   * - ``clk`` arrival spread at the port registers
     - 33.1 ps
     - 32.9 ps
   * - Static drop, VDD / VSS (estimates)
     - 2.04% / 1.47%
     - 2.04% (12.9 mV) / 1.47% (9.2 mV)
   * - Power on the workload (estimate)
     - 116.1 mW
     - 116.1 mW
   * - SLVT share
     - 3.7% (2136 of 58265)
     - 3.7% (2136 of 58265)
   * - DRC, kit deck / router
     - 0 in 61 of 304 windows / 0
     - 0 in 61 of 304 windows / 0
   * - Wire length
     - 457,975 um
     - 458,086 um

Timing rests on the SRAMs' typical-only views and the drop and power on their fixed power figures, so
those figures are estimates.

Fix
---

The two timing models were written again by ``make handoff`` from this machine's layout and committed.
The committed views now match the layout that this machine builds. On another machine, ``rebuilt`` can
fail in the same way until the views are written from its build, and that stays open.

Mutants
-------

The ``mutants`` check passed with 28 of 30 mutants caught, as on the earlier machine. The two survivors
are in the shaper's eligibility flags of class buckets:

.. code-block:: text

   survivor 14 (all): rtl/rcs_shaper.sv:70: 'cfg_depth[b][1] && cfg_depth[b][0]' stuck at 0 ..., in the logic of u_shaper.gen_bucket[19].depth_three
   survivor 29 (all): rtl/rcs_shaper.sv:72: u_shaper.keep_after_one[10] stuck at 1

Both change a flag that the arbiter selects only in the cycles just after a grant of that class.
``depth_three`` feeds ``debit_after_one``, which is used only when the class is granted in two
consecutive cycles. ``keep_after_one`` is used in the cycle after a grant, and the eligible flag that it
gives is replaced at the next edge, while the class's head-valid copy is still low. A class is granted
again four cycles after its last grant at the earliest, so neither mutant can change a grant. These
two are taken as equivalent mutants by that reasoning, which no test or proof has checked. The
testbench asserts the four-cycle spacing of grants of one class on every run.

Second run, with the views written again
----------------------------------------

The same build ran ``make signoff NUM_CORES=8`` again with the new timing models in the work tree. Every
stage was up to date by the digests of its inputs, so the run wrote the hand-off views, ran the command
and the own checks, and ended with exit status 0 after 39 min 43 s:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed, 1 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 31 passed; not applicable: frozen, antenna, levels
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS

Its figures are those of the first run on this machine.
