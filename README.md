# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of run 6: cells shaded by unit, the six SRAMs outlined and named, pins; supply grid left out](runs/layout.png)

The block is about twice the size first planned: about 100,000 synthesized
and 120,000 placed cells (run 6) against an estimate of 55,000. Two transform lanes
are needed for the 16,000-cycle bound, and the lanes, the demapper and the
equalizer each came out at about twice their estimates (the specification's
Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Targets and results

Figures come from run 6 (`runs/run6.rst`): the flow from synthesis at commit
`900df45` with the route stage finished at `d30782a` (RTL of `900df45`), and
`make signoff-record` on its database, started on the tree of commit
`183bf4e` and recorded in `runs/signoff.csv`. Slack is sign-off's, on extracted parasitics with 5%
derates and 27 ps of setup uncertainty. The SRAM has only a typical timing
view and no power model, so slack, power and IR drop through it are
estimates.

| target | specification | measured, run 6 | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | bench (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | -39.2 ps, 58 of 9,564 endpoints (func); shift met | sign-off `slack` |
| hold | met | func -15.2 ps at SS, -11.8 ps at FF, 7 endpoints (`s_axis_tdata` into the front end); shift met | sign-off `slack` |
| synthesized cells | at most 162,000 (1.5 x the locked 108,000) | 100,230 without buffers and ties (102,468 in all) | sign-off `size` |
| placed cells | about 110,000 (measured plan) | 119,590 (9,037 hold buffers) | `final.rpt` |
| die area | at most 65,800 um2 | 65,792 um2 (513.0 x 128.25 um) | `floorplan.rpt`, sign-off `goals` |
| SLVT share | at most 32% | 21.7% | `make vt-share` |
| utilization | 53% | 52.9% at the floorplan | `floorplan.rpt` |
| scan | eight chains | eight chains of 1,153 to 1,156 flops, one lockup latch, all flushed | `make scan-shift` |
| routing | no overflow, no violation | 0 overflow, 0 router violations; sign-off's routing check passes | `route.log`, sign-off `routing` |
| coverage | 90% of lines and branches | passed | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | passed (28 of 30, 16 of 20 at `5b0d57b`) | sign-off `mutants` |
| power, func workload | none stated | 74.8 mW at TT | sign-off `power` |
| static IR drop | within 3% a rail | VDD 1.83%, VSS 1.31%; the same with 4 mW for each SRAM | sign-off `ir`, and `--only power,ir` with `power.macro_mw` |
| DRC | clean | only M4.W.5 at the SRAM access stubs (26 in 136 of 676 windows) | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| RTL against netlist, equivalence, gate simulation | pass | pass | sign-off `rtl`, `equiv`, `gatesim` |
| crossings | every crossing listed | 3,052 crossings in five schemes, pass | sign-off `crossings` |
| slew | at most 320 ps | 21 pins over at SS, worst 973.9 ps (a tie cell far from its load) | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 99.6 ps on 1 of 9,253 pins (run 5: 42 pins) | sign-off `clocks` |

## Status

The block is not signed off: run 6's verdict is SIGNOFF FAIL with 24 checks
passed, clocks and electrical failed, and DRC and slack open (run 5: 17
passed). The own checks pass but for the clone check (one clone at -3.7 ps
setup). Each of run 5's misses was traced to a cause
and fixed in the flow, the constraints or the configuration.

- Constraints: the scan flops' Liberty keeps an unconditional setup and hold
  check on D and on SI, so each mode now disables the checks of the input it
  never selects. This removed run 5's -674.6 ps setup (`scan_in` timed into a
  ring_clk flop) and the shift-mode hold misses; shift timing now passes.
- Crossings and structure pass, with a `[[crossing]]` entry for every scheme
  and the lockup latch listed.
- RTL check: a Yosys step had moved the twiddle angle register behind a
  table as unnamed flops; synthesis runs with `-nordff`, and rtl passes.
- IR drop: the rails of the rows beside the SRAMs met no strap (26.5% and
  43.6% in run 5); the grid now reaches them and M8 and M9 are wider
  (`runs/grid_ir.rst`).
- Routing and DRC: the ECO stage had extracted before writing its database,
  which dropped every router patch; it now writes first. Only M4.W.5 at the
  SRAM access stubs remains.
- LVS: KLayout's DEF reader lost seven short M2 wires; the GDS now takes its
  wires from the database (`scripts/def_to_gds.py`), and LVS is clean.

Two faults were found and one was fixed. The ring unit bench's crossing rules
showed that a ring reset of one or two ring cycles made the core apply the
last ring write again; the job table now waits until it sees the ring node
drop its request (commit `900df45`). A bench trial showed that a core reset
pulse between two clock edges leaves demapper state set; the interface now
requires `rst_n` low across at least one rising edge of `clk`.

Open items, in `signoff/pending` with their figures:

- Slack. After the tree the `clk` registers are clocked between 564 and
  690 ps at SS, so hold repair puts buffer chains on late-launch paths, such
  as the front end's `beat_gain` registers into the equalizer, and those
  chains cost setup; part of the front end is also placed at the bottom of
  the die, far from `s_axis`. The stream inputs still miss hold by up to
  15.2 ps. The clone check fails on one clone at -3.7 ps setup for the same
  reason. The ECO stage, which could repair the routed block, needs the
  machine to itself (about 40 GB in its router, `runs/eco_attempt.rst`) and
  is off. Balancing the tree's gated branches is the next work.
- Slew: a tie cell placed far from its one load (973.9 ps), the first net
  after the cloned SRAM port clock gates (384 ps) and repair clones at FF.
- Clock-pin slew: one pin at 99.6 ps at TT.
- DRC M4.W.5 at the SRAM access stubs: the deck wants M4 at least 44 nm wide,
  while the router's rules reject a wider stub beside the SRAM's obstruction
  and supply pins; three stub shapes were tried (`runs/run6.rst`).

Known weaknesses, not in the pending list because no check fails on them:
six mutants survive that change no port by the arguments in
`doc/verification.rst`; a core reset shorter than about three ring cycles
may let the status word reload while the ring node loads it (found by
reading, not tested). The integration notes (`doc/integration.rst`) still
give run 5's figures. `make handoff HANDOFF_RUN=6` built the hand-off folder
from run 6's database in the existing build (its manifest names commit
`130c9dc`); it was not run from a clean checkout. `signoff run --release` was
not run, and no release is named.

