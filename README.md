# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of release 1.1 (run 10): cells shaded by unit, the six SRAMs outlined and named, pins; supply grid left out](runs/layout.png)

The block is about twice the size first planned: about 100,000 synthesized
and 117,500 placed cells (run 8) against an estimate of 55,000. Two
transform lanes are needed for the 16,000-cycle bound, and the lanes, the
demapper and the equalizer each came out at about twice their estimates (the
specification's Size section, `runs/lanes.rst`, `runs/synth_area.rst`).

## Releases

Release 1.1 is the current one. It is release 1.0's routed database with a
functional ECO of the job table's status handshake, built from a fresh clone
of commit `a1712b2` with an empty `build/` by one `make signoff-record` and
signed off as run 10 (`runs/run10.rst`). Its sign-off gave **SIGNOFF OPEN**
with 28 checks passed and DRC M4.W.5 at the SRAM access stubs the only open
item, as in release 1.0; the release run beside it gave SIGNOFF FAIL with 29
passed and DRC failed, since the release bars allow no open item. It is
therefore not signed off. Run 9, the first build of release 1.1, had left 13
corner-spacing violations and one M3.S.6 marker from the ECO's route
(`runs/run9.rst`); run 10 has none.

| | release 1.0 | release 1.1 |
|---|---|---|
| database | `build/flow/final.odb`, run 8 | `build/eco/final.odb`, run 10 |
| RTL | `rtl/`, as frozen | `rtl/` with `eco/reset_handshake.patch`, in `build/eco/rtl` |
| built by | `make final views` | `make eco-final`, which first builds release 1.0 |
| sign-off | `make signoff-1.0`, `signoff/ucix_1_0.toml` | `make signoff`, `signoff/ucix.toml` |

`rtl/` and the flow stages up to `make final` stay as release 1.0 had them,
so `make final` still builds release 1.0's database: runs 9 and 10 rebuilt
it from an empty `build/`, with byte-identical DEFs and the ECO report of
run 8. The ECO
(`make eco-edit`) starts from that database. `flow/eco_func.tcl` applies the
gate edit `eco/reset_handshake.tcl`, places each new cell on the filler
sites nearest its neighbours so that no other cell moves, and routes the
touched nets incrementally in global routing. `flow/eco_route.py` routes
those nets and the nets whose wires cross a new cell's pins, in a scratch
copy that holds every other wire, and copies the wires back. The router's
own checker then compares the result with release 1.0 over the same window,
and the nets of every marker that release 1.0 does not have are routed
again, until none is new (four rounds in run 10). The flow's ECO, final and
view stages then run on the result in `build/eco`. `make signoff` does all
of this in one command from an empty `build/` and then signs off release
1.1 with the own checks beside it. Run 10 did so as `make signoff-record`
in 2 h 25 min, and a plain `make signoff` in a fresh clone of commit
`5f9e959` repeated it in 1 h 59 min, with the same DEFs and figures and
SIGNOFF OPEN (29 passed, the record check among them). The hand-off folder of release 1.1
(`make handoff FINAL_BUILD=build/eco HANDOFF_RUN=10`, manifest at commit
`a1712b2`, not dirty) holds its GDS, LEF abstract, netlists, SPEF, Liberty
at SS and FF, the SDC of each mode and the clock report, and
`doc/integration.rst` gives its figures.

The ECO fixes crossing rule 8 of the ring unit bench, which failed on
release 1.0 when the core reset, or both resets together, were pulsed for one
or two ring periods. A core reset alone now holds `status_ack`, and a clear
by both resets that withdraws a toggle is followed by 25 quiet table cycles
(`doc/verification.rst`, Short resets and the status handshake). The edit
adds 24 flops and 43 gates and removes two cells. Sign-off's `frozen` check
confirms that the ports, pins, pin order, outline, clock tree and placement
of release 1.0 are kept, with those cells as the listed exceptions.

Release 1.0 is run 8's database (`runs/run8.rst`). Its release run gave
SIGNOFF FAIL with DRC M4.W.5 open and a stale electrical row, and a record
run at commit `a72fea3` gave SIGNOFF OPEN with 27 checks passed and DRC the
only open item.

## Targets and results

Figures come from run 10 (`runs/run10.rst`), `make signoff-record` on release
1.1 in a fresh clone of commit `a1712b2`, unless the row names another run. Slack is sign-off's, on
extracted parasitics with 5% derates and 27 ps of setup uncertainty. The SRAM
has only a typical timing view and its power is its Liberty figure plus the
specification's 4 mW, so slack, power and IR drop through it are estimates.

| target | specification | measured, run 10 (release 1.1) | source |
|---|---|---|---|
| latency, 3,240 points, last subcarrier to last LLR | at most 16,000 cycles | 13,116 | bench `bound3240`, `workload` |
| equalizer, port register to buffer write | at most 13 cycles | 12 in every size | bench (`doc/verification.rst`) |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | bench `workload` |
| core clock, setup at SS | 889 ps | +6.4 ps (func), +636.6 ps (shift) | sign-off `slack` |
| hold | met | func +0.5 ps at FF, +8.0 ps at TT, +11.3 ps at SS; shift +0.9 ps at FF | sign-off `slack` |
| synthesized cells | at most 162,000 (1.5 x the locked 108,000) | 102,379 in all (release 1.1's RTL) | sign-off `size` |
| placed cells | about 110,000 (measured plan) | 117,571 (run 8's 117,506, 67 added, 2 removed) | sign-off `frozen` |
| die area | at most 65,800 um2 | 65,792 um2 (513.0 x 128.25 um) | `floorplan.rpt`, sign-off `goals` |
| SLVT share | at most 32% | 22.9% (26,899 of 117,571) | `make vt-share` |
| utilization | 53% | 52.9% at the floorplan (run 8) | `floorplan.rpt` |
| scan | eight chains | eight chains, one lockup latch, all flushed; the 24 ECO flops are off the chains | `make scan-shift` |
| routing | no overflow, no violation | no violation (run 9 had 13 corner-spacing violations from the ECO route) | sign-off `routing` |
| coverage | 90% of lines and branches | 99.9% of lines, 99.6% of branches | sign-off `coverage` |
| mutants | 26 of 30, 14 of 20 in control | 27 of 30, 16 of 20; the ring unit bench also catches survivor 2 | sign-off `mutants`, `make ring-bench` |
| power, func workload | none stated | 75.0 mW at TT | sign-off `power` |
| static IR drop | within 3% a rail | VDD 1.83%, VSS 1.35% | sign-off `ir` |
| DRC | clean | **open**: M4.W.5 at the SRAM access stubs (26 in 136 of 676 windows), as in run 8; no other class | sign-off `drc` |
| LVS | clean | clean | sign-off `lvs` |
| RTL against netlist, equivalence, gate simulation | pass | pass, against release 1.1's RTL and its synthesis | sign-off `rtl`, `equiv`, `gatesim` |
| layout kept from release 1.0 | ports, pins, pin order, outline, clock tree, placement | kept; 67 cells added, 2 removed, 0 resized, 0 moved, 184 nets rerouted | sign-off `frozen` |
| crossings | every crossing listed | 3,052 crossings, pass | sign-off `crossings` |
| slew | at most 320 ps | pass, worst 299.0 ps at SS | sign-off `electrical` |
| clock-pin slew at TT | at most 60 ps | 43.3 ps | sign-off `clocks` |
| reset benches | rule 8 holds in every reset | both short-reset variants pass (0 of 144 failures each; 7 and 3 of 144 on release 1.0) | `make ring-short-reset`, `make ring-both-short-reset` |

## Status

Run 10's `make signoff-record` ran in a fresh clone of commit `a1712b2`
with an empty `build/`, from 19:42 to 22:07 UTC on 2026-12-21 (2 h 25 min,
exit code 0). It rebuilt release 1.0, applied the ECO and ended in SIGNOFF
OPEN: 28 checks passed and DRC was open, with M4.W.5 at the SRAM access
stubs its only failing rule. Every check of function, logic and timing
passed, `frozen` and `equiv` among them, and so did routing, power, IR
drop, LVS, placement and the grid. The own checks passed on the release 1.1
database (all eight scan chains flush, the four-state simulation passes,
SLVT 22.9%, no clone with negative slack, the floorplan check passes).
`signoff run signoff/ucix.toml --release` beside it gave SIGNOFF FAIL with
29 passed and DRC failed. One `make signoff` in a fresh clone of commit
`5f9e959`, from 22:11 to 00:10, rebuilt the same DEFs and gave SIGNOFF OPEN
with 29 passed, its record check passing against the renewed
`runs/signoff.csv`.

Release 1.1 is therefore closed but for the DRC item that release 1.0
already had. Its ECO route is checked with the router's own checker against
release 1.0 (`runs/run10.rst`), which removed run 9's 13 corner-spacing
violations and its M3.S.6 marker at the cost of 16 more rerouted nets.

## Open items

These are in `signoff/pending` with their figures.

- DRC M4.W.5 at the SRAM access stubs: the deck wants M4 at least 44 nm
  wide, while the router's rules reject any wider M4 where the stub leaves
  the SRAM's pin. Four stub shapes were tried (`runs/run6.rst`,
  `runs/run8.rst`); the rule sets agree only for an upright SRAM, which the
  128.25 um outline cannot hold. The ECO leaves the stubs as they were.

Known weaknesses, not in the pending list because no check fails on them:

- The back end is placed at the north edge under the `s_axis` pins,
  although it drives the `m_axis` pins on the south edge. In release 1.0's
  placement (run 8, rebuilt from commit `ff67f78`) its output stage has its
  centre at y 111 um of 128.25 um, so the 184 `m_axis` outputs run about
  110 um to their pins. Global placement runs with `-skip_io`, so the
  `m_axis` nets never pull, and the installed global placer sees every pin of
  a turned SRAM 73.1 um west and north of its real place, which draws the
  crossbar's 306 SRAM port registers, and the front and back end behind
  them, to the north edge. The equalizer's reciprocal pipeline (4,039 cells)
  has no pin, SRAM or lane connection, so density moves it south beside lane
  0, apart from the rest of the front end. A trial global placement with
  stand-in cells at the real SRAM pins and the ports counted put the
  `m_axis` registers at a mean y of 5 um (`runs/floorplan_pull.rst`, and the
  specification's Floorplan section for what a derivative floorplan should
  do). Timing closes on this placement.
- Hold at FF is +0.5 ps in sign-off (runs 8 to 10), and `s_axis_tvalid`
  has +2.0 ps of hold at FF in run 8, +3.0 ps in run 9 and +1.9 ps in run
  10, since its budget refers to the register nearest the mean clock
  arrival, which the ECO's wires changed. The flow repairs
  hold to 15 ps at the clock tree and route stages (`CTS_HOLD_MARGIN`,
  `ROUTE_HOLD_MARGIN`) on placement and global-route parasitics, and the
  ECO stage keeps 5 ps (`ECO_HOLD_MARGIN`) for its swaps. On extracted
  parasitics the flow's own report gives +0.5 ps at FF in runs 8 to 10,
  the same as sign-off, so the flow-to-sign-off difference measured at FF is
  0.0 ps. The 15 ps are lost between the estimated and the extracted
  parasitics (14.5 ps), not between the flow and sign-off. The flow does not
  report port hold separately, so its figure for `s_axis_tvalid` was not
  compared.
- Seven mutants survive sign-off's top-level bench, by the arguments in
  `doc/verification.rst`. Mutant 2, new with release 1.1's RTL, runs the
  job table's clock in every cycle; rebuilt by hand, it passes the ten
  top-level runs, and the ring unit bench's idle gating check, added for it,
  fails it in each of its three runs. Sign-off still counts it as a
  survivor, since it draws against the top-level bench only.
- The ECO route compares the checker's markers with release 1.0's by type,
  nets and box, so a new violation exactly where release 1.0 already has a
  marker of the same type between the same nets would not be seen; sign-off's
  routing check and deck are what judge the result.
- The 24 `status_quiet` flops of release 1.1 are plain flops off the scan
  chains, so a scan test can neither set nor observe them.
- The route stage's hold repair costs setup at global route (+5.0 to
  -95.8 ps in runs 7 and 8) although it keeps a 50 ps setup guard, and the
  ECO stage wins it back with flavour swaps. Hold chains at the endpoint pins
  in place of the resizer's hold repair are the next step.
- The clock tree and route stages read the flow's constraints before any
  parasitics, so their input budgets refer to a register chosen on a tree
  timed without wires. The ECO and final stages no longer do (run 8). Whether
  the earlier stages spend hold buffers at the stream inputs on this was not
  traced.

CI (`bash .ci/run`) runs the vectors check, the ring unit bench and both
short-reset variants on release 1.1's RTL, the front-end and SRAM unit
benches, sign-off's lock, design, bench, coverage and mutants checks on
release 1.1's RTL, the flow through global placement with the floorplan and
scan check, and the early sign-off of that database. A run on commit
`0ac3ed2` from a fresh clone with an empty HOME passed in 10 minutes.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of `ucix`, one module a file; `ucix_tables.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python reference model, table and vector generators, schedule check |
| `tb/` | top-level testbench `ucix_tb`, SRAM and clock-gate simulation models, unit benches |
| `tests/cases/` | scenarios (`*.json`) and the vectors generated from them |
| `tests/netlist/`, `tests/own_checks/` | netlist benches of the own checks, and their bad-input runs |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `block.sdc` shared, `flow.sdc` for implementation |
| `flow/` | one Tcl script a stage and the flow settings, and the ECO stage's `eco_func.tcl` and `eco_route.py` |
| `eco/` | release 1.1's RTL patch and the gate edit that implements it |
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
| `make ci` | vectors up to date, the ring unit bench and both short-reset variants on release 1.1's RTL, the front-end and SRAM unit benches, `signoff run --only lock,design,bench,coverage,mutants` on release 1.1's RTL, the flow through global placement, `signoff run --early` on it, and the floorplan check |
| `make final` | release 1.0: synthesis, floorplan, grid, placement with scan stitching, clock trees, routing, the ECO stage, fill, GDS, LEF, netlist and SPEF in `build/flow`; each stage is redone when its inputs' content changes |
| `make eco-final` | release 1.1 in `build/eco`: the patched RTL and its synthesis, the gate edit on release 1.0's final database and its checked route (`make eco-edit`), then the ECO, final and view stages |
| `make views` | Liberty views of release 1.0 at SS and FF (`BUILD=build/eco` for release 1.1) |
| `make handoff FINAL_BUILD=build/eco HANDOFF_RUN=10` | the hand-off folder `build/handoff`: GDS, LEF, netlists, SPEF, Liberty, self-contained SDC of each mode, clock report and a manifest |
| `make picture`, `make clock-report`, `make pin-map` | the layout picture, each clock's insertion delay and skew, the pin table |
| `make ring-bench` | the ring node and job table unit bench with the crossing rules |
| `make front-bench`, `make sram-bench` | the front-end unit bench against its cycle model, and the SRAM bench on the project's model and the kit's |
| `make ring-short-reset`, `make ring-both-short-reset` | the ring unit bench's short core resets and short resets of both domains; `RING_RTL=rtl` runs them on release 1.0's RTL, where both fail crossing rule 8 |
| `make signoff` | `make eco-final`, the own checks on `build/eco` and `signoff run signoff/ucix.toml`, from an empty `build/` in about 2.5 hours; `make signoff-record` also renews `runs/signoff.csv`; `make signoff-1.0` does the same for release 1.0 |
| `make own-checks` | scan shift and four-state netlist simulations, floorplan and utilization, SLVT share and clone report on the final database |
| `make own-checks-bad` | each own check on a damaged input, where it must fail |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `python3 model/gen_cases.py` | vectors for every scenario |
