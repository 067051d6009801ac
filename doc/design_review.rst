Quena-RCS design review
=======================

The plan was reviewed before design work by reviewers who had only the requirements and the plan. Each
row gives the failing case that a reviewer showed, its severity, the fix now in the plan or the reason for
none, and the bench run or flow run that covers it. Bench runs are named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Class c holds H in its head and D1 alone in its region. H is granted and the reload of D1 is issued,
       so the region reads as empty. D2 arrives, bypasses into the head on the edge on which D1 lands, and
       one descriptor is lost. The front-panel bypass has the same window while its last buffer entry is
       read.
     - serious
     - Bypass only when the region or buffer is empty and no read is in flight.
     - ``traffic``, directed cases for both windows, checked for loss and order
   * - R2
     - A single front-panel head-valid bit, cleared by a grant and set again two edges later, limits the
       front panel to one grant in two cycles (425 M/s against 595 M/s).
     - serious
     - Four prefetch entries, with the occupancy kept and updated inside the arbiter.
     - ``fp_rate`` at full rate and at 0.70, ``workload`` (``grants_per_kcycle``)
   * - R3
     - Port 0 reserves 10 Gb/s for class 0 and 50 Gb/s for class 1 and receives 30 Gb/s of class 0. The
       class 0 region fills, and a ready that followed the region would hold class 1 to about 17 Gb/s.
     - serious
     - A descriptor for a full class is accepted, dropped and counted per class. ``rc_ready`` depends only
       on the skid.
     - ``overload``, class 1 rate and class 0 drop count
   * - R4
     - With D = 7 below Q = 44.8 a 100 Gb/s port receives 16 Gb/s. Eight ports with D = 7, Q = 7 and
       I = 187 can take 112 slots in a row and overflow the 68 places of the front panel. A lowered D
       did not cap the count until the next refill.
     - serious
     - D of at least Q + 1, a front-panel burst bound over the port buckets, port rates within
       254.7 M slots/s, and a DEPTH write caps the count at once.
     - ``burst`` (I = 80, Q = 3, D = 4 at full load, ``fp_in_ready`` never falls; DEPTH lowering)
   * - R5
     - At C = 6 with every bucket due in one slot and I = 64, the last reschedule is written after its
       slot is read and is then erased by the clear, so the bucket never refills again.
     - serious
     - I from 80 to 1023 with smaller writes refused, the engine skips a bucket whose target macro is being
       cleared, and a clear writes zeros only under the bits that were read.
     - ``calendar``, every bucket due in one slot at I = 80 and at 1023
   * - R6
     - Arming on the enable write gives a bucket two events after a quick disable and enable, and none
       when it is enabled during the sweep.
     - serious
     - Arming follows a level through a scheduled flag per bucket.
     - ``enable``, rates after a toggle within one interval and after an enable during the sweep
   * - R7
     - Configuration registers behind a clock gate whose enable is a write strobe see no edge during reset
       and keep their values.
     - serious
     - The synchronized reset is ORed into every clock-gate enable, and each reset lasts at least two
       periods of its clock.
     - ``core_reset``, every register's reset value after a reset in traffic
   * - R8
     - An APB access during a core reset hangs and then takes effect, and a core reset inside the
       acknowledge window repeats the access.
     - serious
     - A core-ready flag synchronized into ``pclk`` ends accesses with ``pslverr`` while it is low, and
       the core side ignores the request until it has seen it low.
     - ``reset_access``
   * - R9
     - The ready flip-flops and the input registers reset on the same edge, so a descriptor accepted in
       that cycle is lost.
     - minor
     - Ready flip-flops reset from the second synchronizer stage and the rest from the third.
     - ``core_reset``, traffic offered across the reset edge
   * - R10
     - A class whose bucket is disabled or has a zero quantum, with ``EXCESS_ENABLE`` clear, is never
       served and holds its descriptors for good.
     - minor
     - A class that can never conform is served from idle slots whatever ``EXCESS_ENABLE`` says. The same
       holds when its port bucket is disabled or has a zero quantum.
     - ``enable``, a disabled class drains in idle slots
   * - R11
     - The 14 um channels between queue macros cannot hold two ports' heads, skids, launch registers and
       control.
     - serious
     - The channels keep only input registers, ready flip-flops and skids. Heads and launch registers go in
       a band south of each pair.
     - placed run, density map and the placement check
   * - R12
     - The 350 ps insertion delay was counted against the 496 ps left for ``rc_ready``.
     - none
     - Port budgets count from the mean clock arrival at the block's registers. Ready still comes straight
       from a flip-flop beside the pin.
     - sign-off timing in ``func`` at SS
   * - R13
     - 8,000 um2 of cells and 8,330 um2 of macros in 190 x 158 um is 54.4%, not 53%.
     - minor
     - The estimate is 192 x 160 um. The outline was fixed at RTL freeze at 187.361 x 156.488 um
       (``doc/plan.rst``, RTL freeze).
     - first full pass

