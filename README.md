# Quena-RCS

Quena-RCS is the recirculation slot scheduler of one packet pipeline in a 6.4 Tb/s top-of-rack switch. In
every core cycle it grants the pipeline's single slot to a front-panel packet or to one of eight
recirculation ports, and passes the granted descriptor to the match stage. A two-level token-bucket
shaper, per port and per pass class, reserves recirculation slots, and the front panel takes every other
slot. The block is one flat level, `quena_rcs`, in SystemVerilog, built with OpenROAD-flow-scripts on
ASAP7 with the metal stack cut to M7, at 850 MHz at the slow corner: about 50,000 cells and 18 SRAM
macros.

![routed layout of release 1.1, M4 to M7](runs/2026-12-23-release-1.1-routed.png)

Release 1.1 is commit cb66a51. A clean checkout of that commit on an empty build folder gave **SIGNOFF
PASS** (31 checks, 3 not applicable) under the release bars, with the project's own checks, the floorplan
check, the views check and the hand-off timing passing (`runs/2026-12-24-release-1.1-second.rst`). Its
first command, `make signoff NUM_CORES=8 SIGNOFF_FLAGS="--release --record"`, built every stage through
the hand-off views, and sign-off then refused that pair of flags and ran nothing. A second `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` in the same checkout found every stage up to date and ran the
sign-off. `rebuilt` held the views it wrote to the committed ones, which an earlier clean-checkout run
made (`runs/2026-12-23-release-1.1.rst`), and `make layout-digest` gave that run's digests at every
stage through the ECO's final database. Later commits change records, documents and the DRC window
count, none of them an input of the build. The RTL is that of the freeze, commit 5210533. Unless a row
says otherwise, every figure below comes from that sign-off.

Release 1.1 carries 576 spare cells in 48 islands for metal-only fixes, puts the database's free slots in
order so that the layout follows only the inputs, gives the calendar's event registers the SDFHx3 so that
the routed base layout meets setup before the ECO, takes leaf clock buffers that legalization pushed
across a macro back to their registers, and repairs slew and load on the extracted wires in the ECO.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full sign-off, both modes, SS, TT and FF, release bars, from a clean checkout | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, 3 not applicable | `runs/2026-12-24-release-1.1-second.rst` |
| Setup slack, every mode and corner, extracted, 5% OCV | 0 or better | +35.1 ps (`func`, SS), +205.6 ps (TT), +275.8 ps (FF) | same |
| Hold slack, every mode and corner | 0 or better | +3.7 ps (FF), +13.9 ps (TT), +22.9 ps (SS) | same |
| Routed base before the ECO, flow's extraction | | setup +32.2 ps, hold +0.29 ps | ECO log, same build |
| Hand-off views timed alone with the hand-off constraints | sign-off's figures | within 0.72 ps, both modes at SS and FF | own check `handoff-timing`, same |
| Grants with every source backlogged | 1,000 in 1,000 cycles | 1,000 | bench `workload`, same |
| Front-panel latency, no recirculation contention | at most 6 cycles | 4 | bench `workload`, same |
| Testbench on RTL and netlists | all runs pass | bench 16 of 16, gatesim 24 of 24 | same |
| Line and branch coverage | 90% | 99.6% and 99.1% | same |
| Mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 (the two survivors are equivalent by `make grant-spacing`) | same |
| Equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | same |
| Clock insertion delay at SS, every sink | at most 350 ps | 247.2 to 304.3 ps (`clk`), 68.4 to 71.1 ps (`pclk`) | own check `clock-report`, same |
| Clock slew at TT, worst clock pin | at most 60 ps | 54.3 ps | same |
| SLVT share of cells | at most 35% | 3.6% | own check `vt-share`, same |
| Static IR drop per rail, feed points on M7 | at most 3% | 2.04% VDD, 1.47% VSS (estimate: SRAM power is the fixed figures) | same |
| Power on the workload at SS | | 116.1 mW, 94.4 mW of it in the macros (estimate) | same |
| Shapes above M7 in the GDS | none | none | own check `check-top-layer`, same |
| DRC, ASAP7 deck | no rule beyond a stock block's | none in 220 of 304 windows (the run's draw and twenty `--seed` draws); the router found none over the whole die | same |
| Hand-off views agree with each other and the database | every check passes | every item passes | own check `check-views`, same |
| Scan chains | 16 chains flush | 16 chains, 72 to 634 flip-flops, all flush | own check `scan-shift-sim`, same |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and netlist | own check `four-state-sim`, same |
| Spare cells | about 1% | 576 in 48 islands (1.0% of the placed cells), 74.9 um2 | `doc/spares.rst` (`make spare-table`) |
| ECO against the routed base | placement, pins, outline kept | `frozen` passes: 99 cells added, 2 resized, 0 moved, 0 removed, 32,733 nets rerouted; the ECO took 61 min | `make eco-frozen` on the shuffled build, `runs/2026-12-23-release-1.1.rst` |
| Die area (frozen outline) | at most 29,320 um2 | 29,319.7 um2 | same as the first row |
| Cells | about 50,000 | 51,634 synthesized (C = 3), 58,880 placed, utilization 58.9% | same |
| CI (`.ci/run`, clean clone, empty home) | about 20 minutes | passed in 17.2 min | CI of commit 9e8d415 |

Three builds from three free-slot orders reached the same layout through the ECO: the two clean
checkouts and a build whose step 3_1 ran at 4 threads and whose free slots were shuffled before global
placement. All three ran on one machine, so a build on another machine is still to be seen.

