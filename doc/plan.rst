Quena-RCS plan
==============

Quena-RCS is the recirculation slot scheduler of one packet pipeline in a 6.4 Tb/s top-of-rack switch.
In every core cycle it grants the pipeline's single slot to the front panel or to one of eight
recirculation ports, and sends the granted descriptor to the match stage. A two-level token-bucket shaper,
per port and per pass class, reserves slots for recirculation traffic, and the front panel takes every
slot that no conforming recirculation request claims. The block is one level, ``quena_rcs``, built flat on
ASAP7 with signals and the power grid on M1 to M7.

This document is the specification of the design: its structure, the derivation of its sizes and margins,
its floorplan, clocking, power grid and test structure. What is seen at the ports and registers is in the
interface document, which is the reference for verification.

Traffic and rates
-----------------

The core runs at 850 MHz, a period of 1176 ps. A 64-byte frame takes 84 bytes on the wire with its
preamble and inter-frame gap, so 400 Gb/s of such frames is 595.2 M descriptors/s, or 0.7003 of the
850 M slots/s. The remainder, 254.8 M slots/s or 29.97%, is the most that the recirculation reservation
can take. A recirculation port at 100 Gb/s of 64-byte frames carries 148.8 M descriptors/s, one in 5.7
cycles.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Core period
     - 1176 ps (850 MHz)
   * - Front-panel load at 400 Gb/s
     - 0.7003 descriptors per cycle
   * - Recirculation reservation, total
     - at most 0.2997 slots per cycle (254.7 M slots/s)
   * - One recirculation port at 100 Gb/s
     - 0.175 descriptors per cycle
   * - Grants
     - one per cycle, 850 M slots/s

Structure
---------

.. list-table::
   :header-rows: 1

   * - Module
     - Function
     - Storage
   * - ``rcs_fp_buffer``
     - input register, 64-entry elastic buffer, four prefetch entries in flip-flops, bypass into the
       prefetch while the buffer is empty and no read is in flight
     - 2 x ``fakeregfile_64x64``
   * - ``rcs_requeue`` (8)
     - input register, two-entry skid, one queue per class in a static region of the macro, one head
       register per class, single-port access control
     - 1 x ``fakeram_256x64`` each
   * - ``rcs_shaper``
     - 8 port buckets and 8C class buckets, refill, debit
     - flip-flops
   * - ``rcs_calendar``
     - 1,024-slot wheel of bucket bitmaps, read ahead, masked clear, masked set, refill engine, sweep
     - 8 x ``fakeregfile_128x64``
   * - ``rcs_arbiter``
     - eligibility state, two-level round-robin pick, grant
     - flip-flops
   * - ``rcs_output``
     - capture of each port's picked head and of the front-panel head, final 9:1 select, output registers
     - flip-flops
   * - ``rcs_regs``, ``rcs_apb``
     - configuration and status registers in ``clk``, APB slave in ``pclk``, four-phase handshake
     - flip-flops
   * - ``rcs_sram_fp``, ``rcs_sram_queue``, ``rcs_sram_wheel``, ``rcs_clock_gate``, ``rcs_sync``,
       ``rcs_reset_sync``
     - wrappers of the macros, the clock-gate cell and the synchronizers
     -

C, the number of pass classes per port, is the parameter ``NUM_CLASSES``. Bucket b is port bucket b for
b < 8 and the class bucket of port p, class c for b = 8 + pC + c, and calendar bit b belongs to bucket b,
so a calendar entry uses 8 + 8C of its 64 bits. C is 3 (see Size).

Grant pipeline
--------------

A descriptor is granted in cycle n, the arbitrate stage. At edge n+1 each recirculation port captures the
head of the class that its first level picked, and the front panel captures its prefetch head. In cycle
n+1 the final 9:1 select feeds the output registers, so ``ms_*`` change at edge n+2.

The arbitrate loop closes in one cycle and reads only flip-flops kept in the arbiter: a copy of every
head-valid bit, every bucket's eligible flag, the front-panel prefetch occupancy, and the round-robin
pointers. The shaper computes both next eligible flags of every bucket, with and without a debit, one
cycle ahead, so the grant only selects between them. The grant also clears the winner's head-valid copy
and updates the occupancy in the same edge, so a front-panel grant leaves the front panel eligible
whenever a second prefetch entry is present.

