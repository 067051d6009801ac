Quena-RCS integration notes
===========================

Quena-RCS is placed once in each of the sixteen pipelines, between the parser, the traffic manager and the
match stage. These notes give what the pipeline assembly must provide and what it receives. Ports and
registers are specified in the interface document, and the design's sizes and margins in the plan. Unless
a figure names another run, it comes from the sign-off of release 1.2 under the release bars
(``runs/2026-12-25-release-1.2.rst``).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Requirement
   * - ``clk``
     - 850 MHz (1176 ps), setup uncertainty 35 ps and hold uncertainty 8 ps.
   * - ``pclk``
     - 100 MHz, asynchronous to ``clk``.
   * - ``rst_n``
     - Active low, asynchronous at the pin, low for at least two ``clk`` periods.
   * - ``presetn``
     - Active low, asynchronous at the pin, low for at least two ``pclk`` periods.
   * - ``scan_en``
     - Low in functional operation. High shifts every chain, with ``clk`` and ``pclk`` both driven at 10 ns
       by the tester.

Either reset can be applied alone. After a core reset the calendar is cleared for 128 cycles, and APB
accesses end with ``pslverr`` until the APB side sees core-ready, at most three ``pclk`` cycles after the
sweep, so an access that starts more than 132 ``clk`` cycles and three ``pclk`` cycles after ``rst_n``
rises is not refused.
Software therefore polls a register until it reads without ``pslverr`` before it configures the shaper.
Traffic can flow from the fifth ``clk`` cycle after ``rst_n`` rises.

Both clocks enter at the centre of the south edge. The block's insertion delay at SS, measured by
``make clock-report`` on the sign-off parasitics from the ``clk`` pin to every sink, macro clock pins
included, is:

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Insertion delay at SS
     - Mean at the registers, SS / FF
   * - ``clk``
     - 9,525 registers and 18 macro clock pins
     - 233.6 to 302.4 ps (macro pins 233.6 to 246.1 ps)
     - 250.9 / 165.8 ps
   * - ``pclk``
     - 72 registers
     - 64.8 to 67.9 ps
     - 61.9 / 38.7 ps

The parser's and the match stage's trees are built to the same insertion delay, at most 350 ps at SS, so
that the ports' budgets hold across the boundary. The chip's ``clk`` tree must reach this block's pin at the
same time as it reaches the neighbours' pins.

Port timing
-----------