Timing and power rest on the SRAMs' typical-only Liberty views and fixed array power, so they are
estimates. The RTL is frozen at commit 5210533 with `NUM_CLASSES` = 3 and 51,634 synthesized cells, and
the outline with it: die 187.361 x 156.488 um (29,319.7 um2), core 185.166 x 154.170 um, the outline that
53% starting utilization at 1.2 wide to 1 high gave (`doc/plan.rst`, RTL freeze). The specification's
limits hold the die to 29,320 um2, and their `cells` figure of 100,000 is twice the estimate of about
50,000, a bound for the netlist rather than a planned size.

## Release history

Release 1.0, commit 00f4759, has no spare cells, and its layout follows the database's order of free
slots, so it is rebuilt from a checkout of its own commit and can route differently on another machine. A clean
checkout of commit 3412e58, whose build inputs are that release's, gave SIGNOFF PASS (31 checks, 3 not
applicable) in one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, with setup +26.8 ps (`func`, SS),
hold +6.3 ps (FF), clock insertion 245.9 to 308.7 ps (`clk`), IR drop 2.04% VDD and 1.47% VSS, SLVT 3.7%,
116.1 mW (`runs/2026-12-23-clean-signoff.rst`), and DRC clean in 202 of 304 windows over ten draws
(`runs/2026-12-23-release.rst`).

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`), the reference
model and its tests, the full-size RTL at `NUM_CLASSES` = 3 and its freeze with the outline, the
testbench with its coverage and mutants, the proof of the class re-grant spacing on which two shaper
flags rely, the stack set-up, the constraints of both modes, the flow to a routed GDS with its ECO, the
sign-off of release 1.1 under the release bars from a clean checkout, with the project's own checks, a
layout that follows only the inputs, spare cells for metal-only fixes, and the hand-off: routed
database, GDS, abstract, timing models of both modes at SS and FF, netlist, parasitics, constraints with
every value resolved, scan chain order and the stack set-up script, with the integration notes
(`doc/integration.rst`). The abstract, the four timing models and the two hand-off constraint files are
committed under `handoff/` and held to the rebuilt ones by sign-off.

Open:
- Release 1.2 (`MARK_EXCESS`, `INFO.REVISION`) is under way as a metal-only change of the release 1.1
  layout: the specification, model, RTL patch (`eco/rtl.patch`) and the change's sign-off configuration
  (`signoff/quena_rcs_r12.toml`) are in. The patch of eight spares, the scratch route of its 19 nets on
  M2 to M4 (0 router violations) and the splice ran by hand, and the change's `frozen` check passed with
  0 cells added, removed, resized or moved and 19 nets rerouted (`runs/2026-12-24-r12-patch-trial.rst`).
  The final report and GDS of the change, its timing, the testbench patch, the make targets, the
  change's sign-off and its DRC draws are not done. A clean-checkout rebuild of release 1.1 on this machine gave SIGNOFF PASS and the release's
  digests at every stage (`runs/2026-12-24-release-1.1-rebuild.rst`).
- The ECO cannot keep the routed wires with the installed detailed router, so it routes every signal
  wire again, keeping placement and global routes (integration notes, ECO procedure).
- DRC: the deck has seen 220 of the 1.1 layout's 304 windows over twenty-one draws, all clean. The 84
  others, mostly on the die's edge or over the SRAM macros, were checked by the router alone
  (`runs/2026-12-24-release-1.1-second.rst`).
- The layout's repeatability was shown on one machine only.
- The queue channels are 12.85 um, which is what the 53% outline leaves, against about 14 um planned
  (`runs/2026-12-22-c3-place.rst`).
- Timing, power and drop at the SRAMs rest on typical-only views and fixed array power, so they are
  estimates.

## Use

Required tools: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its
Python module, and Python 3 with pytest and numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the grant spacing proof, bench with coverage and mutants, flow through placement, floorplan check and `signoff --early`, side by side |
| `make test` | model tests, the bench under `signoff` and the grant spacing proof |
| `make grant-spacing` | the proof that a class's head stays invalid for three cycles after its grant (SymbiYosys) |
| `make place` | the stack set-up, synthesis, floorplan and placement under `build/flow` |
| `make final` | every stage to the routed GDS and the ECO |
| `make handoff` | `make final`, then the hand-off views under `build/handoff` |
| `make signoff` | `make handoff`, the full sign-off run, the project's own checks, the floorplan check, the views check and the hand-off timing; `SIGNOFF_FLAGS=--release` applies the release bars, `--record` renews `runs/signoff.csv` |
| `make own-checks` | the project's own checks on the final outputs |
| `make check-views` | the hand-off views held to each other and to the database (`make check-views-cases` plants six faults) |
| `make handoff-timing` | the hand-off netlist and parasitics timed in OpenSTA alone with the hand-off constraints, against sign-off (`make handoff-timing-cases` plants a fault) |
| `make paths` | the ten worst setup paths at SS and hold paths at FF of a saved stage |
| `make pin-table` | `doc/pins.rst` from the committed abstract |
| `make layout-digest` | digests of every saved stage (placement, database order, free slots, routes), to compare two builds |
| `make eco-frozen` | sign-off's `frozen` check of the ECO against the routed base layout (`signoff/quena_rcs_eco.toml`) |
| `make spare-table` | `doc/spares.rst` from the final layout |
| `make drc-windows` | the DRC windows that the sign-off run and each `--seed` draw under `build/signoff/drc_N` covered, and the signal wiring of those never drawn (`make drc-windows-cases` plants two faults) |

`build/` holds every generated file and can be a link to a cache folder.