Front-panel latency. A descriptor accepted at edge e is in the input register during cycle e, is written
into the prefetch at edge e+1, is counted by the arbiter at edge e+2, is granted in cycle e+2, captured at
edge e+3 and leaves at edge e+4. The requirement allows 6.

Prefetch depth. The buffer learns of a pop one cycle after the grant, issues the macro read in that cycle,
receives the data in the next one and writes the prefetch at the edge after it, and the arbiter counts the
new entry one edge later. A prefetch place freed by a grant in cycle n is therefore usable again in cycle
n+4, so four places sustain one grant per cycle and three would give at most 750 grants in 1,000 cycles.

Class re-grant. The queue learns of a pop one cycle after the grant, reads the next entry of the class
region, loads the head at the second edge after that, and reports the new head one cycle later, so a class
can be granted again four cycles after its last grant. A port at 100 Gb/s needs one grant
in 5.7 cycles, which one class can carry alone.

Re-entry queues
---------------

Each port's macro of 256 entries is split into C static regions of floor(256/C) entries, 64 at C = 4, one
circular queue for each class behind its head register. The single macro port serves one access a cycle.
A head reload read takes precedence over a queue write, and the write waits in a two-entry skid. Reloads
come at most once per grant of the port, and arrivals at most once in 5.7 cycles, so the skid rarely holds
more than one descriptor. ``rc_ready`` comes from a flip-flop and depends only on the skid. A descriptor
for a full class is accepted and dropped, and one with a class of C or more is accepted and discarded, so
neither ever blocks the port.

Shaper and calendar
-------------------

Each bucket holds a 16-bit token count in 8.8 fixed point, so a quantum has a resolution of 1/256 token
and a depth of up to 255 tokens fits. A bucket is eligible at one whole token. The rate of a bucket is
Q/I tokens per cycle.

The wheel has 1,024 slots, more than the longest interval of 1023 cycles, so an event never lands on the
slot that is being read. Slot s lives in macro s mod 8 at row s div 8, so consecutive slots use
different macros. Each slot is read ahead of its time and then cleared by a write of zeros under the mask
of the bits that were read, so a clear never erases an event set after the read. A clear takes its
macro's write port first. The refill engine takes one pending bucket a cycle, the lowest-numbered one
whose target lies in a macro that is not being cleared, applies the refill, and sets the bucket's bit at
slot s + I, where s is the slot at which the event was due. The schedule is therefore fixed by the due
slots, and a late refill carries no drift into the rate.

Refill delay. With every bucket due in one slot, the engine needs at most 8/7 of a cycle per bucket,
since one macro in eight is blocked by its clear in any cycle. At C = 6 there are 56 buckets, which take at
most 64 cycles plus the engine's pipeline. Port buckets have the lowest numbers and are served first, so
their delay is at most 10 cycles plus the pipeline. The interface document states the bounds as L = 16
cycles for a port bucket and 72 for a class bucket. The shortest interval, 80 cycles, is longer than the
class bound, so every reschedule is written before its slot is read. Writes of an interval below 80 are
refused.

Arming follows a level. Each bucket has a scheduled flag. Once the sweep has ended, the engine makes
pending every enabled bucket whose flag is clear, and a due event that finds its bucket disabled clears the
flag. A quick disable and enable therefore reuses the old event, and no bucket ever holds two events or
none. After a core reset the calendar is cleared by a sweep of 128 cycles on all eight write ports.

Shaper depth rules
~~~~~~~~~~~~~~~~~~

Software sets the buckets within three rules, which the testbench and the reference model use:

#. Each port's class rates sum to at most its port rate, and the port rates sum to at most 0.2997 slots
   per cycle. A quantum is rounded down to the 8.8 grid, so that the sum stays within the limit.
#. Every bucket has D of at least Q + 1 and of at least the depth that keeps delayed refills from being
   lost (below).
#. The front-panel backlog bound over the port buckets stays at 63 outstanding descriptors or fewer
   (see Front-panel buffer depth).

