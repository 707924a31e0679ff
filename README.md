# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of run 8: cells shaded by unit, the six SRAMs outlined and named, pins; supply grid left out](runs/layout.png)

The block is about twice the size first planned: about 100,000 synthesized
and 117,500 placed cells (run 8) against an estimate of 55,000. Two
transform lanes are needed for the 16,000-cycle bound, and the lanes, the
demapper and the equalizer each came out at about twice their estimates (the
specification's Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Release 1.0

Release 1.0 is the database of run 8, whose flow and sign-off ran on
2026-12-21. It is **not signed off**. `signoff run signoff/ucix.toml --release` on it gave
SIGNOFF FAIL with 27 checks passed and two failed: DRC (M4.W.5 at the SRAM
access stubs) and electrical. Electrical failed only because its pending row
of run 7 was still in the list, since every one of its items passed; the row
is now removed (`a72fea3`). Every timing, clock, power, IR, LVS, routing and
logic check passed. The hand-off folder (`make handoff HANDOFF_RUN=8` in the
same clean checkout, manifest at commit `a6f20e3`, not dirty) holds its GDS,
LEF abstract, netlists, SPEF, Liberty at SS and FF, the SDC of each mode and
the clock report. `doc/integration.rst` gives chip integration the block's
figures from the same database.

## Targets and results

Figures come from run 8 (`runs/run8.rst`): one `make signoff-record` in a
clean checkout of commit `a6f20e3` with an empty `build/`, which ran the whole
flow, the timing views, the own checks and sign-off, and wrote
`runs/signoff.csv`. Slack is sign-off's, on extracted parasitics with 5%
derates and 27 ps of setup uncertainty. The SRAM has only a typical timing
view and its power is its Liberty figure plus the specification's 4 mW, so
slack, power and IR drop through it are estimates.

| target | specification | measured, run 8 | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | bench (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | +6.4 ps (func), +636.6 ps (shift) | sign-off `slack` |
| hold | met | func +0.5 ps at FF, +7.1 ps at TT, +11.1 ps at SS; shift +0.9 ps at FF | sign-off `slack` |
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
| slew | at most 320 ps | pass, worst 299.0 ps at SS | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 43.3 ps | sign-off `clocks` |
| clones of the broadcast registers | no negative slack | pass, worst setup +10.1 ps and hold +14.7 ps on the flow's extraction | `make clone-check`, `runs/run8.rst` |

## Status

Run 8's `make signoff-record` ended in SIGNOFF FAIL with 26 checks passed,
electrical failed and DRC open. Like the release run, electrical failed only
on its stale pending row: the ECO stage's new slew step moved the driver of
run 7's one slow net to a faster flavour, and the worst slew is now 299.0 ps
at SS. A second `make signoff-record` on the same database, in a clean
checkout of commit `a72fea3` whose pending list has only the DRC row, gave
SIGNOFF OPEN with 27 checks passed and DRC M4.W.5 the only open item,
so the block is not signed off. The own checks pass on the final database in
both runs.

Run 8 is the first run made by one uninterrupted `make` from a clean checkout
and an empty `build/`; it took 2 h 51 min to the timing views and 1 h 27 min
of sign-off beside the release run. Through routing it repeats run 7 to the
digit. The ECO and final stages now read the flow's constraints after the
parasitics, so the flow's hold figures agree with sign-off's (run 7's flow
showed -6.7 ps at the stream inputs that sign-off did not), and the ECO no
longer slows the input buffers for that false miss. Sign-off's hold at
`s_axis_tvalid` is therefore smaller than in run 7 but met: +11.1 ps at SS,
+7.1 ps at TT and +2.0 ps at FF.

## Open items

These are in `signoff/pending` with their figures.

- DRC M4.W.5 at the SRAM access stubs: the deck wants M4 at least 44 nm
  wide, while the router's rules reject any wider M4 where the stub leaves
  the SRAM's pin. Four stub shapes were tried (`runs/run6.rst`,
  `runs/run8.rst`); the rule sets agree only for an upright SRAM, which the
  128.25 um outline cannot hold.
- Short core resets (`short_core_reset`, `make ring-short-reset`): a core
  reset of one ring period can let the core reload the status word while the
  ring node is taking it, and crossing rule 8 fails in 7 of 144 such resets.
  A one-gate change to `status_ack`, tried on a copy of the RTL, removes it
  (`doc/verification.rst`, Short core resets); it needs a run of the whole
  flow and is not in the frozen RTL.

Known weaknesses, not in the pending list because no check fails on them:

- Six mutants survive that change no port, by the arguments in
  `doc/verification.rst`.
- Short pulses of both resets together can still break crossing rule 8
  (6 of 144 in a bench variant that is not in the repository), with or
  without the `status_ack` change.
- The route stage's hold repair costs setup at global route (+5.0 to
  -95.8 ps in runs 7 and 8) although it keeps a 50 ps setup guard, and the
  ECO stage wins it back with flavour swaps. Hold chains at the endpoint pins
  in place of the resizer's hold repair are the next step.
- The clock tree and route stages read the flow's constraints before any
  parasitics, so their input budgets refer to a register chosen on a tree
  timed without wires. The ECO and final stages no longer do (run 8). Whether
  the earlier stages spend hold buffers at the stream inputs on this was not
  traced.

CI (`bash .ci/run`) runs the vectors check, the ring, front-end and SRAM unit
benches, sign-off's lock, design, bench, coverage and mutants checks, the flow
through global placement with the floorplan and scan check, and the early
sign-off of that database. A run on commit `b6eb397` from a fresh clone with
an empty HOME passed in 20 minutes.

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
| `make ci` | vectors up to date, the ring, front-end and SRAM unit benches, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make final` | synthesis, floorplan, grid, placement with scan stitching, clock trees, routing, the ECO stage, fill, GDS, LEF, netlist and SPEF; each stage is redone when its inputs' content changes |
| `make views` | Liberty views of the block at SS and FF |
| `make handoff HANDOFF_RUN=N` | the hand-off folder `build/handoff`: GDS, LEF, netlists, SPEF, Liberty, self-contained SDC of each mode, clock report and a manifest |
| `make picture`, `make clock-report`, `make pin-map` | the layout picture, each clock's insertion delay and skew, the pin table |
| `make ring-bench` | the ring node and job table unit bench with the crossing rules |
| `make front-bench`, `make sram-bench` | the front-end unit bench against its cycle model, and the SRAM bench on the project's model and the kit's |
| `make ring-short-reset` | the ring unit bench's short core resets, which fail on the frozen RTL (`signoff/pending`) |
| `make signoff` | `make final views`, the own checks and `signoff run signoff/ucix.toml`; `make signoff-record` also renews `runs/signoff.csv` |
| `make own-checks` | scan shift and four-state netlist simulations, floorplan and utilization, SLVT share and clone report on the final database |
| `make own-checks-bad` | each own check on a damaged input, where it must fail |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `python3 model/gen_cases.py` | vectors for every scenario |
