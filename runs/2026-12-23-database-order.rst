Database order and the two routed layouts
=========================================

The repeatability runs (``2026-12-22-repeatability``) traced the two routed layouts to detailed routing,
from placements and route guides with equal digests, but found nothing that selected the outcome. These
runs looked at what that digest leaves out: the order in which the database holds its nets and
instances, and the order in which it hands out the slots of deleted ones. They ran on this machine (Intel
Xeon, family 6 model 85, 15 processors, the tool versions of ``2026-12-23-release``).

Two builds
----------

Two builds of the same inputs were compared. The release build (``2026-12-23-release``) took the one
outcome of track assignment (37969 vertical and 59978 horizontal wires). The build in the main work folder
took the other (37940 and 59741). Its step 3_1 was rebuilt at ``NUM_CORES=2`` in the repeatability runs,
and its steps 3_2 to 4_1 are the third machine's: its ``3_3_place_gp.odb`` has the checksum of the one
that the third machine wrote in the maths-routine run (sha1 848c0212b6dc).

``make layout-digest`` now prints three digests beside the placement's. The order digest covers the
names of every net and instance in database order. The free digest covers the slots that new nets and
instances would take, probed in a copy that is never written, and reads ``none`` when no slot is free.
The routes digest covers the number of wire entries of every routed net.

.. list-table::
   :header-rows: 1

   * - Stage
     - Placement (both)
     - Order, release build
     - Order, main folder
     - Free, release build
     - Free, main folder
   * - 3_1_place_gp_skip_io
     - 109d8efc0d06c02d
     - 41a627a7394f4c26
     - 41a627a7394f4c26
     - b41e8bc66516cea5
     - d11c46458dff0af6
   * - 3_3_place_gp
     - 77e43425c06b9fee
     - 61ca16f1503965bf
     - 61ca16f1503965bf
     - f0cd491d81ec83f4
     - 96eea5a11d864565
   * - 3_place
     - d6a0c8bb0e2de918
     - 61ca16f1503965bf
     - 61ca16f1503965bf
     - f0cd491d81ec83f4
     - 96eea5a11d864565
   * - 4_cts
     - 3ca616bb262c0531
     - 8da314fe5cf59e63
     - 75c40896dd9ae8ed
     - none
     - none
   * - 5_1_grt
     - 278b5e3c25717240
     - ddafe7af7ad0db4f
     - 672347de5f6f9261
     - none
     - none
   * - 5_route
     - 9c475f56a2ef4190
     - 19afad33de1f92ec
     - eeb4bb02932c08e1
     - none
     - none

The routes digests of 5_route are 71ccc327ab0417c0 in the release build and 3d25a41142aee92e in the
main folder.

The placement steps leave the same objects in the same slots, but they free other slots, in another
order. Global placement inserts buffers and removes them again while it weighs timing, and the scan
stitching in step 3_1 removes the tie cells and nets that scan replaced. Of the 543 free net slots in ``3_place.odb``, the first
527 are handed out in the same order in both builds, and the rest are not. The tree builder fills the free
slots in the order the database gives them, so the nets and buffers of the gated branches
(``u_regs.gen_counter[4]`` to ``[7]``, for example) take other places in the two builds:

.. code-block:: text

   release build                                          main folder
   clknet_2_1__leaf_u_regs.gen_counter\[4\].counter_clk  clknet_2_3__leaf_u_regs.gen_counter\[6\].counter_clk
   clknet_2_3__leaf_u_regs.gen_counter\[6\].counter_clk  clknet_2_1__leaf_u_regs.gen_counter\[4\].counter_clk
   clknet_2_0__leaf_u_regs.gen_counter\[4\].counter_clk  clknet_2_2__leaf_u_regs.gen_counter\[6\].counter_clk

The tree and every later placement are still equal, but detailed routing takes the nets in database
order, and track assignment parts there.

Clock tree step alone
---------------------