Two refills of one bucket can land (k - 1) I - (L - 1) cycles apart, where L is the refill-delay bound,
16 for a port bucket and 72 for a class bucket. A backlogged class spends at most one token in four
cycles and can lose three cycles at the start while its head is reloaded. With Q in 8.8 units and
c = 256 - gcd(Q, 256) the largest fraction of a token that the bucket can hold (0 for a whole Q), no
refill is lost to the cap when, for every k of 2 or more,

   256 D >= c + kQ - 256 ceil(((k - 1) I - (L - 1) - 3) / 4).

``depth_needed`` in ``model/bounds.py`` evaluates this. For a class at 100 Gb/s (I = 80, Q = 14 tokens (3584),
L = 72) it gives D = 26. With D = 15, the rule of Q + 1 alone, the reference model loses 4 of the 28
reserved slots in every 160 cycles at C = 4 when every second refill waits behind a group of buckets due
in one slot, and 8 at C = 6. With D = 26 it loses none.

Front-panel buffer depth
~~~~~~~~~~~~~~~~~~~~~~~~

The front-panel path holds 69 descriptors: the input register, 64 buffer entries and four prefetch
entries. ``fp_in_ready`` falls when 64 descriptors are outstanding (accepted and not yet on ``ms_*``),
which leaves the path's last five places for the descriptors already on their way when ready falls.

A burst of conforming recirculation delays the front panel, whose descriptors keep arriving at 0.7003 per
cycle. The bound counts, over a window that opens after the last cycle in which the front panel had
nothing to grant, the most conforming grants that the port buckets allow: each port's depth, a refill
that can be used from the window's second cycle, and later refills up to L = 16 cycles early against each
other, with at most one grant a cycle and, for a port with fewer than four classes, one grant in four
cycles for each class. The front panel is granted every other cycle of the window. Four cycles of
pipeline are added as a margin for descriptors on their way through the buffer. ``fp_backlog_bound`` in ``model/bounds.py`` computes it, and the model's tests
check it against simulated worst cases, which came out 5 to 7 below the bound. The results, from the
reference model at the commit of this document:

.. list-table::
   :header-rows: 1

   * - Port buckets (I = 80)
     - Port rate sum
     - Bound, outstanding
     - Simulated worst, outstanding
     - ``fp_in_ready`` falls
   * - 8 ports, Q = 2.988 (765), D = 4
     - 0.2988
     - 52
     - 41
     - no
   * - 7 ports, Q = 3.422 (876), D = 5
     - 0.2994
     - 59
     - 46
     - no
   * - 4 ports at Q = 2.5, D = 4 and 4 ports at Q = 3.488 (893), D = 5
     - 0.2994
     - 59
     - 47
     - no
   * - 8 ports, Q = 3.0, D = 4
     - 0.3000, above the limit
     - grows 0.0003 a cycle
     - 64 after 56,605 cycles
     - yes

The last row is the setting that the design review's finding R4 called compliant. Its port rates add up
to 0.3000, above the 0.2997 that the front panel leaves, so the backlog grows without bound. The
testbench's burst run uses Q = 2.988 instead.

APB register file
-----------------

APB3 accesses complete in the ``pclk`` domain with wait states. The APB side holds address, data and
direction stable and raises a level request. The core side synchronizes it, performs the access, and
raises an acknowledge, which the APB side synchronizes before it ends the transfer. Both return to idle
before the next access, so every crossing is either a two-stage synchronizer of a level or data held
stable under a synchronized level. A core-ready flag, low from a core reset until the calendar sweep
ends, is synchronized into ``pclk``, and while it is low accesses end at once with ``pslverr``. The core
side ignores the request after its reset until the sweep has ended and it has then seen the request low,
so an access caught by a core reset is neither repeated nor applied late.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period in ``func``
     - Period in ``shift``
     - Use
   * - ``clk``
     - ``clk``
     - 1176 ps
     - 10 ns
     - every unit but the APB interface
   * - ``pclk``
     - ``pclk``
     - 10 ns
     - 10 ns
     - APB slave interface

The clocks are asynchronous. Setup uncertainty is 35 ps and hold uncertainty 8 ps in both modes. The two
sign-off modes are ``func`` (``scan_en`` = 0) and ``shift`` (``scan_en`` = 1), in which the tester drives
both clock ports at 10 ns.

