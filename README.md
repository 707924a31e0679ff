# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of run 7: cells shaded by unit, the six SRAMs outlined and named, pins; supply grid left out](runs/layout.png)

The block is about twice the size first planned: about 100,000 synthesized
and 117,500 placed cells (run 7) against an estimate of 55,000. Two
transform lanes are needed for the 16,000-cycle bound, and the lanes, the
demapper and the equalizer each came out at about twice their estimates (the
specification's Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Release 1.0

Release 1.0 is the database of run 7, whose final stage ran on 2026-12-21.
It is **not signed off**. `signoff run signoff/ucix.toml --release` on it gave
SIGNOFF FAIL with 27 checks passed and two failed: DRC (M4.W.5 at the SRAM
access stubs) and electrical (slew on one net, 325.1 ps against 320 ps).
Every timing, clock, power, IR, LVS, routing and logic check passed. The hand-off folder
(`make handoff HANDOFF_RUN=7`, manifest at commit `43665ad`) holds its
GDS, LEF abstract, netlists, SPEF, Liberty at SS and FF, the SDC of each mode
and the clock report, with a manifest. `doc/integration.rst` gives chip
integration the block's figures from the same database.

## Targets and results

Figures come from run 7 (`runs/run7.rst`). Its flow ran by make in an empty
`build/` from synthesis, stage by stage, with every stage's scripts and
settings committed before it ran; the last stages ran at commit `43665ad`.
Sign-off is `make signoff-record` on that database, started on the tree of
commit `43665ad` and recorded in `runs/signoff.csv`. The sign-off command does
not take `--record` and `--release` in one run, so the release run follows. Slack is
sign-off's, on extracted parasitics with 5% derates and 27 ps of setup
uncertainty. The SRAM has only a typical timing view and no power model, so
slack, power and IR drop through it are estimates.

| target | specification | measured, run 7 | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | bench (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | +6.4 ps (func); shift met | sign-off `slack` |
| hold | met | +0.5 ps at FF, +14.4 ps at TT, +23.9 ps at SS (func); shift met | sign-off `slack` |
| synthesized cells | at most 162,000 (1.5 x the locked 108,000) | 100,232 without buffers and ties (102,468 in all) | sign-off `size` |
| placed cells | about 110,000 (measured plan) | 117,506 | `final.rpt`, sign-off `placement` |
| die area | at most 65,800 um2 | 65,792 um2 (513.0 x 128.25 um) | `floorplan.rpt`, sign-off `goals` |
| SLVT share | at most 32% | 22.9% | `make vt-share` |
| utilization | 53% | 52.9% at the floorplan, 55.5% placed | `floorplan.rpt`, sign-off `placement` |
| scan | eight chains | eight chains, one lockup latch, all flushed | `make scan-shift` |
| routing | no overflow, no violation | 0 overflow, 0 router violations; sign-off's routing check passes | `route.log`, sign-off `routing` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants` |
| power, func workload | none stated | 75.0 mW at TT | sign-off `power` |
| static IR drop | within 3% a rail | VDD 1.83%, VSS 1.35% | sign-off `ir` |
| DRC | clean | only M4.W.5 at the SRAM access stubs (26 in 136 of 676 windows) | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| RTL against netlist, equivalence, gate simulation | pass | pass | sign-off `rtl`, `equiv`, `gatesim` |
| crossings | every crossing listed | 3,052 crossings, pass | sign-off `crossings` |
| slew | at most 320 ps | 2 pins at 325.1 ps at SS, one net; TT and FF pass | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 43.3 ps | sign-off `clocks` |
| clones of the broadcast registers | no negative slack | pass | `make clone-check` |

## Status

Run 7's sign-off (`make signoff-record`) ended in SIGNOFF FAIL with 24 checks
passed (run 6: 24). Slack and clocks passed every item and failed only
because their pending rows of run 6 were then stale; those rows are removed,
so the open items are DRC and electrical. The own checks pass, the clone
check too. The `--release` run of the same database, which counts open items
as failures, gave SIGNOFF FAIL with 27 passed and DRC and electrical failed.

Run 7 closed timing. After the tree the clock gates' branches are balanced
(`flow/clock_balance.tcl`), the ungated registers lose a delay buffer and
early branches get buffers ahead of their gate, so the branch means at SS lie
within 593 to 632 ps but one, where run 6 spread over 588 to 671 ps. The
route stage's hold repair still cost setup (-95.8 ps at global route), and the
new ECO stage recovered it on the routed block by moving cells between
threshold-voltage flavours, which needs no routing: setup went from -78.1 to
+6.4 ps in 266 swaps, each kept only where hold allowed it. Tie cells now sit
at their loads, the slew margin is 35%, and the clock-pin slew fixes cleared
`clocks`.

## Open items

These are in `signoff/pending` with their figures.

- Slew: 2 pins at 325.1 ps at SS, against 320 ps, on one net
  (`est_data0[8]`, an `INVx1` driving 69 um). A faster flavour for that
  driver, in the ECO stage, is the next step; it was not run.
- DRC M4.W.5 at the SRAM access stubs: the deck wants M4 at least 44 nm
  wide, while the router's rules reject a wider stub beside the SRAM's
  obstruction and supply pins. Three stub shapes were tried (`runs/run6.rst`).

Known weaknesses, not in the pending list because no check fails on them:

- Six mutants survive that change no port, by the arguments in
  `doc/verification.rst`.
- A core reset shorter than about three ring cycles may let the status word
  reload while the ring node loads it (found by reading, not tested).
- The front-end unit bench (`tb/unit/front/`) has its vector generator but no
  script that runs it, and the SRAM unit bench's failure on the kit's model is
  seen only in its output, not checked by the script.
- Run 7's route stage ran three times and the clock tree twice, in the same
  build, as `runs/run7.rst` describes; the database comes from one make
  invocation per stage, not from one uninterrupted `make signoff`.
- `power.macro_mw` gave the same power and IR figures as without it in run 6;
  whether the tool used it is not shown.
- For chain 6 the flow's `scan_chains.rpt` gives 1,154 flops where the
  netlist check counts 1,156 (found while writing the integration notes, not
  traced).
- The IR feed points in `signoff/ucix.toml` lie 0.2 um off the M9 strap
  centres of runs 6 and 7, still on the straps; the comment that they are
  printed from the grid no longer holds.
- The flow's own extracted report of run 7 shows two stream-input hold misses
  at FF (-6.7 ps on `s_axis_tvalid`) that sign-off does not find; the
  difference is not traced.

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
