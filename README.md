# Quena-RCS

Quena-RCS is the recirculation slot scheduler of one packet pipeline in a 6.4 Tb/s top-of-rack switch. In
every core cycle it grants the pipeline's single slot to a front-panel packet or to one of eight
recirculation ports, and passes the granted descriptor to the match stage. A two-level token-bucket
shaper, per port and per pass class, reserves recirculation slots, and the front panel takes every other
slot. The block is one flat level, `quena_rcs`, in SystemVerilog, built with OpenROAD-flow-scripts on
ASAP7 with the metal stack cut to M7, at 850 MHz at the slow corner: about 50,000 cells and 18 SRAM
macros.

![routed layout of release 1.2, M4 to M7](runs/2026-12-25-release-1.2-routed.png)

Release 1.2 is commit 7b94940. It adds the excess mark for the match stage (`MARK_EXCESS`,
`EXCESS_ENABLE[8]`) and `INFO.REVISION` = 1, and mends the re-entry queues so that a class with a
backlog is always granted again from the fourth cycle after its grant. Release 1.1 could take a fifth
cycle when another class of the port had its only descriptor granted as its next one arrived. The block
was laid out again from the changed RTL with the flow of release 1.1 and one flow fault mended: the scan
reorder after the tree could move a functional buffer along with a chain's scan output
(`runs/2026-12-25-release-1.2.rst`).

A clean checkout of fac5dbe on an empty build folder built every stage through the hand-off views. The
stages from the tree on were built again in the same checkout after the scan reorder mend (72f014e), the
views were committed (506eab7), `signoff run --record` renewed `runs/signoff.csv` (7b94940), and
`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` in that checkout at 7b94940 found every stage up to
date and gave **SIGNOFF PASS** (30 checks, 4 not applicable), with the project's own checks, the
floorplan check, the views check and the hand-off timing all passing. `lock` was not applicable there,
since that checkout has no locked limits beside it, and passed in the working checkout. No single clean-checkout command at one commit has built and signed
off release 1.2. Later commits change documents and records only. Unless a row says otherwise, every
figure below comes from that sign-off.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Full sign-off, both modes, SS, TT and FF, release bars | SIGNOFF PASS | SIGNOFF PASS, 30 checks pass, 4 not applicable | `runs/2026-12-25-release-1.2.rst` |
| Setup slack, every mode and corner, extracted, 5% OCV | 0 or better | +40.2 ps (`func`, SS), +209.8 ps (TT), +277.1 ps (FF); `shift` +841.6 ps (SS) | same |
| Hold slack, every mode and corner | 0 or better | +6.3 ps (FF), +14.1 ps (TT), +27.7 ps (SS) | same |
| Routed base before the ECO, flow's extraction | | setup +45.4 ps, hold -1.06 ps | ECO log, same build |
| Hand-off views timed alone with the hand-off constraints | sign-off's figures | within 0.17 ps, both modes at SS and FF | own check `handoff-timing`, same |
| Grants with every source backlogged | 1,000 in 1,000 cycles | 1,000 | bench `workload`, same |
| Front-panel latency, no recirculation contention | at most 6 cycles | 4 | bench `workload`, same |
| Re-grant of a class with a backlog | from the fourth cycle | 512 of 512 in the fourth cycle; 5,000 of 5,000 reserved grants at I = 80 and 148 | bench `traffic` and `jitter`, same |
| Testbench on RTL and netlists | all runs pass | bench 16 of 16, gatesim 24 of 24 | same |
| Line and branch coverage | 90% | 99.6% and 99.1% | same |
| Mutants caught, all and control | 85% and 70% | 29 of 30 and 20 of 20 (the survivor is equivalent by `make grant-spacing`) | same |
| Equivalence, netlist against synthesis and RTL | proved | `equiv` 6 of 6, `rtl` 6 of 6 | same |
| Clock insertion delay at SS, every sink | at most 350 ps | 233.6 to 302.4 ps (`clk`, macro clock pins 233.6 to 246.1 ps), 64.8 to 67.9 ps (`pclk`) | own check `clock-report`, same |
| Clock slew at TT, worst clock pin | at most 60 ps | 25.1 ps | same |
| SLVT share of cells | at most 35% | 3.6% (2,118 of 58,032) | own check `vt-share`, same |
| Static IR drop per rail, feed points on M7 | at most 3% | 2.05% VDD, 1.54% VSS (estimate: SRAM power is the fixed figures) | same |
| Power on the workload at SS | | 115.8 mW, 94.4 mW of it in the macros (estimate) | same |
| Shapes above M7 in the GDS | none | none | own check `check-top-layer`, same |
| DRC, ASAP7 deck | no rule beyond a stock block's | none in 199 of 304 windows (the run's draw and eight `--seed` draws, `runs/2026-12-25-release-1.2-drc-windows.txt`); the router found none over the whole die | same, and `--seed` draws |
| Hand-off views agree with each other and the database | every check passes | every item passes | own check `check-views`, same |
| Scan chains | 16 chains flush | 16 chains, 72 to 634 flip-flops, all flush | own check `scan-shift-sim`, same |
| Control outputs after reset, four-state | never unknown | none unknown, RTL and netlist | own check `four-state-sim`, same |
| Spare cells | about 1% | 576 in 48 islands (1.0% of the placed cells) | `doc/spares.rst` (`make spare-table`) |
| Die area (frozen outline) | at most 29,320 um2 | 29,319.7 um2 | same as the first row |
| Cells | about 50,000 | 51,257 synthesized (C = 3), 58,032 placed, utilization 58.7% | same |
| CI (`.ci/run`, clean clone, empty home) | about 20 minutes | `make ci` passed 7 of 7 in 7.5 min in a clean clone of 6e77134 (not under `.ci/run` and an empty home) | that run |

