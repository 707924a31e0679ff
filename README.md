# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of release 2.0 (run 12): cells shaded by unit, the six upright SRAMs outlined and named, pins; supply grid left out](runs/layout_upright.png)

Two releases of the same RTL stand side by side. Release 1.1 meets the
specification's outline, 513.0 x 128.25 um and four times as wide as tall,
and is not signed off, because DRC M4.W.5 stays open at the access stubs of
its turned SRAMs. Release 2.0 is a derivative in an outline of the same
area, 379.0 x 173.61 um (2.18:1), whose height holds the SRAMs upright. It
misses the specified 4:1 outline and signs off: one `make
signoff-upright-record` from a clean checkout gave **SIGNOFF PASS** (run
12). Release 1.1's layout is `runs/layout.png`.

The block is about twice the size first planned: about 100,000 synthesized
and 117,500 to 121,500 placed cells against an estimate of 55,000. Two
transform lanes are needed for the 16,000-cycle bound, and the lanes, the
demapper and the equalizer each came out at about twice their estimates (the
specification's Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Releases

| | release 1.0 | release 1.1 | release 2.0 |
|---|---|---|---|
| outline | 513.0 x 128.25 um, 4:1 | as release 1.0 | 379.0 x 173.61 um, 2.18:1 |
| SRAMs | on their side, with drawn access stubs | as release 1.0 | upright, reached by the router |
| RTL | `rtl/`, as frozen | `rtl/` with `eco/reset_handshake.patch` | as release 1.1, synthesized afresh |
| database | `build/flow/final.odb`, run 8 | `build/eco/final.odb`, run 10 | `build/upright/final.odb`, run 12 |
| built by | `make final views` | `make eco-final`, a gate ECO on release 1.0 | `make upright-final upright-views` |
| sign-off | `make signoff-1.0`, `signoff/ucix_1_0.toml` | `make signoff`, `signoff/ucix.toml` | `make signoff-upright`, `signoff/ucix_upright.toml` |
| verdict | OPEN, DRC M4.W.5 (run 8) | OPEN, DRC M4.W.5 (run 10) | **PASS** (run 12) |

Release 2.0 builds release 1.1's RTL afresh with every stage of the flow
(`flow/upright.mk` sets the derivative's floorplan and margins) in
`build/upright`. The six SRAMs stand in three columns on each side, bank 0
of every buffer west and bank 1 east, with their pin edges toward the
centre, so each pin's wire leaves along M4 and the router reaches it unaided.
A trial of two upright SRAMs routed all 184 pins with 0 router markers and
no M4.W.5 marker before any placement (`runs/sram_trial_upright.rst`). The
core is 627 rows tall: an upright SRAM and its halo need 626, and 627 is the
most that a width of 379.0 um allows within 65,800 um2 (the specification's
Floorplan section, Derivative). Global placement counts the
ports, and the placer sees upright pins where they are, so the front end
lies under the `s_axis` pins and the back end over the `m_axis` pins without
regions (`runs/run11.rst`). Since the 24 `status_quiet` flops are synthesized with the
rest, they are scan flops, and all 9,254 scan flops are on the eight chains
(the 20 flops of the reset and crossing synchronizers stay off them, as in
release 1.x). The hand-off folder of
release 2.0 is `make handoff FINAL_BUILD=build/upright HANDOFF=build/handoff_2_0
HANDOFF_RUN=12`.

Release 1.1 is release 1.0's routed database with a functional ECO of the
job table's status handshake (`runs/run10.rst`). `rtl/` and the flow keep
building release 1.0's database in `build/flow`, and `flow/eco_func.tcl`
applies the gate edit `eco/reset_handshake.tcl` to it. `flow/eco_route.py`
routes the touched nets in a scratch copy that holds every other wire, and
the router's own checker compares the result with release 1.0 over the same
window until no marker is new. The flow's ECO, final and view stages then
run on the result in `build/eco`. The ECO fixes crossing rule 8 of the ring
unit bench, which failed on release 1.0 when the core reset, or both resets
together, were pulsed for one or two ring periods (`doc/verification.rst`,
Short resets and the status handshake). Sign-off's `frozen` check confirms
that the ports, pins, pin order, outline, clock tree and placement of
release 1.0 are kept, with the edit's 67 added and 2 removed cells as the
listed exceptions.

The flow scripts that the derivative needed now take the SRAM's orientation
from the database: the grid (`flow/pdn.tcl`), the read and clock buffers at
the pin edge (`flow/place.tcl`, `flow/cts.tcl`) and the access stubs
(`flow/sram_access.tcl`), and global placement takes the ports into account
only where `GLOBAL_PLACE_SKIP_IO` is 0. Release 1.x's stages from the grid
on therefore ran again. Run 13 rebuilt releases 1.0 and 1.1 from a clean
checkout after these changes. Both final DEFs equal run 10's byte for byte,
so run 10's sign-off holds for them, and it was not run again
(`runs/run13.rst`).

## Targets and results

Release 1.1's figures come from run 10 (`runs/run10.rst`), `make
signoff-record` in a fresh clone of commit `a1712b2`. Release 2.0's come from
run 12 (`runs/run12.rst`), `make signoff-upright-record` in a fresh clone of
commit `45a63f3`. Slack is sign-off's, on extracted parasitics with 5%
derates and 27 ps of setup uncertainty. The SRAM has only a typical timing
view and its power is its Liberty figure plus the specification's 4 mW, so
slack, power and IR drop through it are estimates.

| target | specification | release 1.1, run 10 | release 2.0, run 12 | source |
|---|---|---|---|---|
| outline | four times as wide as tall | 513.0 x 128.25 um, 4:1 | **missed**: 379.0 x 173.61 um, 2.18:1 | `floorplan.rpt`, sign-off `placement` |
| die area | at most 65,800 um2 | 65,792 um2 | 65,798 um2 | sign-off `goals` |
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | 12 in every size | bench (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | +6.4 ps (func), +636.6 ps (shift) | +20.2 ps (func), +748.2 ps (shift) | sign-off `slack` |
| hold | met | func +0.5 ps at FF, +8.0 at TT, +11.3 at SS; shift +0.9 at FF | func +9.6 ps at FF, +21.2 at TT, +33.2 at SS; shift +11.4 at FF | sign-off `slack` |
| synthesized cells | at most 162,000 (1.5 x the locked 108,000) | 102,379 | 102,379 | sign-off `size` |
| placed cells | about 110,000 (measured plan) | 117,571 | 121,346 | sign-off `placement` |
| SLVT share | at most 32% | 22.9% | 18.6% | `make vt-share` |
| utilization | 53% at the floorplan | 52.9% | 52.8% | `floorplan.rpt` |
| scan | eight chains | eight chains, all flushed; the 24 ECO flops are off the chains | eight chains, all flushed, 9,254 scan flops, the 24 `status_quiet` flops among them | `make scan-shift`, floorplan check |
| routing | no overflow, no violation | no violation | no violation | sign-off `routing` |
| wire length | none stated | 610,735 um | 473,677 um | sign-off `routing` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | the same | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20 | the same | sign-off `mutants` |
| power, func workload | none stated | 75.0 mW at TT | 72.6 mW at TT | sign-off `power` |
| static IR drop | within 3% a rail | VDD 1.83%, VSS 1.35% | VDD 1.21%, VSS 1.45% | sign-off `ir` |
| DRC | clean | **open**: M4.W.5 at the SRAM access stubs, 26 markers | clean | sign-off `drc` |
| LVS | clean | clean | clean | sign-off `lvs` |
| RTL against netlist, equivalence, gate simulation | pass | pass | pass | sign-off `rtl`, `equiv`, `gatesim` |
| crossings | every crossing listed | 3,052 crossings, pass | 3,052 crossings, pass | sign-off `crossings` |
| slew | at most 320 ps | pass, worst 299.0 ps at SS | pass, worst 238.4 ps at FF | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 43.3 ps | 41.3 ps | sign-off `clocks` |
| reset benches | rule 8 holds in every reset | both short-reset variants pass | same RTL | `make ring-short-reset`, `make ring-both-short-reset` |

## Status

Release 2.0 is signed off. Run 12's `make signoff-upright-record` in a fresh
clone of commit `45a63f3` with an empty `build/` built it and gave SIGNOFF
PASS with every check passed or not applicable, and the own checks passed
(scan shift through all eight chains, four-state simulation, SLVT share,
clone report, floorplan check). `signoff run signoff/ucix_upright.toml
--release` beside it gave SIGNOFF PASS. Run 11, the first build in the
working checkout, had given the same figures with the record check failing
for want of a row and the own clone check failing on a rule that assumed
clones (`runs/run11.rst`).

Release 1.1 is closed but for DRC M4.W.5, which release 1.0 already had, and
remains the release at the specified outline.

## Open items

These are in `signoff/pending` with their figures.

- Release 1.1, DRC M4.W.5 at the SRAM access stubs: the deck wants M4 at
  least 44 nm wide, while the router's rules reject any wider M4 where the
  stub leaves a turned SRAM's pin. Four stub shapes were tried
  (`runs/run6.rst`, `runs/run8.rst`). Release 2.0 removes the stubs by
  standing the SRAMs upright, at the cost of the outline.

Known weaknesses, not in the pending list because no check fails on them:

- Release 2.0 misses the specification's 4:1 outline. Its aspect ratio is
  2.18:1 and its height 173.61 um against 128.25 um, so it does not fit the
  slot between the combiner and the decoders that the outline was drawn for.
- Release 2.0's hold margin at the tree and route stages is 25 ps, set from
  release 1.1's measured loss of 14.5 ps between estimated and extracted
  parasitics. It keeps +9.6 ps at FF in sign-off and cost 12,184 hold buffers
  at the clock tree stage and 3,454 at the route stage. The route stage's
  repair still cost setup at global route (-30.0 ps), which the ECO stage's
  flavour swaps won back (+20.2 ps). What the route stage's repair leaves
  short is chained at the endpoint pins to the same margin.
- Release 2.0's farthest SRAM pins lie 249.5 um from the butterfly inputs
  of lane 0 after global placement, against 253.8 um in release 1.1, since
  the outer columns stand at the die's west and east edges.
- Unit regions found by query were tried at global placement in release 2.0
  and not kept, because they cost 1.7 ns of TNS there (`runs/run11.rst`).
- Release 1.1's back end lies at the north edge, about 110 um from the
  `m_axis` pins that it drives, for the causes that `runs/floorplan_pull.rst`
  found. Timing closes on that placement.
- Release 1.1 keeps +0.5 ps of hold at FF in sign-off, and its 24
  `status_quiet` flops are off the scan chains.
- Seven mutants survive sign-off's top-level bench in both releases, by the
  arguments in `doc/verification.rst`. Mutant 2 runs the job table's clock
  in every cycle. The ring unit bench's idle gating check fails it, but that
  check cannot move into the top-level bench, since sign-off's design check
  refuses a probe inside the design and its mutant and gate-level runs build
  the bench against flattened netlists without the probed net. No check at
  the ports can tell the mutant apart.
- The ECO route of release 1.1 compares the checker's markers with release
  1.0's by type, nets and box, so a new violation exactly where release 1.0
  already has a marker of the same type between the same nets would not be
  seen. Sign-off's routing check and deck judge the result.
- The KLayout deck runs on a sample of windows in each sign-off run (137 of
  684 in release 2.0), so a marker in a window that no draw took would not
  be seen. Two further draws on run 12's GDS also passed with 0 judged
  markers (`runs/run12.rst`).

CI (`bash .ci/run`) runs the vectors check, the ring unit bench and both
short-reset variants on release 1.1's RTL, the front-end and SRAM unit
benches, sign-off's lock, design, bench, coverage and mutants checks on
release 1.1's RTL, the flow through global placement of release 1.0 with
the floorplan and scan check, and the early sign-off of that database. It
does not build release 2.0, which would take it past 20 minutes. A run on
commit `47d9633` from a fresh clone with an empty HOME passed in 17 minutes,
4 of which it was paused while two sign-off runs needed the memory.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of `ucix`, one module a file; `ucix_tables.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python reference model, table and vector generators, schedule check |
| `tb/` | top-level testbench `ucix_tb`, SRAM and clock-gate simulation models, unit benches |
| `tests/cases/` | scenarios (`*.json`) and the vectors generated from them |
| `tests/netlist/`, `tests/own_checks/` | netlist benches of the own checks, and their bad-input runs |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `block.sdc` shared, `flow.sdc` for implementation |
| `flow/` | one Tcl script a stage and the flow settings (`settings.mk`, and `upright.mk` for release 2.0), the upright floorplan `floorplan_upright.tcl`, the ECO stage's `eco_func.tcl` and `eco_route.py`, and the SRAM routing trials |
| `eco/` | release 1.1's RTL patch and the gate edit that implements it |
| `scripts/` | the project's own checks, the IR feed points, the GDS stream, the clock, pin and port reports, the unit distances, slack by stage and the pictures |
| `signoff/` | sign-off configurations of releases 1.0, 1.1 and 2.0, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, model |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout with its Python module, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | vectors up to date, the ring unit bench and both short-reset variants on release 1.1's RTL, the front-end and SRAM unit benches, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1's RTL, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make final` | release 1.0: synthesis, floorplan, grid, placement with scan stitching, clock trees, routing, the ECO stage, fill, GDS, LEF, netlist and SPEF in `build/flow`; each stage is redone when its inputs' content changes |
| `make eco-final` | release 1.1 in `build/eco`: the patched RTL and its synthesis, the gate edit on release 1.0's final database and its checked route (`make eco-edit`), then the ECO, final and view stages |
| `make views` | Liberty views of release 1.0 at SS and FF (`BUILD=build/eco` for release 1.1) |
| `make handoff FINAL_BUILD=build/eco HANDOFF_RUN=10` | the hand-off folder `build/handoff`: GDS, LEF, netlists, SPEF, Liberty, self-contained SDC of each mode, clock report and a manifest |
| `make handoff FINAL_BUILD=build/upright HANDOFF=build/handoff_2_0 HANDOFF_RUN=12` | the same for release 2.0 |
| `make picture`, `make clock-report`, `make pin-map` | the layout picture, each clock's insertion delay and skew, the pin table |
| `make ring-bench` | the ring node and job table unit bench with the crossing rules |
| `make front-bench`, `make sram-bench` | the front-end unit bench against its cycle model, and the SRAM bench on the project's model and the kit's |
| `make ring-short-reset`, `make ring-both-short-reset` | the ring unit bench's short core resets and short resets of both domains; `RING_RTL=rtl` runs them on release 1.0's RTL, where both fail crossing rule 8 |
| `make signoff` | `make eco-final`, the own checks on `build/eco` and `signoff run signoff/ucix.toml`, from an empty `build/` in about 2.5 hours; `make signoff-record` also renews `runs/signoff.csv`; `make signoff-1.0` does the same for release 1.0 |
| `make signoff-upright` | release 2.0: `make upright-final upright-views`, the own checks on `build/upright` and `signoff run signoff/ucix_upright.toml`, from an empty `build/` in about 2 hours; `make signoff-upright-record` also renews its rows of `runs/signoff.csv` |
| `make upright-STAGE` | one stage of release 2.0 in `build/upright` (`upright-place`, `upright-route`, ...), with `flow/upright.mk`'s settings |
| `make sram-trial-upright` | two upright SRAMs routed by the router's own pin access, checked on a fresh read and streamed for sign-off's routing and drc checks (`runs/sram_trial_upright.rst`) |
| `make own-checks` | scan shift and four-state netlist simulations, floorplan and utilization, SLVT share and clone report on the final database |
| `make own-checks-bad` | each own check on a damaged input, where it must fail |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `python3 model/gen_cases.py` | vectors for every scenario |
