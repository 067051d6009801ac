# Quena-RCS

Quena-RCS is the recirculation slot scheduler of one packet pipeline in a 6.4 Tb/s top-of-rack switch. In
every core cycle it grants the pipeline's single slot to a front-panel packet or to one of eight
recirculation ports, and passes the granted descriptor to the match stage. A two-level token-bucket
shaper, per port and per pass class, reserves recirculation slots, and the front panel takes every other
slot. The block is one flat level, `quena_rcs`, in SystemVerilog, built with OpenROAD-flow-scripts on
ASAP7 with the metal stack cut to M7, at 850 MHz at the slow corner: about 50,000 cells and 18 SRAM
macros.

![routed layout, M4 to M7](runs/2026-12-23-release-routed.png)

Release 1.0 is commit 00f4759. A clean checkout of commit 3412e58, whose build inputs are the release's,
ran `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on an empty build folder and gave **SIGNOFF PASS**
(31 checks, 3 not applicable) in that one command, with the project's own checks, the floorplan check, the
views check and the hand-off timing passing (`runs/2026-12-23-clean-signoff.rst`). It rebuilt the released
layout: `rebuilt` held its views to the committed ones, and its databases have the release build's
digests at every stage. Later commits change records, documents and the `make layout-digest` report,
which the build does not run. The RTL is that of the freeze, commit 5210533. Unless a row says otherwise,
every figure below comes from that sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full sign-off, both modes, SS, TT and FF, release bars, one `make signoff` from a clean checkout | SIGNOFF PASS | SIGNOFF PASS, 31 checks pass, 3 not applicable | `runs/2026-12-23-clean-signoff.rst` |
| Setup slack, every mode and corner, extracted, 5% OCV | 0 or better | +26.8 ps (`func`, SS) | same |
| Hold slack, every mode and corner | 0 or better | +6.3 ps (FF), +19.0 ps (SS) | same |
| Hand-off views timed alone with the hand-off constraints | sign-off's figures | within 0.06 ps, both modes at SS and FF | own check `handoff-timing`, same |
| Grants with every source backlogged | 1,000 in 1,000 cycles | 1,000 | bench `workload`, same |
| Front-panel latency, no recirculation contention | at most 6 cycles | 4 | bench `workload`, same |
| Testbench on RTL and netlists | all runs pass | bench 16 of 16, gatesim 24 of 24 | same |
| Line and branch coverage | 90% | 99.6% and 99.1% | same |
| Mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 (the two survivors are equivalent by `make grant-spacing`) | same |
| Equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | same |
| Clock insertion delay at SS, every sink | at most 350 ps | 245.9 to 308.7 ps (`clk`), 67.9 to 70.6 ps (`pclk`) | own check `clock-report`, same |
| SLVT share of cells | at most 35% | 3.7% | own check `vt-share`, same |
| Static IR drop per rail, feed points on M7 | at most 3% | 2.04% VDD, 1.47% VSS (estimate: SRAM power is the fixed figures) | same |
| Shapes above M7 in the GDS | none | none | own check `check-top-layer`, same |
| DRC, ASAP7 deck | no rule beyond a stock block's | none in 202 of 304 windows (the run's draw and nine more) | same, and `--seed` draws (`runs/2026-12-23-release.rst`) |
| Hand-off views agree with each other and the database | every check passes | all 13 pass, 6 of 6 planted faults caught | own check `check-views`, same |
| Scan chains | 16 chains flush | 16 chains, 72 to 634 flip-flops, all flush | own check `scan-shift-sim`, same |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and netlist | own check `four-state-sim`, same |
| Die area (frozen outline) | at most 29,320 um2 | 29,319.7 um2 | same |
| Cells | about 50,000 | 51,634 synthesized (C = 3) | same |
| CI (`.ci/run`, clean clone, empty home) | about 20 minutes | 7 of 7 in 22.4 min | trial of cddc010 |

## Release 1.1 in progress

Release 1.1 adds 576 spare cells in 48 islands for metal-only fixes, puts the database's free slots in
order so that the layout follows only the inputs, gives the calendar's event registers the SDFHx3 so that
the routed base layout meets setup before the ECO, takes leaf clock buffers that legalization pushed
across a macro back to their registers, and repairs slew and load on the extracted wires in the ECO.

![routed layout of the 1.1 flow, M4 to M7](runs/2026-12-23-release-1.1-routed.png)

The views under `handoff/` are those of the first release run of 1.1 (`runs/2026-12-23-release-1.1.rst`):
a clean checkout of commit da3f0a5 on an empty build folder ran `make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release`. Its ECO was stopped and built again at commit 987605b, which changes only the
ECO script, so every stage before the ECO is that of the clean build and the ECO and all later stages
are 987605b's. It gave **SIGNOFF FAIL** with 30 checks passing and only `rebuilt`
failing, because the committed views were then the first 1.1 build's; the project's own checks, the
floorplan check, the views check and the hand-off timing passed. Its views were then committed
(cb66a51), and `rebuilt` on the same build passed 7 of 7. Every figure below comes from that run unless
its row names another build.

| Figure | Limit | Release run of 1.1 |
|---|---|---|
| Setup slack, every mode and corner, extracted, 5% OCV | 0 or better | +35.1 ps (`func`, SS); +205.6 TT, +275.8 FF |
| Hold slack, every mode and corner | 0 or better | +3.7 ps (FF), +13.9 ps (TT), +22.9 ps (SS) |
| Routed base before the ECO, flow's extraction | | setup +32.2 ps, hold +0.29 ps (release 1.0: setup -23.5 ps) |
| Clock slew at TT, worst clock pin | at most 60 ps | 54.3 ps (first 1.1 build: 62.2 ps) |
| Clock insertion delay at SS, every sink | at most 350 ps | 68.4 to 304.3 ps (own check `clock-report`) |
| SLVT share | at most 35% | 3.6% |
| Static IR drop, feed points on M7 | at most 3% | 2.04% (12.9 mV), an estimate |
| Power on the workload | | 116.1 mW, an estimate |
| Spare cells | about 1% | 576 in 48 islands, 74.9 um2 (`doc/spares.rst`) |
| ECO against the routed base (`make eco-frozen`, on the shuffled build with the same layout) | placement, pins, outline kept | `frozen` passes: 99 cells added, 2 resized, 0 moved, 0 removed, 32,733 nets rerouted; the ECO took 61 min |
| Cells placed, utilization, wire | | 58,880, 58.9%, 460,577 um |

A second build, with step 3_1 at 4 threads and its free slots shuffled before global placement, gave the
same `make layout-digest` lines as the release run at every stage through the ECO's final database, and
the same final DEF. Release 1.1 still needs the second clean-checkout `make signoff
SIGNOFF_FLAGS=--release` at the release commit with SIGNOFF PASS and `rebuilt` passing, after which
`layout_repeatability` leaves `signoff/pending`, and at least sixteen DRC draws of its layout
(seeds 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11 so far, 204 of 304 windows with the release run's own draw, all clean). Until then release 1.0, above, is the signed-off layout. It is rebuilt from a checkout of
commit 00f4759.

Timing and power rest on the SRAMs' typical-only Liberty views and fixed array power, so they are
estimates. The RTL is frozen at commit 5210533 with `NUM_CLASSES` = 3 and 51,634 synthesized cells, and
the outline with it: die 187.361 x 156.488 um (29,319.7 um2), core 185.166 x 154.170 um, the outline that
53% starting utilization at 1.2 wide to 1 high gave (`doc/plan.rst`, RTL freeze). The specification's
limits hold the die to 29,320 um2, and their `cells` figure of 100,000 is twice the estimate of about
50,000, a bound for the netlist rather than a planned size.

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`), the reference
model and its tests, the full-size RTL at `NUM_CLASSES` = 3 and its freeze with the outline, the
testbench with its coverage and mutants, the proof of the class re-grant spacing on which two shaper
flags rely, the stack set-up, the constraints of both modes, the flow to a routed GDS with its ECO, the
sign-off under the release bars by one `make signoff` from a clean checkout, with the project's own
checks, and the hand-off: routed database, GDS, abstract, timing models of both modes at SS and FF,
netlist, parasitics, constraints with every value resolved, scan chain order and the stack set-up
script, with the integration notes (`doc/integration.rst`). The abstract, the four timing models and the two hand-off
constraint files are committed under `handoff/` and held to the rebuilt ones by sign-off.

Open:
- Release 1.1 (above). Its views are committed (cb66a51); the second clean-checkout `make signoff
  NUM_CORES=8 SIGNOFF_FLAGS=--release` at that commit is still to run, and with it the renewal of
  `runs/signoff.csv` by `--record`. The free-slot ordering stands in `signoff/pending` as
  `layout_repeatability` until that run agrees.
- The ECO cannot keep the routed wires with the installed detailed router, so it routes every signal
  wire again, keeping placement and global routes (integration notes, ECO procedure).
- DRC: the deck has seen 204 of the 1.1 layout's 304 windows so far, and release 1.0's 202; the
  rest was checked by the router alone.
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

`build/` holds every generated file and can be a link to a cache folder.