Timing and power rest on the SRAMs' typical-only Liberty views and fixed array power, so they are
estimates. The outline is that of the RTL freeze: die 187.361 x 156.488 um (29,319.7 um2), core 185.166
x 154.170 um, from 53% starting utilization at 1.2 wide to 1 high (`doc/plan.rst`, RTL freeze). The
specification's limits hold the die to 29,320 um2, and their `cells` figure of 100,000 is twice the
estimate of about 50,000, a bound for the netlist rather than a planned size. The pins keep their edges
and layers, but the new placement moved them along their edges, so a chip that placed release 1.1 needs
release 1.2's abstract (`doc/pins.rst`).

## Release history

Release 1.1, commit cb66a51, is signed off under the release bars from a clean checkout of that commit
(SIGNOFF PASS, 31 checks, 3 not applicable): setup +35.1 ps (`func`, SS), hold +3.7 ps (FF), clock
insertion 247.2 to 304.3 ps (`clk`), IR drop 2.04% VDD and 1.47% VSS, SLVT 3.6%, 116.1 mW, DRC clean in
220 of 304 windows over twenty-one draws (`runs/2026-12-24-release-1.1-second.rst`). It carries the spare
cells and the ordered free slots, so it is rebuilt from a checkout of its own commit with the same layout
digests through the ECO's final database; a rebuild of 3134069 (its build inputs) did so on a machine of
the same kind (`runs/2026-12-24-release-1.1-rebuild.rst`). Its queues have the re-grant slip that
release 1.2 mends.

Release 1.0, commit 00f4759, has no spare cells, and its layout follows the database's order of free
slots, so it is rebuilt from a checkout of its own commit and can route differently on another machine. A
clean checkout of commit 3412e58, whose build inputs are that release's, gave SIGNOFF PASS (31 checks, 3
not applicable) in one `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`, with setup +26.8 ps (`func`,
SS), hold +6.3 ps (FF), clock insertion 245.9 to 308.7 ps (`clk`), IR drop 2.04% VDD and 1.47% VSS, SLVT
3.7%, 116.1 mW (`runs/2026-12-23-clean-signoff.rst`), and DRC clean in 202 of 304 windows over ten draws
(`runs/2026-12-23-release.rst`).

Release 1.2's register change was first tried as a metal-only change of the release 1.1 layout: eight
spares patched by connection, 19 nets routed on M2 to M4 in a scratch session with every other net held,
and `frozen` passing with 0 cells changed (`runs/2026-12-24-r12-patch-trial.rst`). Its scripts and
patches (`eco/`, `signoff/quena_rcs_r12.toml`, `tests/cases/r12_base_moved_cell.tcl`) stay in the tree
outside the build and CI. They run at commit da8d228, whose Makefile includes `eco/eco.mk`.

## Closed and open

Closed: the specification (`doc/interface.rst`, `doc/plan.rst`, `doc/design_review.rst`), the reference
model and its tests, the full-size RTL of release 1.2 at `NUM_CLASSES` = 3, the testbench with its
coverage and mutants, the proof of the class re-grant spacing on which two shaper flags rely, the stack
set-up, the constraints of both modes, the flow to a routed GDS with its ECO, the sign-off of release
1.2 under the release bars with the project's own checks, spare cells for metal-only fixes, and the
hand-off: routed database, GDS, abstract, timing models of both modes at SS and FF, netlist, parasitics,
constraints with every value resolved, scan chain order and the stack set-up script, with the
integration notes (`doc/integration.rst`). The abstract, the four timing models and the two hand-off
constraint files are committed under `handoff/` and held to the rebuilt ones by sign-off.

Open:
- Release 1.2 was signed off in a checkout that had built its layout at earlier commits (fac5dbe, and
  from the tree on at 72f014e), not by one clean-checkout command at the release commit.
- Release 1.2's layout was built once, on one machine (AMD EPYC family 25), so its repeatability is not
  shown. Release 1.1's was shown on machines of family 23 only.
- DRC: the deck has seen 199 of the 1.2 layout's 304 windows over nine draws, all clean. The 105
  others, mostly on the die's edge or over the SRAM macros, 26 of them with no signal wire, were checked
  by the router alone (`runs/2026-12-25-release-1.2.rst`).
- The ECO cannot keep the routed wires with the installed detailed router, so it routes every signal
  wire again, keeping placement and global routes (integration notes, ECO procedure).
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