``rst_n`` and ``presetn`` are active low and asynchronous at the pins. Each is synchronized in its own
domain by three flip-flops and then acts synchronously, since ASAP7's scan flip-flops have no
asynchronous reset. The ready flip-flops take their reset from the second stage and every other
flip-flop from the third, so ready is already low in the first cycle in which the input logic is held in
reset. The synchronized reset is ORed into every clock-gate enable, so gated registers reset too.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the block's registers, since the neighbouring blocks'
trees are built to the same insertion delay.

.. list-table::
   :header-rows: 1

   * - Path
     - Budget at SS
   * - Arbitrate loop: flip-flop, two-level pick, next-state select, flip-flop
     - 1176 ps less 35 ps uncertainty, 5% derate and flip-flop overhead, about 980 ps of logic and wire
   * - ``rc_*`` pin to first flip-flop, or flip-flop to ``rc_ready``
     - 1176 - 645 - 35 = 496 ps
   * - ``fp_in_*`` pin to first flip-flop, or flip-flop to ``fp_in_ready``
     - 1176 - 470 - 35 = 671 ps
   * - Output flip-flop to ``ms_*``
     - 1176 - 530 - 35 = 611 ps
   * - Macro read, clock to flip-flop
     - 1141 ps less the read access (218 ps typical, 240 ps with the 10% derate of a typical-only view)

Every input and output is registered inside the block. Where the registers stand is given under
Floorplan, and timing is signed off as placed.

Size
----

The number of pass classes per port is the sizing parameter, 4 planned and 3 to 6 accepted. Throughput
does not change with it. The first full-size synthesis (ORFS, ASAP7, run 2026-12-21 first-placement in
``runs/``) gave these counts:

.. list-table::
   :header-rows: 1

   * - ``NUM_CLASSES``
     - Cells
     - Flip-flops
     - Area, macros included
   * - 3
     - 50,582
     - not recorded
     - 14,884 um2
   * - 4
     - 59,134
     - 11,143
     - 16,081 um2

The requirement plans about 50,000 cells, so C is 3. No logic was added to reach a size. The
specification's limits set ``cells`` at 100,000, twice the estimate, because synthesis settings alone
move the count by half. That figure bounds the netlist in sign-off's ``size`` check and does not change
the planned size. At C = 3 a
queue region holds 85 entries, a class holds 86 descriptors with its head, and a calendar entry uses 32
of its 64 bits.

The design has one level, so no flat timing across a hierarchy is needed.

RTL freeze
----------

The RTL is frozen at commit 5210533, the last change to ``rtl/`` and ``design.json``, with
``NUM_CLASSES`` = 3. That change had its reason from a failing test: the testbench found idle slots while a
front-panel descriptor waited, since one that arrived as the last buffer read landed became grantable
two cycles late. Sign-off's ``size`` check counts 51,634 synthesized cells in it,
9,578 of them registers.

The outline is frozen with it. A starting utilization of 53% at 1.2 wide to 1 high gave, in run c3-grid
(``runs/``):

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
     - Area (um2)
   * - Die
     - 187.361
     - 156.488
     - 29,319.7
   * - Core
     - 185.166
     - 154.170
     - 28,547.0

``flow/config.mk`` now gives these as ``DIE_AREA`` and ``CORE_AREA``, so the outline no longer follows
the cell count, and ``scripts/check_floorplan.tcl`` fails when either differs. The specification's limits
also carry the die area as a goal of at most 29,320 um2, which sign-off's ``goals`` check holds. From the freeze on, an RTL
change needs a reason from a report, a review or a failing test, and is recorded in ``runs/``.

Floorplan
---------

The outline is 1.2 wide to 1 high, sized for 53% starting utilization of the synthesized cells and the
18 macros (8,333 um2). At C = 3 with the front-panel change of commit 5210533 the flow gives a core of
185.17 x 154.17 um in a die of 187.36 x 156.49 um (run c3-grid in ``runs/``). This outline is frozen
with the RTL (see RTL freeze).