CI (`bash .ci/run`) runs the vectors check, the ring unit bench, sign-off's
lock, design, bench, coverage and mutants checks, the flow through global
placement with the floorplan and scan check, and the early sign-off of that
database.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of `ucix`, one module a file; `ucix_tables.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python reference model, table and vector generators, schedule check |
| `tb/` | top-level testbench `ucix_tb`, SRAM and clock-gate simulation models, unit benches |
| `tests/cases/` | scenarios (`*.json`) and the vectors generated from them |
| `tests/netlist/`, `tests/own_checks/` | netlist benches of the own checks, and their bad-input runs |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `block.sdc` shared, `flow.sdc` for implementation |
| `flow/` | one Tcl script a stage and the flow settings |
| `scripts/` | the project's own checks, the IR feed points, the GDS stream, the clock, pin and port reports and the pictures |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, model |
| `runs/` | run table, run records, `signoff.csv` and the layout picture |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout with its Python module, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | vectors up to date, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make final` | synthesis, floorplan, grid, placement with scan stitching, clock trees, routing, the ECO stage, fill, GDS, LEF, netlist and SPEF; each stage is redone when its inputs' content changes |
| `make views` | Liberty views of the block at SS and FF |
| `make handoff HANDOFF_RUN=N` | the hand-off folder `build/handoff`: GDS, LEF, netlists, SPEF, Liberty, self-contained SDC of each mode, clock report and a manifest |
| `make picture`, `make clock-report`, `make pin-map` | the layout picture, each clock's insertion delay and skew, the pin table |
| `make ring-bench` | the ring node and job table unit bench with the crossing rules |
| `make signoff` | `make final views`, the own checks and `signoff run signoff/ucix.toml`; `make signoff-record` also renews `runs/signoff.csv` |
| `make own-checks` | scan shift and four-state netlist simulations, floorplan and utilization, SLVT share and clone report on the final database |
| `make own-checks-bad` | each own check on a damaged input, where it must fail |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `python3 model/gen_cases.py` | vectors for every scenario |