The clock tree step (``do-4_1_cts``) was run alone from saved placement databases, each in a folder of its
own, and its database compared by file checksum (the sha1 in the flow's log).

.. list-table::
   :header-rows: 1

   * - Placement database
     - Setting
     - ``4_1_cts.odb``
   * - release build
     - 3 threads, two runs
     - 3e5510f018dd01697ff4, the release build's
   * - release build
     - 6 threads
     - 3e5510f018dd01697ff4
   * - release build
     - the stack set-up from before the clock gates' arc fix
     - 3e5510f018dd01697ff4
   * - main folder
     - 3 threads, its own ``3_place.sdc``
     - 155b0c5b7ba7593c6085, the main folder's
   * - main folder
     - 3 threads, the release build's ``3_place.sdc``
     - 155b0c5b7ba7593c6085

The step repeats to the byte from one database, at 3 and at 6 threads. The two placement databases agree
in placement and order and differ in their free slots, and each gives its own clock tree database. The main folder's ``3_place.sdc`` lists two derates in another order, which changes
nothing.

Where the slots part
--------------------

On this machine the placement repeats to the byte. The builds of the repeatability runs with 4 of 15
processors visible and with ``OMP_NUM_THREADS=3`` wrote every file from 3_1 to 3_place with the release
build's checksums (``3_place.odb`` 196b16df120f), and the clean-checkout build of
``2026-12-23-clean-signoff`` wrote the same files again, and the same ``4_1_cts.odb``. Two things changed
the free slots:

- Step 3_1 at ``NUM_CORES=2`` left other free slots than at 8. The scan stitching
  (``flow/scan_stitch.tcl``) removes the unused tie cells in the order of their object handles, which
  follows their addresses in memory, and so the run's allocations. That is the likely cause, and sorting
  by name would remove it.
- Step 3_3 on the third machine left other free slots than on this machine, from a 3_1 file equal to
  this machine's to the byte and at the same thread count. The third machine's regular build and its
  maths-routine run wrote the same file there, so this is a dependence on the machine, which has no
  setting to pin.

A fix, tried and left out
-------------------------

Before the clock tree, every free slot of the nets and instances can be filled with a placeholder and
released again from the highest, so that the database hands out the slots in one order whatever their
history. The scan steps can also remove nets in name order. With both changes in a copy of the flow,
three builds were started from placements with three different orders of free slots: the release build's
and the main folder's placement databases, each through the clock tree step in a folder of its own, and a
clean build of the changed flow. They then agreed:

.. list-table::
   :header-rows: 1

   * - Stage
     - Release build's placement
     - Main folder's placement
     - Clean build
   * - 3_place, free slots
     - f0cd491d81ec83f4
     - 96eea5a11d864565
     - 8215af6c530e4527
   * - 4_1_cts, placement and order
     - 3ca616bb262c0531, e4bf279f08008721
     - the same
     - the same
   * - 5_1_grt, placement and order
     - 9631256ac3b4341d, 82a4e177a155f577
     - the same
     - the same
   * - Track assignment (``DRT-0186``)
     - 37918 and 59865 wires
     - the same
     - the same

The files still differ in the slots of instance terminals, which placeholder instances can't put in order,
since each takes two, and track assignment shows that the router does not follow them. The layout is a
third one, with 63,296 instances at global route against the release's 63,291, so the change would replace
the signed-off layout and its views. It needs a release of its own: a clean build that writes the views,
and a second clean checkout whose ``make signoff`` passes with them. It is not in the flow of release 1.0.

Result
------

The two layouts come from the database's order of free slots, which global placement leaves dependent on
the machine. Content digests don't see it, and the clock tree step turns it into a different order of
nets, which detailed routing follows. The item stays an own row in ``signoff/pending``, now with its
cause. A rebuild is compared with the release by ``make layout-digest``. Every build seen here whose
``3_place`` digests, free slots included, equalled the release build's went on to the release's layout,
and the one whose free slots differed did not.