.. list-table::
   :header-rows: 1

   * - Group
     - Macro
     - Placement
   * - Re-entry queues
     - 8 x ``fakeram_256x64`` (16.72 x 42.0 um)
     - north row, flush with the edge, four face-to-face pairs (ports 2k and 2k+1 in pair k)
   * - Calendar
     - 8 x ``fakeregfile_128x64`` (8.36 x 33.6 um)
     - south row, flush with the edge, two groups of two face-to-face pairs either side of a 28 um gap
       that carries the clock trunk and the APB and scan pins
   * - Front-panel buffer
     - 2 x ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - west, inboard of the front-panel pins, pins facing east

The macros' pins all lie on one edge (M4), so each queue pair faces its pins into the channel between its
two macros. The eight queue macros fill the north edge, and each channel takes what the core width leaves:
(185.17 - 8 x 16.72) / 4 = 12.85 um. The plan's estimate of 14 um came from a 192 um core. A channel holds
only the input registers, ready flip-flops and skids of its two ports, about 190 um2 of cells at 36% of its
area in the placed run, and its rows keep their taps. The heads and launch registers of each pair lie in a
band 15 um tall directly south of it, which the floorplan script reserves and the placement check
measures. The arbiter, the shaper and the front-panel prefetch form one cluster at the centre. Placement puts the
output select and the ``ms_*`` registers between that cluster and the front-panel path, at x = 28.6 to
111.7 um, so they stand 86 to 159 um (median 137 um) of Manhattan distance from their pins on the east
edge. The front-panel input registers lie a median of 10 um from their pins (115 of 128 within 20 um,
the farthest 51 um), the recirculation input registers a median of 28 um from theirs (the farthest
79 um), and the APB registers within 16 um, in the final layout of release 1.2 (run
``2026-12-25-release-1.2``). Signals cross the macros on M5 to M7.

Clock tree
----------

``clk`` enters at the centre of the south edge. A buffer at the pin drives a trunk with double
spacing on M5 and M6 to the tree's root at the centre of the core, where the tree fans out in BUFx12
buffers, with clock wires estimated on M5. The macros' clock pins are taken off the tree builder's macro
tree: each macro gets a buffer of its own beside its pins, fed two levels above the nearest ungated leaf
buffer, so that the macros are clocked a little before their registers and their 50 ps input hold is met
by skew. Registers with a common enable share a clock gate behind ``rcs_clock_gate``, whose test enable is
``scan_en``. After the tree the scan chains are reordered leaf net by leaf net, latest clock arrival
first, so that no scan link captures on a later clock than it launches on. Run c3-cts gives the placement
estimate of the insertion delay at SS as 272.7 to 335.1 ps to the registers and 289.1 to 304.0 ps to the
macros, against the limit of 350 ps. On the extracted parasitics of the routed layout the latest sink is
at 358.2 ps with LVT clock cells, so the tree's buffers and clock gates take the SLVT flavour. The
latest sink then meets the limit on the sign-off parasitics, and the README's table of targets gives its
delay and the share of SLVT cells.

Legalisation after the tree can push a leaf buffer out of a narrow strip beside a macro: in the first
build of the 1.1 flow (``runs/2026-12-23-spares.rst``) the gated leaf buffer of front-panel prefetch entry
3 stood 20 um east of its registers, across the front-panel macros, and the routed net reached 62.2 ps of
slew at TT against the 60 ps bar. After the tree, every clock buffer that drives register clock pins and
stands more than ``CLOCK_LEAF_REACH_UM`` (15 um) from the centre of its sinks, or has a macro between
itself and them, is taken back to that centre, and the detailed placement that follows legalises it there
(``flow/cts_post.tcl``, messages FLW-0955 and FLW-0956).

Power grid
----------

