Release 1.2: the class re-grant mend, laid out from the RTL
===========================================================

Release 1.2 adds ``MARK_EXCESS`` and ``INFO.REVISION`` and mends the re-grant of a backlogged class. It
was laid out again from its RTL rather than made as a metal-only change of release 1.1.

Re-grant slip
-------------

A class with a backlog must request the slot again from the fourth cycle after its grant. In
``rcs_requeue``, when class X's head was popped with its region empty while a descriptor of X was the
candidate, ``head_valid[X]`` was still set, so the descriptor was written to the region. In the next
cycle X's reload was waiting, and a waiting reload went ahead of the fresh pop of the class granted in
the cycle after X, whose head then landed a cycle late. Its re-grant came in the fifth cycle, and the
slot of the fourth went to an excess request, the front panel or nobody.

Such an arrival now waits one cycle in the skid and loads the empty head directly (``head_leaving``), so
a head reload is always issued in its pop's cycle and never waits behind another. The waiting-reload
select is gone. The model follows, and checks that no region is left without a head or a reload in
flight. ``make grant-spacing`` still proves the three-cycle head gap at ports 0 and 3, and the four-cycle
claim still fails with a trace.

Tests that fail before the mend
-------------------------------

The RTL before the mend is ``rtl/rcs_requeue.sv`` of da8d228, every other RTL file being that of fac5dbe.

.. list-table::
   :header-rows: 1

   * - Test
     - Before the mend
     - After
   * - model, ``test_backlogged_class_is_granted_every_fourth_cycle_beside_excess_classes``
     - fails, 869 conforming grants in 4,000 cycles, gaps of 5 and 6
     - passes, every gap 4
   * - bench ``traffic``, re-grant behind a leaving excess head, 64 trials
     - ``port 6 class 1, conforming with a backlog, was not granted at output edge 33812, four cycles
       after its last grant: the slot went to port 6 class 0``
     - 512 re-grants checked
   * - bench ``jitter``, class at one token in four cycles, I = 80 and 148, 20,000 cycles each
     - ``port 5 class 1 got 4877 grants in 20000 cycles at Q 20 and I 80, expected 4959 to 5001``
     - 5,000 and 5,000

Both bench runs ran under ``signoff run signoff/quena_rcs.toml --only design,bench``: 14 of 16 items on
the old queue, 16 of 16 on the new one. Line and branch coverage reach the new term (the run's
coverage: 513 of 515 lines, the two missed lines in ``rcs_regs.sv`` as before), and a probe in a scratch
build saw 18 cycles of it in ``traffic`` and 7,678 in ``jitter``, each followed by a direct load. A
mutant that drops ``!head_leaving[c]`` from ``accept_write`` is caught by the older traffic checks.

The bench leaves open whether the directed sweep still makes the case if the pipeline's timing moves
beyond its four phases and eight gaps. Its allowance in ``jitter`` (L/4 + Q + 3 grants) and the port
depths are derived in its comments, and only ports 5 and 6 and class 1 are measured.

ECO or new layout
-----------------

The mend changes the skid and reload control of all eight queues and removes the waiting-reload select,
so as a metal-only change it would take spare gates in eight places and leave the old logic in the
netlist, on top of release 1.2's register change, whose metal-only trial had not reached its final
report, timing or views (``2026-12-24-r12-patch-trial``). The flow lays out the block in about 1.5 hours
on this machine. So ``rtl/`` and ``tb/`` take release 1.2's changes and the mend, and the block was laid
out again with the unchanged flow. The trial's scripts and patches stay in ``eco/``. They ran at commit
da8d228, the last commit whose Makefile applies them, with ``--fuzz=0``: on a copy whose testbench had a
comment added to a context line of the first hunk, the old command applied it with fuzz 2 and exited 0
in silence, and the new one stopped with ``Hunk #1 FAILED at 20``.

Build
-----

A clean clone of fac5dbe, with ``build/`` a link to an empty folder, ran ``make handoff NUM_CORES=8`` from
00:02 UTC in 1 h 33 min 55 s. The machine:

.. code-block:: text

   processor: AMD EPYC, family 25, model 1
   processors visible: 15 of 15, memory 47 GiB
   kernel: 7.3.0-fc-v793, C library 2.41
   openroad: 26Q2 , sha256 612d115f42d6b5f4
   yosys: Yosys 0.69+post (git sha1 v0.69, Release, GNU /usr/bin/c++ 14.2.0)
   signoff: signoff 1.6d

It is not the machine kind of the release 1.1 runs (family 23), and release 1.1 was not rebuilt on it.
Global routing ended with no overflow (543,849 um) and the estimate at +25.9 ps. Detailed routing took
26 min 23 s to 0 violations. The routed base gave setup +39.6 ps and hold -2.9 ps on the ECO's own
extraction, and the ECO inserted 12 buffers for slew and load and 380 for hold (771 nets changed, its
detailed route 24 min 18 s).