The block registers every input and drives every output from a flip-flop. Each budget is the time outside
the block, counted from the mean ``clk`` or ``pclk`` arrival at the block's registers, since the
neighbouring blocks' trees have the same insertion delay. Every port is timed against a
``BUFx2_ASAP7_75t_L`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside the block, ``func``
     - Outside the block, ``shift``
   * - ``fp_in_*``
     - west
     - 470 ps, both directions
     - 5 ns
   * - ``rc_*``
     - north, each port above its queue pair
     - 645 ps, both directions
     - 5 ns
   * - ``ms_*``
     - east, middle of the edge
     - 530 ps
     - 5 ns
   * - APB
     - south
     - 5 ns
     - 5 ns
   * - ``scan_in``, ``scan_out``
     - south
     - one ``clk`` period, no hold check (the ports carry nothing)
     - 5 ns
   * - ``clk``, ``rst_n``, ``pclk``, ``presetn``
     - south, centre
     - resets bounded by one period of their own clock
     - one tester period

The hand-off constraints (``func.sdc`` and ``shift.sdc``) give every value as a number. The port delays
are set against one register's clock pin (``-reference_pin``), the register whose arrival is nearest the
mean at SS and FF together, and the file names the mean arrivals it stands for. The constraints under
``constraints/`` compute the same reference when read, with a helper of the sign-off installation, and
are kept for sign-off. ``make handoff-timing`` times the hand-off netlist and parasitics with the
hand-off constraints in OpenSTA alone and compares the result with sign-off:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup, hand-off / sign-off
     - Hold, hand-off / sign-off
   * - ``func``, SS
     - +40.25 / +40.25 ps
     - +27.65 / +27.65 ps
   * - ``func``, FF
     - +277.20 / +277.12 ps
     - +6.30 / +6.30 ps
   * - ``shift``, SS
     - +841.57 / +841.57 ps
     - +23.97 / +23.80 ps
   * - ``shift``, FF
     - +999.58 / +999.58 ps
     - +6.30 / +6.30 ps

The two agree within 2 ps. They read the same parasitics and differ only in the reference register,
since sign-off picks the one nearest the mean at each corner alone, and registers with the same mean
differ a little in their early and late arrivals, which gave the 0.17 ps in ``shift`` hold at SS.

Shaper configuration
--------------------

The block does not check the shaper settings against the rules that protect the front panel. Software
keeps the port rates within 0.2997 slots a cycle in total, each port's class rates within its port rate,
every depth within the delayed-refill rule, and the front-panel backlog bound at 63 descriptors or
fewer, as the plan's section Shaper depth rules gives them. ``model/bounds.py`` computes both bounds for
a proposed setting. Quanta are rounded down to the 8.8 grid.

Pins
----

The pins are placed by ``flow/pins.tcl``: the front panel on the west edge facing its buffer column, each
pair of recirculation ports on the north edge above the channel between its two queue macros, the match
stage in the middle of the east edge, and APB, scan, clocks and resets on the south edge between the two
calendar groups, with ``clk`` on the centre line. West and east pins are on M4, north and south pins on M5
and M7. ``make check-views`` holds every pin of the abstract to its edge and layer. The full table,
generated from the committed abstract by ``make pin-table``, follows.

.. include:: pins.rst

Power
-----

VDD and VSS are taken from the chip's redistribution layer at feed points on M7, on a 30 um pitch for each
rail, with VSS offset 15 um from VDD in both directions (VDD at x, y = 5, 35, ... 155 um and VSS at
20, 50, ... 170 um in x and 20, 50, ... 140 um in y, from the die's lower left corner). Each feed point
lands on the middle strap of a bundle of seven 0.544 um M7 straps at a 0.8 um pitch. M6 straps of
0.544 um in pairs cross them, M5 straps of 0.216 um on a 2.7 um pitch reach the row rails, and the macros
have M5 straps of 0.312 um over their M4 supply pins. No layer above M7 is used.

The static drop of this block alone, with ideal supplies at the feed points and the workload's
activity, is 2.05% (12.9 mV) on VDD and 1.54% (9.7 mV) on VSS, against 3% of 0.63 V for each rail. The chip's
redistribution must therefore hold its own drop to the feed points within what the chip's budget leaves
after this block's share. These figures are estimates, because the SRAM macros' power is taken as
2.0 mW for each ``fakeram_256x64`` and 1.2 mW for each regfile, as the macros have no characterized
power. The power on the workload is 115.8 mW (estimate).

Test
----

Full scan in 16 chains. Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Chain 15 holds the
``pclk`` domain (72 flip-flops) and chains 0 to 14 the ``clk`` domain (633 or 634 flip-flops
each). ``scan_en`` high shifts every chain, with both clocks driven at 10 ns by the tester. ASAP7's scan
flip-flop has only an inverted output, so a chain inverts its data once for each flip-flop, and a chain of
odd length inverts from input to output. ``quena_rcs_scan_chains.tcl`` gives every chain's clock, length,
inversion and flip-flops in shift order, from ``scan_in`` to ``scan_out``. ``make scan-shift-sim`` shifts a
pattern through every chain of the final netlist.

In shift mode the kit's clock-gate Liberty would leave every register behind a clock gate untimed, since
its CLK to GCLK arc has a condition on ``SE`` that OpenSTA takes as always true with ``scan_en`` held high.
The stack set-up script removes that condition from the arc. The chip must time the shift mode with the
Liberty of the stack set-up, or with the same change made.

Spare cells
-----------

The layout carries 576 spare cells in 48 islands for metal-only fixes. Each island holds two ``INVx2``,
two ``NAND2x1`` and two ``NOR2x1`` cells, one ``AOI21x1``, ``OAI21x1``, ``AO22x1``, ``BUFx2``,
``DFFHQNx1`` and ``SDFHx1``, and a ``TIELOx1`` that holds all their inputs low. The kit has no mux cell,
so a 2:1 mux is an ``AO22x1`` with an inverter on its select. Islands 0 to 29 lie on a 20 um grid over the
rows. Islands 30 to 39 lie beside the arbiter, the shaper, the calendar, the output registers and the APB
file, two each in that order, and islands 40 to 47 lie inside head bands 0 to 3, two each.
``doc/spares.rst`` lists every island with its place, generated from the final layout by
``make spare-table``.

A cell is named ``spare_N_TYPE_K`` (``N`` the island, ``TYPE`` the type in lower case, ``K`` its place in
the island), the tie cell ``spare_N_tie`` and its net ``spare_N_tie_low``. The gates, the tie cells and
the tie nets are dont_touch, so repair leaves them as they are. The flip-flops are not, because a
dont_touch register stops the tree builder. Their clock pins are on the tie net and their outputs are
open, so no repair reaches them either. A fix takes a spare's pins off the tie net and onto its own nets.
A spare flip-flop's clock pin then goes to a leaf net of its domain near the island. The spares are in no
scan chain: a fix that adds a register to a chain uses the ``SDFHx1`` and records the new order in the
scan chain file.

ECO procedure
-------------

The flow's own ECO stage (``flow/eco.tcl``, variant ``eco``) starts from the routed base database
``base/6_final.odb`` and writes the final layout ``eco/6_final.odb``, from which the hand-off views are
written. It extracts the routed wires, repairs slew and load on them, then setup and hold, then slew and
load again on the placement estimate, locks every cell it has not changed around the detailed placement
of the new and resized ones, and routes. The global route is incremental and reroutes only the changed
nets, but the installed detailed router does not take the other routed wires back: with only the
changed nets' wires removed its first pass reported 2.17 million violations over the whole die, and
with nothing changed it stopped on pin access (``runs/2026-12-23-eco-kept-wires.rst``). So every signal
wire is routed again from the kept global routes. The cells, their places, the pins and the outline
stay as they were, which is what a metal-only change needs, while every routing layer changes.

A later metal-only fix starts from the final database of the release. The repository holds no database,
so the fix rebuilds it: a clean checkout of the release commit, ``make final NUM_CORES=8`` on an empty
``build/``, and ``make layout-digest``, whose line for ``eco/6_final`` must equal the release record's
(placement, order and route digests). The hand-off's ``quena_rcs.odb`` of a release build serves too
where it was kept, checked by its sha256 in the record of the run that wrote it. Two builds' databases
differ in the build folder's path that they store, so a rebuilt one is checked by its digest line. The
fix then, in scripts of its own on that database:

1. stops unless the database's digests equal the release record's;
2. takes the spare cells' pins it needs off their island's tie net and onto the nets of the fix, and
   connects a spare flip-flop's clock pin to a leaf net of its domain near the island;
3. routes the changed nets in a scratch session read from the patched DEF, with every other net made
   special and its shapes held, on M2 to M4, and splices their wiring into the patched DEF, since the
   detailed router does not hold the other wires of a routed database;
4. reads the spliced DEF into the ``6_1_fill.odb`` of a flow variant of its own and runs ``do-6_report``
   and ``do-gds`` there.

The scripts of the trial that built release 1.2's register change this way on the release 1.1 layout
(``eco/``, run at commit da8d228, ``runs/2026-12-24-r12-patch-trial.rst``) follow these steps.

It is judged by sign-off's ``frozen`` check in a configuration that includes the specification's limits
and ``signoff/quena_rcs_common.toml`` and gives its own design file and files, since included files cannot
override one another. Its ``[frozen]`` table names the release's final database as the start, with the
base layers, pins, pin order and outline kept and M5 to M7 and V4 to V6 held, as
``signoff/quena_rcs_r12.toml`` of the trial does. A spare that the fix uses keeps its place, so no ``except`` entry is needed for it; a cell
added or removed would need one with its reason.

Hand-off views
--------------

``make handoff`` writes these under ``build/handoff``, from the ECO's final layout. ``SHA256SUMS`` lists
the checksum of each, and the release record gives them.

.. list-table::
   :header-rows: 1

   * - File
     - View
   * - ``quena_rcs.odb``
     - routed database
   * - ``quena_rcs.gds``
     - layout with the standard cells merged in; the kit has no drawn layout for the SRAM macros, whose
       cells stay empty
   * - ``quena_rcs.lef``
     - abstract, pins on M4, M5 and M7, obstructions over the occupied layers
   * - ``quena_rcs_slow.lib``, ``quena_rcs_fast.lib``
     - timing models of the functional mode at SS and FF
   * - ``quena_rcs_shift_slow.lib``, ``quena_rcs_shift_fast.lib``
     - timing models of the scan shift mode at SS and FF
   * - ``quena_rcs.v``
     - final netlist without physical-only cells
   * - ``quena_rcs.spef``
     - the flow's extracted parasitics, the same as sign-off's
   * - ``func.sdc``, ``shift.sdc``
     - constraints of the two modes with every value resolved
   * - ``quena_rcs_scan_chains.tcl``
     - order, clock, length and inversion of every scan chain
   * - ``make_platform.py``
     - the stack set-up script, which cuts the installed platform to M7 and removes the clock gates'
       scan-enable arc condition

The chip times this block with ``quena_rcs_slow.lib`` and ``quena_rcs_fast.lib`` in its functional mode,
and with ``quena_rcs_shift_slow.lib`` and ``quena_rcs_shift_fast.lib`` in its scan shift mode, where
``scan_in`` reaches the first flip-flop of each chain and the last drives ``scan_out``. Each model was
written in a session with its corner alone, from the mode's constraints without their driving cells, so
that no arc carries the clock port's driver. The models rest on the SRAMs' typical-only views, so their
figures are estimates.

The abstract, the four timing models and the two hand-off constraint files are also committed under
``handoff/``. The whole sign-off run rebuilds them and its ``rebuilt`` check holds the committed copies to
the new ones. ``make check-views`` holds the views to each other and to the database: the abstract's size
equals the die, every port has the same direction and width in the abstract, the four models, the netlist
and the database, every pin lies on its edge and layer, and the netlist's instances, the SPEF's nets and
the GDS's cell references are those of the database.

Rebuilding the block
--------------------

``make signoff`` rebuilds every stage from a clean checkout. Release 1.0's layout follows the database's
order of free slots, which global placement leaves dependent on the machine while the placement itself
is equal (``runs/2026-12-23-database-order.rst``), so it is rebuilt from its own commit (00f4759), and a
rebuild on another machine can route differently. The flow puts the free slots in order
before and after global placement and before the tree, so that the layout follows only the inputs
(``runs/2026-12-23-slot-order.rst``). For release 1.1, two clean-checkout builds and a build whose free
slots were shuffled before global placement gave the same digests at every stage through the ECO's
final database (``runs/2026-12-23-release-1.1.rst``, ``runs/2026-12-24-release-1.1-second.rst``), all on
one machine. Release 1.2 has been built once, and its record gives its digests
(``runs/2026-12-25-release-1.2.rst``).
A rebuild is compared with the signed-off layout in two ways.
``make layout-digest`` prints, for each saved stage, a placement digest and digests of the database
order, the free slots and the routes, to be compared with the release record's. Sign-off's ``rebuilt``
check fails when the rebuilt abstract, models or constraints differ from the committed ones. A rebuild
that departs is a new layout and needs its own sign-off before its views replace the committed ones.

What sign-off did not check
---------------------------

Sign-off ran every check in both modes at SS, TT and FF. These parts of the block were not checked, or
only in part:

- The kit's DRC deck runs on windows of the die that sign-off draws, 61 of 304 in a run. The release
  run of 1.2 and eight draws (seeds 1 to 8) on its layout covered 199 of the 304 windows with no
  violation, and the last draw added 5 (``runs/2026-12-25-release-1.2.rst``). The 105 windows never
  drawn lie mostly on the die's edge or over SRAM macros, and 26 of them hold no signal wire. They were
  checked by the router alone, which reported no violation.
- The SRAM macros have no drawn layout. DRC and LVS take them as their LEF pins, and their timing
  views are typical only, so timing, power and drop at the macros are estimates.
- The kit has no LVS deck and no antenna rules. Sign-off traced the GDS's metal and vias to the cells'
  pins without extracting devices, and did not judge antennas.
- Equivalence was proved with ``scan_en`` low. The scan path is covered by the scan shift simulation of
  every chain on the final netlist.
- The crossings check did not search the shift mode, which only shifts the chains.
- Power comes from an activity without cell delays, so glitch power is left out.
- Nets with a non-default rule were held to the LEF's spacing, not to the rule's.