The feed points lie on M7 on a 30 um pitch for each rail, with VSS 15 um from VDD. VDD and VSS straps of
5.0 um on M7 lay under the feed points in the first routed layout, M6 straps of 0.864 um crossed them,
M5 straps of 0.312 um reach the macros' M4 pins, and M1 and M2 carry the row rails. The deck allows at
most 0.64 um on M6 and M7, so each feed point now sits on the middle strap of a bundle of seven 0.544 um
M7 straps at a 0.8 um pitch, M6 carries 0.544 um straps in pairs, and M5 straps of 0.216 um lie on an
even 2.7 um pitch, so that every row segment reaches both rails (run c3-slvt). A strap of the kit's 0.544 um drops about 20 mV over
the 15 um between a feed point and the middle of its span, more than the 18.9 mV (3% of 0.63 V) allowed
for the whole rail, so the M7 straps were widened until the estimate held. The built grid has seven 0.544 um M7
straps for each rail in every 30 um (about 25% of M7) and eleven pairs of 0.544 um M6 straps in every
30 um (about 40% of M6). Run c3-grid gives the estimate on the placed design as 2.71% on VDD and 1.57% on VSS, with
the timer's default activity. The README's table of targets gives the sign-off figure of the final grid,
with the workload's activity and the feed points.

Scan
----

Full scan in 16 chains: one for the ``pclk`` domain and 15 balanced chains for ``clk``. Flip-flops are
mapped to plain DFFHQN in synthesis and swapped for SDFH by an odb script after the floorplan, then
stitched by location after global placement and reordered after the clock tree. No chain ends on a
synchronizer's first stage. SDFH has only an inverted output, so each chain's inversion is recorded with
its order.

Spare cells
-----------

The layout carries spare cells so that a late functional fix can be made in the metal layers alone. They
are set in islands of twelve, each with its own tie cell:

.. list-table::
   :header-rows: 1

   * - Cell
     - Per island
     - Use in a fix
   * - ``INVx2``
     - 2
     - inversion, select of a mux
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - any two-input function, with the inverters
   * - ``AOI21x1``, ``OAI21x1``
     - 1 each
     - an added term in an enable or a clear
   * - ``AO22x1``
     - 1
     - a 2:1 mux with one inverter on the select, since the kit has no mux cell
   * - ``BUFx2``
     - 1
     - a repeater or a delay on a hold path
   * - ``DFFHQNx1``
     - 1
     - a plain register
   * - ``SDFHx1``
     - 1
     - a register that a fix adds to a chain
   * - ``TIELOx1``
     - 1
     - holds every input of the island low

The islands lie on a 20 um grid over the standard-cell area, wherever an island clears the macros'
keep-outs by 2 um and stays out of the head bands, so that no point of the rows is more than about 20 um of
wire from one. The units that a late fix most often touches get two more islands each, 6 um either side
of the centroid of their registers: the arbiter, the shaper, the calendar, whose registers are mostly its
write logic, the output registers (``fp_desc`` and ``ms_desc``), and the APB file (``u_apb`` and
``u_regs``). Each head band takes two islands inside it, at a quarter and three quarters of its width, as
members of the band's region. The count is about 1% of the standard cells, the usual figure. A fix rarely
needs more than a few gates and a register in one place, and twelve cells within 20 um cover that
anywhere in the rows, with twice as many near the units above.

``flow/spares.tcl`` inserts the islands after global placement, and detailed placement then legalizes them
with the rest. Their names are ``spare_N_CELL_K`` and ``spare_N_tie``, with ``N`` the island. Every
input, the flip-flops' clock pins too, is on the island's tie net ``spare_N_tie_low``, and every output is
left open. The gates, the tie cells and the tie nets are dont_touch. The flip-flops are not, because a
dont_touch register stops the tree builder. No repair reaches them, since their clock pin is tied and
their outputs are open. The spares are in no scan chain, and the floorplan check counts them apart from
the functional registers.

A trial of release 1.2's register change as a metal-only change of the release 1.1 layout drew on two
islands: island 32 beside the ``EXCESS_ENABLE`` bits, and island 3 beside ``ms_desc[64]``
(``runs/2026-12-24-r12-patch-trial.rst``). The islands placed for the output registers
stand at the centroid of ``fp_desc`` and ``ms_desc``, but the upper half of ``ms_desc`` is placed on the
west side beside ``fp_desc``, about 125 um from them, so a fix at the match-stage output draws on grid
islands. This is a weakness of the spare plan: the next base should place output-register islands by the
registers of each half of ``ms_desc``.

Repeatable layout
-----------------