Scan reorder fault
------------------

The sign-off run with ``--record`` on that layout failed ``equiv``:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed, 239 s
         fail registers: 14 of 9579 registers' next states differ from the synthesised netlist: u_calendar.bucket_scheduled[18], u_calendar.due_slot[180], ...
         fail macros: 24 of 2056 macro inputs differ from the synthesised netlist: u_calendar.gen_bank[7].u_sram.u_macro/wdata_in[0], ...
   ERROR power        the workload test=workload fails on the final netlist: BENCH FAIL, after: ERROR: bucket 18 gave 4 conforming grants within 93 cycles, ...

and ``gatesim`` passed 13 of 24. Temporary configurations that took the netlist from each saved stage
(not kept) gave ``equiv`` PASS at ``3_place`` and the same failure from ``4_cts`` on. A trace of the cone
of ``u_calendar.pending[18]`` showed that between the two stages the input of the repair buffer
``place7134``, which drove eleven functional loads of ``u_calendar.slot_events[18]`` and the port buffer
of ``scan_out[7]``, had moved to the QN net of ``u_calendar.slot[4]``, the chain's new last register.
``flow/scan_reorder.tcl`` walked back from the scan output through every buffer and moved the input of
the last one. The walk now stops at a net with other loads (commit 72f014e). The same check on the
rebuilt tree's ``4_cts`` passed 6 of 6, and the stages from the tree on were built again in the same
checkout.

Rebuild and sign-off
--------------------

The same checkout, moved to 72f014e, ran ``make handoff NUM_CORES=8`` again. Synthesis, floorplan and
placement were up to date, and the stages from the tree on took 1 h 23 min 2 s (tree 4 min 21 s, global
route 7 min 47 s with no overflow and +27.5 ps, detailed route 28 min 42 s to 0 violations). The routed
base gave setup +45.4 ps and hold -1.06 ps on the ECO's extraction, and the ECO inserted 13 buffers for
slew and load and 341 for hold (700 nets changed). Its views went into 506eab7. The abstract, the pins
and the spare places equal those of the first build.

``signoff run signoff/quena_rcs.toml -j 8 --record`` on that build renewed ``runs/signoff.csv`` (7b94940)
in 16 min, with SIGNOFF PASS (29 passed; not applicable lock, frozen, antenna, levels, record). The
checkout, moved to 7b94940, then ran ``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``. Every flow
stage was up to date (``eco: up to date``), the views were written again, and the command took 23 min
51 s:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 1 s
   PASS  slack        36 of 36 items passed, 179 s
   PASS  clocks       16 of 16 items passed, 648 s
   PASS  rtl          6 of 6 items passed, 832 s
   PASS  mutants      2 of 2 items passed, 893 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS quena_rcs: 30 passed; not applicable: lock, frozen, antenna, levels
   check_top_layer: PASS, 0 shapes above M7 in quena_rcs of build/flow/results/asap7/quena_rcs/eco/6_final.gds (layers V7 75, M8 80, V8 85, M9 90, V9 95)
   scan_shift_sim: PASS, 16 chains, 9579 registers, lengths 72 to 634
   four_state_sim: PASS, rtl 0 samples with an unknown control output, netlist 0 samples with an unknown control output
   clock_report: PASS, 0 of 9597 sinks over the limit, insertion 64.8 to 302.4 ps over 9597 sinks of clk and pclk, limit 350 ps
   vt_share: PASS, SLVT 3.6% (2118 of 58032 standard cells, taps, fill and decap left out), limit 35%
   own checks: 0 of 5 failed
   FLOORPLAN CHECK PASS
   VIEWS CHECK PASS
   handoff timing: PASS

``lock`` was not applicable in the clone, which has no locked limits beside it, and passed in the working
checkout (``signoff run signoff/quena_rcs.toml --only lock``). No single clean-checkout command at one
commit built and signed off this layout: the build inputs changed once (72f014e) and the views and
record were committed between the build and the release run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (``2026-12-24-release-1.1-second``)
     - Release 1.2
   * - Setup slack, ``func`` at SS / TT / FF
     - +35.1 / +205.6 / +275.8 ps
     - +40.2 / +209.8 / +277.1 ps
   * - Hold slack, ``func`` at SS / TT / FF
     - +22.9 / +13.9 / +3.7 ps
     - +27.7 / +14.1 / +6.3 ps
   * - Setup slack, ``shift`` at SS / FF
     - +866.8 / +1,016.9 ps
     - +841.6 / +999.6 ps
   * - Clock insertion at SS, ``clk`` / ``pclk``
     - 247.2 to 304.3 / 68.4 to 71.1 ps
     - 233.6 to 302.4 / 64.8 to 67.9 ps
   * - Clock slew at TT, worst pin
     - 54.3 ps
     - 25.1 ps
   * - IR drop, VDD / VSS
     - 2.04% / 1.47%
     - 2.05% / 1.54%
   * - SLVT share
     - 3.6% (2,119 of 58,880)
     - 3.6% (2,118 of 58,032)
   * - Power on the workload (estimate)
     - 116.1 mW
     - 115.8 mW
   * - Cells synthesized / placed, utilization
     - 51,634 / 58,880, 58.9%
     - 51,257 / 58,032, 58.7%
   * - Coverage, lines / branches
     - 99.6% / 99.1%
     - 99.6% / 99.1%
   * - Mutants, all / control
     - 28 of 30 / 20 of 20
     - 29 of 30 / 20 of 20
   * - Hand-off timing against sign-off
     - within 0.72 ps
     - within 0.17 ps

