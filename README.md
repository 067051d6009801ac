# Quena-RCS

Quena-RCS is the recirculation slot scheduler of one packet pipeline in a 6.4 Tb/s top-of-rack switch. In
every core cycle it grants the pipeline's single slot to a front-panel packet or to one of eight
recirculation ports, and passes the granted descriptor to the match stage. A two-level token-bucket
shaper, per port and per pass class, reserves recirculation slots, and the front panel takes every other
slot. The block is one flat level, `quena_rcs`, in SystemVerilog, built with OpenROAD-flow-scripts on
ASAP7 with the metal stack cut to M7, at 850 MHz at the slow corner: about 50,000 cells and 18 SRAM
macros.

![routed layout, M4 to M7](runs/2026-12-22-third-machine-routed.png)

One `make signoff` from a clean checkout builds every stage to the ECO's GDS and the hand-off views, and
gives **SIGNOFF PASS** with the committed views in place; the project's own checks pass on the same layout.
The table gives each target with its measured figure and the run that made it. Unless a row says
otherwise, the figures come from `make signoff NUM_CORES=8` in an empty build folder at commit 369a6bb
(`runs/2026-12-22-third-machine.rst`), whose RTL is that of the freeze, commit 5210533. That run built the
same layout as the previous machine's run (`runs/2026-12-22-second-machine.rst`), so the views matched
byte for byte. The first machine built a slightly different layout (`runs/2026-12-22-clean.rst`), and
the cause is not known.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full sign-off from a clean checkout, both modes, SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS in one run, 31 checks pass, 3 not applicable | `runs/2026-12-22-third-machine.rst` |
| Setup slack, every mode and corner, extracted, 5% OCV | 0 or better | +16.8 ps (`func`, SS) | same |
| Hold slack, every mode and corner | 0 or better | +3.2 ps (FF), +17.6 ps (SS) | same |
| Grants with every source backlogged | 1,000 in 1,000 cycles | 1,000 | bench `workload`, same run |
| Front-panel latency, no recirculation contention | at most 6 cycles | 4 | bench `workload`, same run |
| Testbench on RTL and netlists | all runs pass | bench 16 of 16, gatesim 24 of 24 | same |
| Line and branch coverage | 90% | 99.6% and 99.1% | same |
| Mutants caught, all and control | 85% and 70% | 28 of 30 and 20 of 20 (the two survivors are equivalent by `make grant-spacing`) | same |
| Equivalence, netlist against RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | same |
| Clock insertion delay at SS, every sink | at most 350 ps | 245.8 to 310.0 ps | own check `clock-report` on the sign-off parasitics |
| SLVT share of cells | at most 35% | 3.7% | own check `vt-share` |
| Static IR drop per rail, feed points on M7 | at most 3% | 2.04% VDD, 1.47% VSS (estimate: SRAM power is the fixed figures) | same |
| Shapes above M7 in the GDS | none | none | own check `check-top-layer` |
| DRC, ASAP7 deck | no rule beyond a stock block's | none in the 61 of 304 windows checked | same |
| Scan chains | 16 chains flush | 16 chains, 72 to 634 flip-flops, all flush | own check `scan-shift-sim` |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and netlist | own check `four-state-sim` |
| Cells | about 50,000 | 51,634 synthesized (C = 3) | same |

Timing and power rest on the SRAMs' typical-only Liberty views and fixed array power, so they are
estimates. The RTL is frozen at commit 5210533 with `NUM_CLASSES` = 3 and 51,634 synthesized cells, and
the outline with it: die 187.361 x 156.488 um (29,319.7 um2), core 185.166 x 154.170 um, the outline that
53% starting utilization at 1.2 wide to 1 high gave (`doc/plan.rst`, RTL freeze).

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`,
`doc/integration.rst`), the reference model and its tests, the full-size RTL at `NUM_CLASSES` = 3 and its
freeze with the outline, the testbench with its coverage and mutants, the proof of the class re-grant
spacing on which two shaper flags rely, the stack set-up, the constraints
of both modes, the flow to a routed GDS with its ECO, the whole sign-off from a clean checkout with the
project's own checks, and the hand-off views (`make handoff`; the abstract and timing models are also
committed under `handoff/` and held to the rebuilt ones by sign-off).

Open: the layout depends on the build machine in a way that is not understood. The first machine built a
slightly different layout from the two machines since, which agree with each other, and the committed
timing models match the latter. On a machine that builds the first layout, `rebuilt` fails until
`make handoff` writes the views again there. Switching off the C library's processor-specific maths
routines did not change the placement (`runs/2026-12-22-third-machine.rst`), and `make layout-digest`
finds the first stage at which two builds part.
The queue channels are 12.85 um, which is what the 53% outline leaves, against about 14 um planned
(`runs/2026-12-22-c3-place.rst`). Timing, power and drop at the SRAMs rest on typical-only views and fixed
array power, so they are estimates. The specification's limits file plans 100,000 cells where the
requirements say about 50,000; the `size` check passes against either.

## Use

Required tools: `signoff` (the sign-off command), OpenROAD-flow-scripts with the ASAP7 platform in
`$FLOW_HOME`, Yosys with `read_slang`, SymbiYosys with Yices, Verilator, Icarus Verilog, KLayout with its
Python module, and Python 3 with pytest and numpy.

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the grant spacing proof, bench with mutants, flow through placement, floorplan check and `signoff --early` |
| `make test` | model tests, the bench under `signoff` and the grant spacing proof |
| `make grant-spacing` | the proof that a class's head stays invalid for three cycles after its grant (SymbiYosys) |
| `make place` | the stack set-up, synthesis, floorplan and placement under `build/flow` |
| `make final` | every stage to the routed GDS and the ECO |
| `make handoff` | `make final`, then the hand-off views under `build/handoff` |
| `make signoff` | `make handoff`, the full sign-off run and the project's own checks with the floorplan check |
| `make own-checks` | the project's own checks on the final outputs |
| `make layout-digest` | a digest of every saved stage's placement, to compare two builds |

`build/` holds every generated file and can be a link to a cache folder.
