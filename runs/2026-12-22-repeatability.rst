Layout repeatability across processor counts
============================================

The first build machine made a slightly different layout from the same committed inputs as the two
machines since (``2026-12-22-second-machine``), and the committed timing models then differed from its
build in 993 entries at SS. These runs looked for a setting that the flow takes from the machine rather
than from ``NUM_CORES``, on the third machine (Intel Xeon, family 6 model 85, 15 processors, 47 GiB,
OpenROAD 26Q2, Yosys 0.69, C library 2.41).

Thread counts in the logs
-------------------------

Every OpenROAD step of the base flow and of the ECO's final report prints the count it was given, and
each of them reads ``Using 8 thread(s)`` at ``NUM_CORES=8``: floorplan (2_1 to 2_4), placement (3_1 to
3_5), clock tree, global route, detailed route, fill and final report. Synthesis runs one ABC process at a
time. The ECO script (``flow/eco.tcl``) prints no count but is started with ``-threads 8`` by the flow,
like every other step. No step was found that takes its count from the number of processors.

Experiments
-----------

Each experiment built a clean clone of commit 29bb6c4 from synthesis through detailed placement
(``make place NUM_CORES=8``) in a folder of its own, and ``make layout-digest`` compared it stage by
stage with the build recorded in ``2026-12-22-third-machine``. The synthesized netlists were compared
after the clone's own path was replaced in their source attributes.

.. list-table::
   :header-rows: 1

   * - Build
     - Netlist
     - 3_1
     - 3_3
     - 3_4
     - 3_5 and 3_place
   * - Recorded (15 processors, ``OMP_NUM_THREADS`` unset)
     - 
     - 109d8efc0d06c02d
     - 77e43425c06b9fee
     - 77e43425c06b9fee
     - d6a0c8bb0e2de918
   * - ``taskset -c 0-3``: 4 of 15 processors visible
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``OMP_NUM_THREADS=3``, 15 processors
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``NUM_CORES=2`` (step 3_1 only)
     - equal
     - equal
     -
     -
     -

The third row came from a build of the main work folder that was stopped by mistake during step 3_1 and finished that step alone. Together with
the earlier run of 3_1 and 3_3 with the C library's processor-specific maths routines switched off
(``2026-12-22-third-machine``), none of the four settings changes the placement on this machine.

Result
------

The cause was not found. Neither the visible processor count, nor the OpenMP thread setting, nor the
thread count of global placement, nor the maths routines moves the layout, and synthesis gives the same
netlist. The first machine left no database and no log, only its figures, so the step at which it
departed cannot be found now. What remains untested is what that machine alone had: its processor model
(not recorded) and the exact build of the installed tools, whose version names were the same. From now
on every run record gives the machine facts that ``make signoff`` prints (``scripts/machine_facts.sh``:
processor, visible processors, C library, the OpenROAD binary's checksum and every tool version), so that
a later difference can be traced to them.

A rebuild is compared with the signed-off layout by ``make layout-digest``, stage by stage against the
digests in the run record of the release, and by sign-off's ``rebuilt`` check, which holds the rebuilt
abstract and timing models to the committed ones (the integration notes, section Rebuilding the block).
