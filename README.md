# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![routed layout, run 5: M4 to M7 and the supply straps](runs/layout.png)

## Targets and results

Figures come from run 5 (`runs/first_pass.rst`). Its stages up to the ECO
report ran from an empty `build/` at commit `fecd92f`, and the final stage
with the net renaming and `make signoff-record` at commit `8a5cf28`; the RTL
is that of commit `c11e50e`. The bench and sign-off figures are sign-off's,
recorded in `runs/signoff.csv` where that run wrote it. Slack is on extracted
parasitics with 5% derates and 27 ps of setup uncertainty. The SRAM has only
a typical timing view, so slack and power through it are estimates.

| target | specification | measured | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 | bench, every run |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | -13.9 ps in the flow's extracted report; sign-off -674.6 ps on one mis-constrained scan input path, 4 endpoints | run 5, `final.rpt`, sign-off `slack` |
| hold | met | func -9.4 ps at FF and -11.0 ps at SS; shift -205 ps at SS on crossing paths | run 5, sign-off `slack` |
| synthesized cells | at most 81,000 (1.5 x 54,000) | 99,756 | sign-off `size` |
| placed cells | about 54,000 | 109,643 | run 5 |
| SLVT share | at most 32% | 22.9% | run 5, `scripts/vt_share.tcl` |
| utilization | 53% | 54.5% | run 5, `scripts/check_floorplan.tcl` |
| outline | 4:1 | 513.0 x 128.25 um | run 5 |
| scan | eight chains | eight chains of 1,154 or 1,155 flops, one lockup latch, all flushed | run 5, `make scan-shift` |
| routing | no overflow, no violation | 0 overflow, 0 router violations in the flow; 7,024 markers in sign-off's check | run 5, sign-off `routing` |
| coverage | 90% of lines and branches | passed | sign-off, CI |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 15 of 20 | sign-off, CI |
| power, func workload | none stated | 73.2 mW at TT | run 5, sign-off `power` |
| static IR drop | within 3% a rail | 26.5% VDD, 43.6% VSS at single cells; 1.7% average on VDD | run 5, sign-off `ir` |
| DRC | clean | 44,642 markers in five rules (136 of 676 windows) | run 5, sign-off `drc` |
| LVS | clean | 7 M2 wires missing from the GDS | run 5, sign-off `lvs` |
| clock-pin slew at TT | at most 60 ps | 86.2 ps, 42 of 9,262 pins over | run 5, sign-off `clocks` |

## Status

The block is not signed off. The first full pass is complete. The flow
takes the full-size RTL from a clean checkout through synthesis, scan, clock
trees, routing and fill to a GDS and timing views (run 5), and `make
signoff-record` ran every sign-off check on it in both modes (`func` and
`shift`) at the SS, TT and FF corners, with the workload's power and the
IR-drop feed points on M9, and the own checks beside it. That run's verdict
is SIGNOFF FAIL. Lock, design, bench, coverage, mutants, equiv, gatesim,
grid, macros, placement, parasitics, corners, power, constrained, exceptions,
sdc and goals pass. Size and slack are open, and structure, LVS, RTL, DRC, routing,
electrical, crossings, clocks and IR drop fail, each with a row in
`signoff/pending` (`runs/first_pass.rst` has the lines). The own checks
(scan shift, four-state, floorplan and utilization, SLVT share, clone report)
all pass on the final database, and each was seen to fail on a damaged input.
The first sign-off attempt had stopped in its netlist checks, because a
register clone's output net had the clone's own name; the final stage now
renames such nets.

RTL freeze is declared at commit `c11e50e`, the RTL of this pass. Later RTL
changes need a reason from a report, a review or a failing test.

Open items, each in `signoff/pending` with its figure:

- Slack. Setup misses by 674.6 ps on four endpoints, because
  `constraints/func.sdc` times `scan_in[0]` into the first (ring_clk) flop of
  chain 0 as a crossing. Hold misses by up to 11 ps in func, mostly
  `s_axis_tdata` into the front end, and by up to 205 ps in shift on the
  functional crossing paths into the synchronizers, which the flow never
  timed as one clock. The ECO stage that repaired the func misses on the
  routed database is off, because its rerouting in a fresh session did not
  stay with the touched nets (over a million markers and 42 GB).
- IR drop: 26.5% on VDD and 43.6% on VSS at single cells near the die's
  corners beside the SRAMs, with 1.7% on average; a break in the grid there
  is suspected.
- Routing and DRC: 7,024 markers in the fresh router check, mostly corner
  spacing, and 44,642 DRC markers in five rules, most of them V1 enclosure
  by M2. Sign-off notes that no wire has a patch: the ECO stage extracted
  parasitics before writing its database, which drops the router's patches.
  `flow/eco.tcl` now writes the database first; not run again.
- LVS: seven M2 wires are missing from the GDS, where KLayout's DEF reader
  joins paths with short segments.
- Slew over the 320 ps limit on 95 pins at SS (SRAM read data) and clock-pin
  slew over 60 ps at TT on 42 pins.
- Crossings: the clk/ring_clk crossings have no `[[crossing]]` entries yet.
- RTL check: eight twiddle registers (`fine_cos_deficit[0..3]` of both
  lanes) differ in the register-matching proof, next to 48 RTL and 10
  netlist registers that it could not pair; equiv and gatesim pass.
- Structure: the scan lockup latch was not listed; the configuration lists
  it since, not run again.
- The cell count is about twice the planned 54,000. Two lanes are needed for
  the 16,000-cycle bound, a smaller lane missed placement timing by 134 ps
  (`runs/lanes.rst`), and three synthesis recipes either missed timing or
  saved too little (`runs/synth_area.rst`).
- The locked limits give `cells = 108000`, twice the specification's planned
  size. `signoff/ucix.toml` tightens the size ratio so that the check holds
  the specification's figure.

Known weaknesses, not in the pending list because no check fails on them:
the two mutants that survive change no port (the `lookup_wait` reset value
and the output pass's clock-gate test pin).

CI (`bash .ci/run`, 19 minutes at commit `5e1fb1b`) runs the vectors check,
sign-off's lock, design, bench, coverage and mutants checks, the flow through
global placement with the floorplan and scan check, and the early sign-off of
that database.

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
| `scripts/` | the project's own checks, the IR feed points and the layout picture |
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
| `make signoff` | `make final views`, the own checks and `signoff run signoff/ucix.toml`; `make signoff-record` also renews `runs/signoff.csv` |
| `make own-checks` | scan shift and four-state netlist simulations, floorplan and utilization, SLVT share and clone report on the final database |
| `make own-checks-bad` | each own check on a damaged input, where it must fail |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `python3 model/gen_cases.py` | vectors for every scenario |