Second review
-------------

A second review of the plan, by reading alone, brought four more cases. Each was worked through the
reference model and the testbench against the design as it stood.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A minimum-length core reset ends while the request is low, so the "seen it low" guard is already
       met. The APB side still sees core-ready high, raises a write, and the core performs it during the
       sweep. The access then ends with ``pslverr``, yet the register has changed. A request that was
       high across the reset passes the same way, since the reset clears the request synchronizer.
     - serious
     - The core side ignores the request until the sweep has ended and it has then seen the request low.
       The APB side has withdrawn any refused request by then.
     - ``reset_access``, ten minimum-length resets with a write raised in the next ``pclk`` cycle, each
       checked for no effect
   * - S2
     - The rule that the port buckets' D + Q sum to 56 or less forbids ordinary splits of the full
       reservation: seven equal ports at I = 80 need 63.
     - serious
     - The rule is replaced by the front-panel backlog bound of the plan (Front-panel buffer depth),
       which counts one grant a cycle and unrounded quanta. Seven equal ports stay at 59 outstanding
       descriptors, below the 64 at which ``fp_in_ready`` falls, so the 69 places suffice.
     - reference model tests of the bound against simulated worst cases; ``burst`` at full load
   * - S3
     - A class at 100 Gb/s with I = 80, Q = 14 and D = 15, whose every second refill waits about 40 cycles
       behind other buckets, loses 3 tokens to the cap in each 160 cycles and gets 25 slots instead of 28.
     - serious
     - The refill engine serves the lowest-numbered pending bucket, so port buckets come first and wait at
       most 16 cycles. Each bucket's depth follows the delayed-refill rule of the plan (D = 26 here).
     - ``jitter``, the class at D = 28 with bunched refills gets its rate; reference model tests
   * - S4
     - The layout of a 64-bit recirculated descriptor on the 128-bit ``ms_desc`` was not defined, so the
       upper half could carry another packet's fields.
     - serious
     - A recirculated descriptor occupies ``ms_desc[63:0]`` and the upper half is zero, as the interface
       document states. Every ``ms_*`` bit is zero in an idle slot.
     - every bench run checks all 128 bits of every output in every cycle

The reference model also showed that the setting which finding R4 called compliant (Q = 3.0 on eight ports
at I = 80) reserves 0.3000 slots a cycle, above the 0.2997 that the front panel leaves, so the front-panel
backlog grows without bound. The burst run uses Q = 2.988 instead.

Release 1.1 review
------------------

