# Falkenberg-UCIX

Falkenberg-UCIX is the transform-precoded PUSCH equalizer, inverse DFT and UCI
extractor of a 5G base station. The block `ucix` takes the antenna-combined
subcarriers of two 100 MHz carriers at 30 kHz spacing, equalizes them with a
scalar MMSE weight, inverse-transforms every symbol with a memory-based
mixed-radix (2, 3, 4, 5) DFT of up to 3,240 points on two lanes, estimates the
error power, and sends 8-bit max-log LLRs with HARQ-ACK, CSI and data tags. It
is one flat ASAP7 block clocked at 1.125 GHz with six `fakeram7_2048x39`
SRAMs, implemented with our own Yosys and OpenROAD Tcl flow driven by make.

![layout of release 2.3 (run 23): cells shaded by unit, the six upright SRAMs outlined and named, pins, and the 130 spare groups marked and numbered; supply grid left out](runs/layout_upright_2_3.png)

Release 1.1 meets the specification's outline, 513.0 x 128.25 um and four
times as wide as tall, and is not signed off, because DRC M4.W.5 stays open
at the access stubs of its turned SRAMs. Releases 2.0 to 2.3 stand their
SRAMs upright in an outline of the same area, 379.0 x 173.61 um (2.18:1),
which misses the specified 4:1 outline, and all four are signed off. Release 2.1
is release 2.0's placed database with a clock tree, scan order and hold
repair of its own: it keeps release 2.0's setup and hold, adds 1,907 hold cells where release
2.0 added 15,638, and clocks its registers 96 ps earlier. Release 2.2 is
release 2.1 with 130 groups of spare cells (1,730 cells) in its base, for
metal-only changes after tape-out. Release 2.3 is release 2.2's flow run
afresh on RTL whose job table takes ring writes again only 24 core cycles
after a ring reset ends, and it is the release for hand-off. Releases 1.0 to
2.2 keep a fault there: a write that the ring node answers with 0x00 on one
of the two ring edges after `ring_rst_n` falls can be applied, and applied
twice, where the interface says it is lost.

## Releases

| | release 1.1 | release 2.0 | release 2.1 | release 2.2 | release 2.3 |
|---|---|---|---|---|---|
| outline | 513.0 x 128.25 um, 4:1 | 379.0 x 173.61 um, 2.18:1 | as release 2.0 | as release 2.0 | as release 2.0 |
| SRAMs | on their side, with drawn access stubs | upright, reached by the router | as release 2.0 | as release 2.0 | as release 2.0 |
| RTL | `rtl/` with `eco/reset_handshake.patch` | as release 1.1, synthesized afresh | as release 2.0 | as release 2.0 | as release 1.1 with `eco/release_2_3/ring_reset.patch` |
| ring write on a run-on edge of a ring reset | **can be applied** | **can be applied** | **can be applied** | **can be applied** | lost, as specified |
| spare cells | none | none | none | 130 groups, 1,730 cells | as release 2.2 |
| database | `build/eco/final.odb` | `build/upright/final.odb` | `build/upright_2_1/final.odb` | `build/upright_2_2/final.odb` | `build/upright_2_3/final.odb` |
| built by | `make eco-final`, a gate ECO on release 1.0 (`make final`) | `make upright-final upright-views` | `make upright-2.1-final upright-2.1-views` | `make upright-2.2-final upright-2.2-views` | `make upright-2.3-final upright-2.3-views` |
| sign-off | `make signoff`, `signoff/ucix.toml` | `make signoff-upright`, `signoff/ucix_upright.toml` | `make signoff-upright-2.1`, `signoff/ucix_upright_2_1.toml` | `make signoff-upright-2.2`, `signoff/ucix_upright_2_2.toml` | `make signoff-upright-2.3`, `signoff/ucix_upright_2_3.toml` |
| verdict | OPEN, DRC M4.W.5 (run 10) | **PASS** (run 12) | **PASS** (run 17) | **PASS** (run 19) | **PASS** (run 23) |

Release 1.0 is release 1.1 without the ECO (run 8, OPEN with the same DRC
item). The integration notes (`doc/integration.rst`) give each release's
views and figures, and the specification's Floorplan section derives the
outlines and release 2.1's clock tree and hold margins.

