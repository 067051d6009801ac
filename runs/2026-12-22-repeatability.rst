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

Detailed routing
----------------

The release build (``2026-12-23-release``) then showed where two builds part. It ran on this machine
from commit d3da44d, and its digests of every stage from 3_1 to global route equal the recorded ones. The
route guides of ``5_1_grt.odb`` are equal too (a digest over every net's guide boxes: 14da428a8a011eaf in
both builds). The detailed router's logs agree through pin access and part at track assignment:

.. code-block:: text

   third machine, 2026-12-22:  [INFO DRT-0186] Done with 37940 vertical wires in 7 frboxes and 59741 horizontal wires in 6 frboxes.
   release build, 2026-12-23:  [INFO DRT-0186] Done with 37969 vertical wires in 7 frboxes and 59978 horizontal wires in 6 frboxes.

From there the routes differ, and the ECO started from other misses. The release build's ECO started at
-23.49 ps, hold +1.18 ps and TNS -42.55 ps, the figures with which the first machine's ECO started
(``2026-12-22-clean``), while the third machine's started at -20.31 ps, +1.90 ps and -42.29 ps. The
detailed router therefore has at least two outcomes from the same database, the same guides, the same
binary and the same thread count on one machine, and what looked like a dependence on the machine is a dependence of
detailed routing on the run. Track assignment works on its frames in parallel, so the order in which threads finish,
or the addresses at which objects lie, can decide ties.

To find what decides between the outcomes, detailed routing was run again from the release build's
``5_1_grt.odb`` four times at 3 threads, in folders of their own: twice with address space randomization
switched off (``setarch -R``) and twice with it on. All four gave the release build's track assignment
(37969 vertical and 59978 horizontal wires) and were then stopped. Neither the thread count nor address
randomization produced the other outcome in these runs, so what selects it was not found. The builds of
the second and third machines gave the one outcome (``2026-12-22-second-machine`` and
``2026-12-22-third-machine``), and the first machine's build and the release build gave the other.

Result
------

The placement does not depend on the processor count, the OpenMP setting, the thread count or the maths
routines, and synthesis gives the same netlist. The layouts part in detailed routing, at track
assignment, from equal placement and equal route guides, and the router gives either outcome on one
machine. The setting that selects it was not found, so the cause cannot be pinned, and the item stands as
an own row in ``signoff/pending``. From now on every run record gives the machine facts that
``make signoff`` prints (``scripts/machine_facts.sh``: processor, visible processors, C library, the
OpenROAD binary's checksum and every tool version).

A rebuild is compared with the signed-off layout by ``make layout-digest``, stage by stage against the
digests in the run record of the release, and by sign-off's ``rebuilt`` check, which holds the rebuilt
abstract, timing models and hand-off constraints to the committed ones (the integration notes, section
Rebuilding the block). A rebuild whose routing parts from the release gives other views and needs its own
sign-off.

What selects the outcome was found later, outside the router. The two builds differ from placement on in
the order of their free database slots, which the placement digest does not see
(``2026-12-23-database-order``).