A new net or instance takes the slot in the database that the last deleted one left, and detailed
routing takes the nets in database order. Global placement leaves the order of the free slots dependent
on the machine and the thread count, so two builds with equal placements can route differently. The
flow fills every free net and instance slot, including deleted slots above the highest object alive,
and hands them back from the highest, so that the objects created after it take the slots in a fixed
order. It does so before global placement, whose buffers take slots too, after it in the step that
inserts the spares, and before the clock tree. The scan steps remove nets in name order.

Calendar write path
-------------------

Each of the calendar's event registers (``slot_events``) drives the write mask of all eight banks when a
slot is cleared, and the path then passes ten cells before the macro's 50 ps setup, against a macro clock
that is about 43 ps early for the macros' input hold. In release 1.0 the register was an SDFHx1 driving
18.8 fF with a 244 ps slew after routing, and the routed base layout missed setup by 23.5 ps on it
(record ``runs/2026-12-22-margins.rst``). The placement and global-route estimates of that net left it
more than 20 ps inside the repair margin, so repair did not act, and the scan flip-flops' larger sizes are
kept from repair with the rest of the SDF cells. The flow therefore gives the 32 event registers (one for each bucket) the
SDFHx3 before the tree is built.

ECO
---

The ECO stage (``flow/eco.tcl``) repairs the routed base layout on its own extraction. It repairs slew
and load with a 20% margin on the extracted wires, then setup and hold with margins of 20 and 8 ps, then
slew and load again on the placement estimate, locks every unchanged cell around the detailed placement
of the new and resized ones, and routes every signal wire again from the kept global routes (the
integration notes, ECO procedure, give why the router does not keep the other wires). The repair of slew
and load on the extracted wires came in after the first build of the 1.1 flow with the leaf-buffer fix:
an AOI21x1 whose net the routed base layout already loaded with 24.1 fF, against its 23.04 fF limit, kept
23.4 fF at TT and 23.9 fF at FF after the ECO, since the placement estimate put it inside the margin
(``runs/2026-12-23-release-1.1.rst``).

Stack set-up
------------

``flow/stack/make_platform.py`` copies the installed ASAP7 platform into ``build/platform`` at build time
and removes M8, M9, V7 and V8 (and V9 and the pad layer above them) from the technology LEF, the track
set-up, the extraction rules and the RC set-up. Routing and the grid end at M7. The kit's DRC and LVS
decks are used unchanged. The script also removes the condition on ``SE`` from the clock gates' falling
CLK to GCLK arc in the sequential Liberty files. With ``scan_en`` held high that condition is always true,
and OpenSTA then disables the gate's rising arc, so that no register behind a gate is timed in shift mode.
Functional timing does not change, since the condition is never constant with ``scan_en`` low, and a
build through the clock tree gave the same netlist and layout digests with and without the change.
``scripts/check_top_layer.py`` reads the final GDS and fails if any shape lies on
a layer above M7.

Verification
------------

The reference model in Python (``model/``) is cycle-level at the level of grants and is checked by its
own tests. The self-checking testbench (``tb/``) is written from the interface document. Its runs cover
ordinary traffic, each reset alone in mid-traffic and in mid-access with an access in the first cycle
after it, the calendar at its smallest and largest intervals with every bucket due in one slot, bucket
enable and disable in traffic, class errors and drops, full buffers, the front panel alone at full rate,
and a sustained workload that prints ``FIGURE grants_per_kcycle`` and ``FIGURE fp_latency_cycles`` and
gives the activity for power.

The class re-grant spacing is proved rather than simulated, since two of the shaper's flags depend on it.
A bucket's flags for a debit in the cycle after its own grant (``keep_after_one``, ``debit_after_one``)
are read only in the cycle after a grant of its class, and they can change a grant only through that
class's request in that cycle or the next. ``make grant-spacing`` runs SymbiYosys on one re-entry queue
and the arbiter (``tb/formal/``), with the other ports' head loads and every eligibility, excess and
front-panel input free, and proves by k-induction that the arbiter's head-valid copy of a class stays low
for three cycles after its grant, at ports 0 and 3. A claim of four cycles fails with a trace, which shows
that the bound is reached. Mutants of those two flags therefore cannot change a grant.
