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
and 113,000 placed cells against an estimate of 55,000. Two transform lanes
are needed for the 16,000-cycle bound, and the lanes, the demapper and the
equalizer each came out at about twice their estimates (the specification's
Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Targets and results

The last complete sign-off is that of run 5 (`runs/first_pass.rst`, commit
`8a5cf28`, RTL of `c11e50e`), recorded in `runs/signoff.csv`. Run 6
(`runs/run6.rst`) carries the fixes of run 5's misses from synthesis at
commit `900df45`; it is routed with no violation, its final stage and
sign-off were running when this was written, and its figures below are the
flow's own, named as such. A "trial" figure comes from
sign-off on run 5's database with one fix applied in a scratch folder
(`runs/grid_ir.rst`, the GDS and ECO records). Slack is on extracted
parasitics with 5% derates and 27 ps of setup uncertainty. The SRAM has only
a typical timing view, so slack and power through it are estimates.

| target | specification | measured | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | bench, every run (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | run 5: -13.9 ps extracted; run 6: -39.2 ps extracted (TNS -713 ps) | run 5 `final.rpt`, run 6 `eco.rpt` |
| hold | met | run 5: -17.5 ps at FF extracted; run 6: -7.9 ps at FF and -7.8 ps at SS extracted | run 5 `final.rpt`, run 6 `eco.rpt` |
| synthesized cells | at most 162,000 (1.5 x the locked 108,000) | 99,823 | trial, sign-off `size` on the `-nordff` netlist of the frozen RTL |
| placed cells | about 110,000 (measured plan) | 119,590 routed (4,640 and 4,397 hold buffers) | run 6 `final.rpt` |
| die area | at most 65,800 um2 | 65,792 um2 (513.0 x 128.25 um) | run 6 `floorplan.rpt` |
| SLVT share | at most 32% | 21.7% routed | run 6 `final.rpt` |
| utilization | 53% | 52.9% at the floorplan | run 6 `floorplan.rpt` |
| scan | eight chains | eight chains, one lockup latch, all flushed | run 5, `make scan-shift` |
| routing | no overflow, no violation | run 6: 0 overflow, 0 router violations, 0 unrouted nets; trial on run 5 with patches kept: 0 markers in sign-off's check | run 6 `route.log`, trial sign-off `routing` |
| coverage | 90% of lines and branches | passed | sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 16 of 20 | sign-off `mutants` at `5b0d57b` |
| power, func workload | none stated | 73.2 mW at TT | run 5, sign-off `power` |
| static IR drop | within 3% a rail | trial: 1.73% VDD, 1.45% VSS with run 6's grid (run 5: 26.5% and 43.6%) | trial sign-off `ir` |
| DRC | clean | trial on run 5 with patches kept: only M4.W.5 at the SRAM access stubs, 26 in 136 of 676 windows | trial sign-off `drc` |
| LVS | clean | trial: clean with the new GDS stream | trial sign-off `lvs` |
| clock-pin slew at TT | at most 60 ps | run 5: 86.2 ps on 42 pins; run 6 splits long leaves, not yet measured | run 5, sign-off `clocks` |

## Status

The block is not signed off. Run 5 ended in SIGNOFF FAIL with 17 checks
passed. Each of its misses was traced to a cause, and the fixes are in the
flow, the constraints and the configuration.

- Constraints: the scan flops' Liberty keeps an unconditional setup and hold
  check on D and on SI, so each mode now disables the checks of the input it
  never selects. This removed run 5's -674.6 ps setup (scan_in timed into a
  ring_clk flop) and the shift-mode hold misses into the synchronizers; the
  crossing entries now name every clk/ring_clk scheme. On run 5's database,
  crossings, structure, sdc, constrained and exceptions pass.
- RTL check: a Yosys step had moved the twiddle angle register behind a
  table as unnamed flops; synthesis now runs with `-nordff`, and rtl, equiv
  and gatesim pass on that netlist (trial).
- IR drop: the rails of the rows beside the SRAMs met no strap; the grid now
  reaches them, and M8 and M9 are wider (trial: 1.73% and 1.45%).
- Routing and DRC: the ECO stage had extracted before writing its database,
  which dropped every router patch; rebuilt in order from run 5's routed
  database, routing shows 0 markers and DRC only M4.W.5.
- LVS: KLayout's DEF reader lost seven short M2 wires; the GDS now takes its
  wires from the database, and LVS is clean (trial).
- Slew and clock slew: every SRAM read pin drives one buffer in its pin
  channel, repair keeps a 20% slew margin, and clock leaves over 30 um are
  split. Run 6 will show whether these meet the limits.

Two faults were found and one was fixed. The ring unit bench's crossing rules
showed that a ring reset of one or two ring cycles made the core apply the
last ring write again; the job table now waits until it sees the ring node
drop its request (commit `900df45`). A bench trial showed that a core reset
pulse between two clock edges leaves demapper state set; the interface now
requires `rst_n` low across at least one rising edge of `clk`.

Open items, in `signoff/pending` with their figures:

- Slack. Run 6 reads -39.2 ps setup (TNS -713 ps) and -7.9 ps hold on
  extracted parasitics, and -51.1 ps setup at global route. The
  clock tree spreads the register clocks from 330 to 690 ps (run 6
  `cts.rpt`), so hold repair puts long buffer chains on paths such as the
  front end's `beat_gain` registers into the equalizer, whose launch clock is
  129 ps later than the capture clock, and those chains cost setup. The ECO
  stage, which could repair the routed block, needs the machine to itself
  (about 40 GB in its router, `runs/eco_attempt.rst`) and is off. Balancing
  the tree is the next work.
- DRC M4.W.5 at the SRAM access stubs. The deck wants M4 at least 44 nm wide,
  while the router's rules forbid a wider stub beside the SRAM's obstruction
  and supply pins; three stub shapes were tried (`runs/run6.rst`).
- Run 6's sign-off had not finished when this was written.

Known weaknesses, not in the pending list because no check fails on them:
six mutants survive that change no port by the arguments in
`doc/verification.rst`; a core reset shorter than about three ring cycles
may let the status word reload while the ring node loads it (found by
reading, not tested); a core reset pulse between two clock edges is outside
the interface.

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