## Targets and results

Release 1.1's figures come from run 10 (`make signoff-record` in a fresh
clone of `a1712b2`), release 2.0's from run 12 (`make signoff-upright-record`
in a fresh clone of `45a63f3`), release 2.1's from run 17 (`make
signoff-upright-2.1-record` in a fresh clone of `1f8ebe3`, `runs/run17.rst`)
and release 2.2's from run 19 (`make signoff-upright-2.2-record` in a fresh
clone of `fc3bff8`, `runs/run19.rst`), and release 2.3's from run 23 (`make
upright-2.3-final upright-2.3-views` at `8377569` and `make
signoff-upright-2.3-record` at `8a2cce1`, in a checkout without release
2.3's stages, `runs/run23.rst`).
Release 2.0's audit figures come from run 14, which rebuilt the same
database. Slack is sign-off's, on extracted parasitics with 5% derates and
27 ps of setup uncertainty. The SRAM has only a typical timing view, and its
power is its Liberty figure plus the specification's 4 mW, so slack, power
and IR drop through it are estimates.

| target | specification | release 1.1, run 10 | release 2.0, run 12 | release 2.1, run 17 | release 2.2, run 19 | release 2.3, run 23 |
|---|---|---|---|---|---|---|
| outline | four times as wide as tall | 513.0 x 128.25 um, 4:1 | **missed**: 379.0 x 173.61 um, 2.18:1 | **missed**, as release 2.0 | **missed**, as release 2.0 | **missed**, as release 2.0 |
| die area | at most 65,800 um2 | 65,792 um2 | 65,798 um2 | 65,798 um2 | 65,798 um2 | 65,798 um2 |
| latency, 3,240 points | at most 16,000 cycles | 13,116 | 13,116 | 13,116 (same RTL) | 13,116 (same RTL) | 13,116 |
| symbol interval at the minimum spacing | at most 20,089 cycles | 13,116 | 13,116 | 13,116 (same RTL) | 13,116 (same RTL) | 13,116 |
| setup at SS, `func` and `shift` | 889 ps, met | +6.4 ps, +636.6 ps | +20.2 ps, +748.2 ps | +27.3 ps, +748.1 ps | +29.8 ps, +747.8 ps | +16.3 ps, +754.6 ps |
| hold at FF, `func` and `shift` | met | +0.5 ps, +0.9 ps | +9.6 ps, +11.4 ps | +12.9 ps, +11.5 ps | +13.7 ps, +11.2 ps | +10.1 ps, +9.8 ps |
| placed cells | about 110,000 (measured plan) | 117,571 | 121,346 | 107,619 | 109,347, of them 1,730 spares | 109,033, of them 1,730 spares |
| SLVT share | at most 32% | 22.9% | 18.6% | 21.7% | 21.4% | 19.1% |
| scan | eight chains | eight chains, the 24 ECO flops off them | eight chains, 9,254 scan flops | eight chains in clock-leaf order, 9,254 scan flops | as release 2.1, spare flops off the chains | eight chains in clock-leaf order, spare flops off the chains |
| routing | no violation | no violation | no violation | no violation | no violation | no violation |
| DRC | clean | **open**: M4.W.5, 26 markers | clean | clean | clean | clean |
| LVS, equivalence, RTL against netlist, gate simulation | pass | pass | pass | pass | pass | pass |
| coverage, mutants | 90% of lines and branches; 26 of 30 and 14 of 20 | 99.9%, 99.6%; 27 of 30, 16 of 20 | the same | the same | the same | 99.9%, 99.6%; 28 of 30, 16 of 20 |
| slew, clock-pin slew at TT | 320 ps, 60 ps | 299.0 ps, 43.3 ps | 238.4 ps, 41.3 ps | 244.3 ps at SS, 38.6 ps | 245.0 ps at SS, 38.5 ps | 215.3 ps at SS, 44.4 ps |
| static IR drop | within 3% a rail | VDD 1.83%, VSS 1.35% | VDD 1.21%, VSS 1.45% | VDD 1.24%, VSS 1.51% | VDD 1.24%, VSS 1.49% | VDD 1.15%, VSS 1.63% |
| power, `func` workload at TT | none stated | 75.0 mW | 72.6 mW | 72.7 mW | 72.7 mW | 72.9 mW |

Release 2.1's own targets, measured with `make audit` on sign-off's
parasitics and power (`runs/run14.rst` for release 2.0, `runs/run17.rst` for
release 2.1):

| target | release 2.1 goal | release 2.0, runs 12 and 14 | release 2.1, run 17 |
|---|---|---|---|
| `clk` skew, registers and SRAM clock pins, SS | at most 50 ps | 104.6 ps (registers alone 101.0) | **missed**: 67.1 ps (SRAMs inside the registers' range) |
| `clk` skew, registers and SRAM clock pins, FF | at most 35 ps | 66.9 ps (registers alone 61.4) | **missed**: 41.2 ps |
| `clk` mean insertion delay, SS | at most 320 ps | 403.4 ps | 307.1 ps |
| hold cells added by the flow | at most 7,800 | 15,638 | 1,907 |
| placed cells | at most 115,000 | 121,346 | 107,619 |
| power at TT | at most 70.5 mW | 72.6 mW | **missed**: 72.7 mW |
| clock network power | at most 5.5 mW | 6.2 mW | **missed**: 7.8 mW |
| logic power, hold cells included | at most 18.5 mW | 19.5 mW | 17.9 mW |

Release 2.2's own targets, which release 2.3 keeps, from the sign-off runs,
`make spare-report` and `make spare-access` (`runs/run19.rst`,
`runs/run23.rst`):

| target | release 2.2 goal | release 2.2, run 19 | release 2.3, run 23 |
|---|---|---|---|
| setup at SS, `func` | at least +15 ps | +29.8 ps | +16.3 ps |
| hold at FF, `func` and `shift` | at least +5 ps | +13.7 ps, +11.2 ps | +10.1 ps, +9.8 ps |
| placed cells, spares apart | at most 115,000 | 107,617 | 107,303 |
| SLVT share | at most 32% | 21.4% | 19.1% |
| power at TT | at most 72.8 mW | 72.73 mW | **missed**: 72.90 mW |
| spare groups, cells | about 133 and 1,800 | 130 and 1,730 | 130 and 1,730 |
| farthest register from a spare group | at most 25 um | 19.7 um | 20.7 um |
| spare pins with router access on the routed base | all | 5,280 of 5,280 | 5,280 of 5,280 |
| spare leakage at TT and at SS 100 C | a few microwatts | 0.18 uW and 2.08 uW | 0.18 uW and 2.08 uW |

## Status

Releases 2.0 to 2.3 are signed off, and release 2.3 is the release for
hand-off. Run 23 built release 2.3 with `make upright-2.3-final
upright-2.3-views` and signed it off with `make signoff-upright-2.3-record`:
SIGNOFF PASS, and its own checks passed, among them the four-state
simulation of the final netlist with the interface's power-on reset of 24
`clk` edges, ring writes and three symbols. `signoff run
signoff/ucix_upright_2_3.toml --release` after it, on the same database,
gave SIGNOFF PASS (30 passed, record 19 of 19).
Run 24 rebuilt release 2.3 at commit `905597d` in a new checkout with an
empty `build/` and got a final database with run 23's hash. `make
signoff-upright-2.3` on it gave SIGNOFF PASS with the bench's eleven runs,
`rounding` among them on the RTL and in gate simulation of both netlists,
every recorded figure as in run 23, and its own checks passed; `signoff run
signoff/ucix_upright_2_3.toml --release` after it gave SIGNOFF PASS
(`runs/run24.rst`).
Run 22 recorded the RTL side: the ring unit bench's new step, a commit
answered on a run-on edge of a short ring reset, fails 4 of its 8 trials at
each clock setting on the RTL of releases 1.1 to 2.2 and passes on release
2.3's, and the four-state bench with traffic fails on the synthesized
netlist of releases 2.0 to 2.2 even at the 24-edge reset. Releases 1.1 to
2.2 were not changed and keep both faults. Their own-check results below
come from the earlier four-state bench, which held both resets low for 26 ns
and sent no traffic.

Releases 2.0, 2.1 and 2.2 were signed off before it. Run 19's `make
signoff-upright-2.2-record` in a fresh clone with an empty `build/` built
release 2.2 and gave SIGNOFF PASS, its own checks passed (the floorplan
check now also holds every spare at its place, tied and off the clock trees
and chains), and `signoff run signoff/ucix_upright_2_2.toml --release` after
it gave SIGNOFF PASS. Its final database is byte-identical to run 18's first
build. At that commit the stage inputs of releases 1.0 to 2.1 are those of
`ddd0bab`. Run 21 rebuilt release 2.1 in a fresh clone of `85dc994` with an
empty `build/`: its final database has the hash of run 17's hand-off
manifest, and release 2.0's placed database the hash of run 19's start.
In a second fresh clone, releases 1.0 and 1.1 were rebuilt and signed off
again: every one of their 19 recorded figures is as before, and DRC M4.W.5
is their only failing item, as in runs 8 and 10 (`runs/run21.rst`). Run 17's `make
signoff-upright-2.1-record` in a fresh clone with an empty `build/` built
release 2.1 and gave SIGNOFF PASS with every check passed or not applicable,
and the own checks passed (scan shift through all eight chains, four-state
simulation, SLVT share, clone report, floorplan check with the SRAM places
and grid compared with release 2.0's). `signoff run
signoff/ucix_upright_2_1.toml --release` beside it gave SIGNOFF PASS.
Release 2.0's final database was rebuilt at commit `7e32390` with the hash of
run 12's manifest (run 14), and `scripts/stage_inputs.mk` lists the same
stage inputs for releases 1.0, 1.1 and 2.0 at that commit and now, so make
rebuilds none of them. Release 1.1 is closed but for DRC M4.W.5 and remains
the release at the specified outline.

## Open items and known weaknesses

Releases 1.1 to 2.2 keep the ring-reset fault and fail the ring unit bench's
run-on step. Their databases were not changed, and release 2.3 replaces
them for hand-off. Release 2.3 misses release 2.2's own power goal by 0.1 mW
(72.90 mW against 72.8 mW), and its setup at SS keeps the +15 ps goal by
1.3 ps. That the four-state check passes on release 2.3 rests on how
synthesis built the gate in front of `u_dft.u_ctrl.pass[0]`, a register
without reset: in the netlist of releases 2.0 to 2.2 the same RTL became
`OA21(q, 0, NAND2(q, 1))`, which simulates as unknown while `q` is, and the
check fails there from 501.8 ns (`runs/run22.rst`). A new synthesis can do
the same, although silicon is not affected; a reset of `pass` would remove
the dependence and was not made. Release 2.3 was built twice, in runs 23
and 24, each time in a checkout with an empty `build/`, to the same final
database; `make audit` was not run on it.

Release 1.1's DRC M4.W.5 is the one row in `signoff/pending`: the deck wants
M4 at least 44 nm wide where the stub leaves a turned SRAM's pin, and the
router's rules reject any wider M4 there (`runs/run6.rst`, `runs/run8.rst`).

Release 2.1 misses four of its own goals (`runs/run17.rst`). `clk` skew is
67.1 ps at SS and 41.2 ps at FF against 50 and 35 ps, set by the spread of
the branch means after extraction and the branches' differing depth. Leaf
delay cells (run 15) and regional gate copies (run 16) made it worse. Power
is 72.7 mW against 70.5 mW and the clock network 7.8 mW against 5.5 mW,
because the SLVT tree that brings the insertion delay to 307.1 ps draws more
internal power. SRAM input hold is met by repair's delay cells on the path,
not by cells placed at the pin edge, and no flavour swap for leakage was
added, since the cells leak 0.28 mW at TT.

Release 2.2's spare flops are added at the end of the tree stage, not in
the spare stage, because release 2.1's scan order takes every `SDFH` flop
into the chains. The spare report shows channel groups whose nearest gated
`clk` leaf is up to 80.6 um away, and the router access check judges each
spare with its abutting cells only, not with the wires around it.

The steps of a metal-only change (`flow/metal.mk`) ran once, as a trial
that keeps the function, on release 2.2's database (`runs/run20.rst`): two
spare inverters were wired in front of one register's data input in metal
alone. The router reached both in the routed base, `frozen` with
`base_layers` passed, and three further DRC draws took the windows that the
first left out. Its sign-off gave SIGNOFF PASS with `--record`, and its own
checks passed. No real change has been made, and no spare flop
or channel delay cell has been used.

- Releases 2.0 to 2.2 miss the specification's 4:1 outline, so they do not
  fit the slot between the combiner and the decoders that the outline was
  drawn for.
- Seven mutants survive sign-off's top-level bench on releases 1.1 to 2.2,
  by the arguments in `doc/verification.rst`, and six on release 2.3, of
  which mutant 98, bit 4 of `rearm_count` inverted where it is read, is
  sequentially equivalent (`runs/run22.rst`). Mutant 2 runs the job table's clock in every
  cycle. The ring unit bench's idle gating check fails it, but sign-off's
  design check refuses a probe inside the design, and no check at the ports
  tells the mutant apart.
- A fault outside sign-off's draw, the count of inverted terms in
  `rtl/ucix_bfly.sv` (line 328) with the inner term's count subtracted, lowers
  every radix-5 butterfly sum by 2 and passes the bench's first ten runs: on
  random subcarriers such a change seldom crosses a rounding boundary that
  reaches an LLR. The eleventh run, `rounding`, puts the radix-5 sums of two
  impulse symbols on that boundary and fails on the fault (`make
  mutant-bench`, in CI). It catches an error that lowers a sum on the
  boundary, not one that raises a sum by less than half a unit of the
  rounding, and it checks no radix-5 sum off the boundary
  (`doc/verification.rst`, Faults outside the draw). Sign-off's draw on
  release 2.3's RTL gives 28 of 30 and 16 of 20 with the eleven runs (run
  24), as with ten (run 23).
- Release 1.1 keeps +0.5 ps of hold at FF, and its 24 `status_quiet` flops
  are off the scan chains. Its ECO route compares router markers with
  release 1.0's by type, nets and box, so a new marker exactly on an old one
  would not be seen.
- The KLayout deck runs on a sample of windows in each sign-off run (137 of
  684), so a marker in a window that no draw took would not be seen. A
  metal-only change draws further until its own windows are all drawn
  (`make metal-drc-windows`); the rest of the die stays sampled.
- CI does not build releases 2.0 to 2.3, which would take it past 20
  minutes, nor the metal-only trial. It runs the ring unit benches and
  sign-off's RTL checks on release 2.3's RTL, and the fault check of
  `tests/mutants/`. `bash .ci/run` passed on commit `905597d` from a fresh
  clone with an empty HOME (864 s, beside release 2.3's flow); the commits
  after it change documents only.
- Release 2.3 does not use release 1.1's gate edit (`eco/reset_handshake.tcl`)
  or the metal-only trial on release 2.2 (`eco/metal_trial/`,
  `flow/metal.mk`). They stay in the tree, outside CI, and run at this commit
  as at `77696ae`: `scripts/stage_inputs.mk` lists the same stage inputs
  for releases 1.0 to 2.2 at both, and `flow/metal.mk` is unchanged.
  Release 1.1's edit last ran in run 21 and the trial in run 20.

## Commands

| command | what it does |
|---|---|
| `bash .ci/run` | the CI test, `make ci`: vectors, the ring unit benches on release 2.3's RTL, the front-end and SRAM unit benches, the fault check and its bad inputs, `signoff run signoff/ucix_upright_2_3.toml --only lock,design,bench,coverage,mutants`, the flow through global placement of release 1.0 with `signoff run --early` and the floorplan check |
| `make signoff-upright-2.3` | release 2.3 from an empty `build/`: the patched RTL, synthesis to placement in `build/upright_2_3_base`, then the spare, tree, route, ECO, final and view stages in `build/upright_2_3`, the own checks and `signoff run signoff/ucix_upright_2_3.toml`, in about 3 hours; `-record` also writes its rows of `runs/signoff.csv` |
| `make ring-bench RING_RTL=build/eco/rtl` | the ring unit bench on the RTL of releases 1.1 to 2.2, where the run-on step fails |
| `make signoff-upright-2.1` | release 2.1 from an empty `build/`: release 2.0's stages to placement in `build/upright`, then the clock tree, routing, ECO, final and view stages in `build/upright_2_1`, the own checks and `signoff run signoff/ucix_upright_2_1.toml`, in about 2 hours; `-record` also writes its rows of `runs/signoff.csv` |
| `make signoff-upright-2.2` | release 2.2 the same way, with the spare stage on release 2.0's placed database and the rest in `build/upright_2_2` |
| `make signoff-upright`, `make signoff`, `make signoff-1.0` | the same for releases 2.0, 1.1 and 1.0 |
| `make signoff-metal`, `make metal-drc-seed SEED=N`, `make metal-drc-windows METAL_SEEDS="N ..."`, `make metal-checks-bad` | a metal-only change on release 2.2 (`METAL_CHANGE=trial`, edits in `eco/metal_trial/`): the base's hash, the edit and its routing, sign-off with `signoff/ucix_metal_trial.toml` and the own checks, further DRC draws and the windows that they cover, and the change's checks on bad inputs |
| `make spare-report`, `make spare-access`, `make spare-picture` | spare cells by type and region, register reach, clock-leaf distances and leakage; router access of every spare pin; the layout picture with the groups marked; of release 2.2, or of release 2.3 with `SPARE_RELEASE=2.3` |
| `make upright-STAGE`, `make upright-2.1-STAGE`, `make upright-2.2-STAGE`, `make upright-2.3-STAGE` | one stage of release 2.0, 2.1, 2.2 or 2.3 (`upright-2.1-cts`, `upright-2.2-spares`, ...) |
| `make audit BUILD=... SIGNOFF_RUN=build/signoff/NAME` | hold cells by endpoint class, skew by cause, insertion by tree level, power by group and leakage by flavour, on a sign-off run's parasitics and power |
| `make handoff FINAL_BUILD=build/upright_2_3 HANDOFF=build/handoff_2_3 HANDOFF_RUN=23` | the hand-off folder: GDS, LEF, netlists, SPEF, Liberty at SS and FF, SDC of each mode, clock report, manifest |
| `make own-checks`, `make own-checks-bad` | scan shift and four-state simulations, floorplan, SLVT share and clone report on the final database, and each of them on a damaged input |
| `make -f Makefile -f scripts/stage_inputs.mk stage-inputs` | what each stage's hash covers, to compare a release's stages between commits |
| `make picture`, `make clock-report`, `make pin-map` | the layout picture, insertion delay and skew of each clock, the pin table |
| `tests/run_bench.sh [run ...]` | the testbench runs of `design.json` in Verilator |
| `make mutant-bench`, `make mutant-bench-bad` | `tests/run_mutant.sh`: the fault of `tests/mutants/bfly_inner_count.patch` in a copy of the RTL, which the `rounding` run must fail on with an output beat that differs; and the check on three bad inputs |

## Tools

The project needs the installed `signoff` command, which is the sign-off of
record, and Yosys (with `read_slang`), OpenROAD, OpenSTA, Verilator, Icarus
Verilog 13, KLayout with its Python module, Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog of `ucix`, one module a file; `ucix_tables.sv` is generated by `model/gen_tables.py` |
| `model/` | bit-exact Python reference model, table and vector generators, schedule check |
| `tb/` | top-level testbench `ucix_tb`, SRAM and clock-gate simulation models, unit benches |
| `tests/cases/` | scenarios (`*.json`) and the vectors generated from them |
| `tests/netlist/`, `tests/own_checks/` | netlist benches of the own checks, and their bad-input runs |
| `constraints/` | `func.sdc` and `shift.sdc` for sign-off, `block.sdc` shared, `flow.sdc` for implementation |
| `flow/` | one Tcl script a stage and the settings by release (`settings.mk`, `upright.mk`, `upright_2_1.mk`, `upright_2_2.mk`, which release 2.3 shares) |
| `eco/` | release 1.1's RTL patch and the gate edit that implements it, release 2.3's RTL patch (`eco/release_2_3/`), and the metal-only trial's edit |
| `scripts/` | the own checks, audits, reports, the GDS stream and the pictures |
| `signoff/` | sign-off configurations of every release, locked limits and the pending list |
| `doc/` | specification, interface, integration notes, design review, verification, model |
| `runs/` | run table, run records, `signoff.csv` and the layout pictures |