The surviving mutant makes ``depth_three`` of bucket 19, a class bucket, false at a depth of 3. That
flag only feeds ``debit_after_one``, which is read in the cycle after a grant of its own class, when
``make grant-spacing`` proves the class cannot request, so the mutant cannot change a grant.

Layout digests:

.. code-block:: text

   base/3_place                  57055 instances  5c5726fb1cbee9a9  order 5b199c269f98f397  free 3db8961d35eb137f  routes none
   base/4_cts                    62407 instances  58041d45be8cd761  order 506a69548f1ef4e8  free none  routes none
   base/6_final                 141081 instances  22bf706e248ffe88  order e1c54f54de48eee1  free none  routes 5ffbf99be241baf7
   eco/6_final                  141375 instances  58dea5aad0f59916  order e807885596fdf31f  free none  routes 5c2c7e94e7552d9f

Port registers
--------------

A short OpenROAD script, not kept, traced each signal pin of ``eco/6_final.odb`` through buffers and
logic to the first registers and took the Manhattan distance between the pin's and the register's
centres:

.. code-block:: text

   fp_in_desc   registers  128  within 20 um  115  median   10.4  worst   51.2 um  x    2.5 to   44.3
   ms_desc      registers  128  within 20 um    0  median  137.4  worst  159.3 um  x   28.6 to  111.7
   ms_valid     registers    1  within 20 um    0  median  101.3  worst  101.3 um  x   89.3 to   89.3
   prdata       registers   32  within 20 um   32  median    5.9  worst   10.2 um  x   99.2 to  104.8
   psel         registers   93  within 20 um   93  median    9.8  worst   16.0 um  x   99.2 to  104.8
   rc_desc      registers  512  within 20 um  180  median   27.6  worst   78.6 um  x    8.1 to  166.7

The plan's claim that input and output registers lie within 20 um of their pins does not hold for
``ms_*`` or the recirculation ports, and the plan now gives these places. Timing is signed off as placed.

Request time of a recirculated descriptor
-----------------------------------------

The interface's bound on when an accepted recirculated descriptor requests the slot (cycle e+2 at the
earliest, e+4 plus one cycle for each grant of its port at the latest, unless the grant of the
descriptor ahead of it in its class comes later) was reasoned from the queue and measured in a scratch
simulation, not kept, of one queue and the arbiter with bursty arrivals on port 0 and random requests
of the other ports: over about 62,000 descriptors without drops, the latest request was e+3 plus the
port's grants on the current queue, and e+4 on the queue before the mend. Of the other timing figures added
to the interface document and integration notes with this release, the reset ends and the cycle in
which a grant is counted were read from the RTL. The end of an access under way at a core reset, the
five wait states, the three ``pclk`` cycles after the sweep, the two cycles before grants see a refill
and the quantum that makes a class never conform were not checked by a run.

DRC
---

The release run's own draw and eight ``signoff run --only drc --seed N`` draws (seeds 1 to 8, each with
its own ``--out``, run beside the sign-off runs) found no violation. ``make drc-windows`` counted their
windows:

.. code-block:: text

   build/signoff/quena_rcs: 61 windows, 61 new, 61 in all
   build/signoff/drc_1: 61 windows, 39 new, 100 in all
   build/signoff/drc_4: 61 windows, 14 new, 167 in all
   build/signoff/drc_8: 61 windows, 5 new, 199 in all
   covered: 199 of 304

``runs/2026-12-25-release-1.2-drc-windows.txt`` lists the windows of each draw. Of the 105 windows never
drawn, 26 hold no signal wire, and the others lie mostly on the die's edge or over SRAM macros. The detailed router reported no violation over the
whole die.

Not run
-------

- A clean-checkout ``make signoff`` at one commit from an empty build folder.
- A second build of this layout, on this machine or another, to compare digests.
- The DRC deck in the windows listed as never drawn.