The plan for release 1.1 (spare cells, a layout that does not depend on the machine, an ECO that keeps
the routed wires) was reviewed in the same way before the flow was changed.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R14
     - The floorplan check counts every SDFH cell as a chain member and every register as a scan
       register, so a spare flip-flop kept out of the chains fails it and ``make signoff`` with it. A
       dont_touch spare flip-flop also stops the tree builder.
     - serious
     - The check counts ``spare_*`` cells apart and holds them to tied inputs, open outputs and no
       chain. The spare flip-flops take no dont_touch.
     - ``make check-floorplan-cases``: the planted unchained register ``floorplan_unchained_register``
       fails the check with the spares present (``2026-12-23-spares``)
   * - R15
     - Spares with tied inputs and open outputs raise no structure finding, and an ``allow`` entry that
       matches nothing fails ``structure``.
     - serious
     - No entry is added unless a run reports the finding. None was reported, so none was added.
     - ``structure`` on the placed spares and in the sign-off of the first 1.1 build, 7 of 7 with the
       two existing entries (``2026-12-23-spares``)
   * - R16
     - Put in the release configuration, ``frozen`` would run in every release, and its start database
       is not in the repository.
     - serious
     - A second configuration, ``signoff/quena_rcs_eco.toml``, includes the release one and adds
       ``[frozen]`` against the routed base database of the same build. Unchanged cells are locked
       around the ECO's detailed placement. A later ECO starts from the final database rebuilt from
       the release commit and checked by its digest (integration notes, ECO procedure).
     - ``make eco-frozen``: 3 of 3, no start cell moved or removed (``2026-12-23-spares``)
   * - R17
     - Spares, their ties and any placement change alter the database before the tree, and cells
       created before the slots are put in order take them unordered, so a proof of the order made
       before the spares proves the wrong flow.
     - serious
     - The spares are inserted in the step that puts the slots in order, after it, and the comparison
       of builds from three free-slot orders runs on the final flow.
     - ``make layout-digest`` on three builds of the flow (``2026-12-23-slot-order``): another thread
       count gave the same layout through the routed base; slots shuffled before global placement did
       not, so the ordering now also runs before that step. On the final flow a clean-checkout build and
       a build with step 3_1 at 4 threads and its free slots shuffled before global placement
       (``tests/cases/shuffle_free_slots.tcl``) have equal digests at every stage through the ECO's
       final database (``2026-12-23-release-1.1``), and so has the second clean-checkout build of the
       release commit (``2026-12-24-release-1.1-second``)
   * - R18
     - The DRC check draws 61 of the 304 windows, weighted by their wiring, so drawing every window
       cannot finish in a session.
     - serious
     - At least sixteen plain seeds, the union of their windows recorded, and every window never drawn
       listed with its wiring and the router's whole-die check named as what covered it.
     - ``signoff run --only drc --seed N`` on the 1.1 layout, seeds 1 to 20, all clean, and ``make
       drc-windows``: 220 of 304 windows with the release run's draw, the 84 others listed
       (``2026-12-24-release-1.1-second``)
   * - R19
     - Release 1.2: the detailed router does not hold the other wires of a routed database. With only the
       changed nets' wires destroyed it reported 2.17 million violations, and it moves neighbours and
       clock trunks, so the change would alter every metal mask.
     - serious
     - The changed nets are routed in a scratch session read from the patched DEF, with every other net
       special and its shapes held, and their wiring is spliced into the patched DEF (``eco/route.py``).
     - ``[frozen]`` of ``signoff/quena_rcs_r12.toml`` with ``layers`` held and at most 60 nets
       rerouted: PASS, 19 nets rerouted, 0 cells changed, on the spliced database of a hand run
       (``2026-12-24-r12-patch-trial``). Release 1.2 was then laid out from its RTL
       (``2026-12-25-release-1.2``)
   * - R20
     - Layers chosen after the route hold nothing, and a full re-route is a new layout.
     - serious
     - The scratch session routes on M2 to M4 with M1 pin access. M5 to M7 and V4 to V6 are held, a net
       that gains a pin keeps its wires and gets a branch to its existing pin nearest the new ones, and a
       net that loses a pin is routed again only when its whole wire lies on M1 to M4.
     - ``frozen`` with ``layers`` = M5, M6, M7, V4, V5, V6: PASS on the spliced database of a hand run
       (``2026-12-24-r12-patch-trial``)
   * - R21
     - The change's configuration cannot include the release configuration, since included files cannot
       override one another.
     - serious
     - ``signoff/quena_rcs_r12.toml`` includes the locked limits and ``signoff/quena_rcs_common.toml`` and
       gives its own design, files, ``[frozen]`` and goals.
     - ``signoff validate`` and ``--only lock`` pass; ``--only frozen`` on release 1.1 read back from its
       DEF: 10 of 10 items, 0 nets rerouted (``2026-12-24-release-1.1-rebuild``)
   * - R22
     - The new output term escapes the ready reset: the ``ms_*`` registers reset one edge before
       ``grant_conforming`` and the new bit, so an OR at the D pin of ``ms_desc[64]`` gives 1 with
       ``ms_valid`` low after a core reset that follows an excess grant.
     - serious
     - The term sits inside the ready reset in the RTL. In the patch it is taken from the D net of
       ``ms_recirc``, which the ready reset already holds low.
     - the core_reset run resets the core one to three cycles after a marked excess grant, and the
       release 1.2 sign-off's ``equiv`` and ``rtl`` (``2026-12-25-release-1.2``)
   * - R23
     - One scan chain record cannot serve both releases: the new register lengthens its chain and
       changes its inversion.
     - serious
     - The patch writes release 1.2's chain record beside its results, and release 1.1's stays as it is.
       The register joins a 633-register chain between two registers of its own leaf clock net.
     - release 1.2 was laid out from its RTL, so its chains are stitched and recorded by the flow and
       checked by its own scan shift simulation (``2026-12-25-release-1.2``)
