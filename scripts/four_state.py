#!/usr/bin/env python3
import argparse
import re
from pathlib import Path

from scan_shift import ROOT, compile_bench, fail, read_netlist, require_icarus, run, simulation_netlist


def latch_initialisation(instances, target):
    # The latch in the kit's ICG model is an unnamed UDP, so its state is set by forcing
    # its clock and data nets open with 0, then closed, and releasing them while both
    # clocks are still high.
    gates = []
    for master, name, _ in instances:
        if master.startswith("ICG"):
            gates.append(f"dut.{name} " if name.startswith("\\") else f"dut.{name}")
    lines = ["initial begin"]
    lines += [f"    force {gate}.int_fwire_clk = 1'b1;\n    force {gate}.int_fwire_test = 1'b0;" for gate in gates]
    lines.append("    #0.001;")
    lines += [f"    force {gate}.int_fwire_clk = 1'b0;" for gate in gates]
    lines.append("    #0.001;")
    lines += [f"    release {gate}.int_fwire_clk;\n    release {gate}.int_fwire_test;" for gate in gates]
    lines.append("end")
    target.write_text("\n".join(lines) + "\n")
    return len(gates)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/checks/place.v")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/four_state")
    parser.add_argument("--cycles", type=int, default=400)
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    require_icarus()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    text, instances = read_netlist(arguments.netlist)

    # Yosys indents by two spaces where OpenROAD uses one, so the synthesized
    # netlist is read again from a copy with OpenROAD's indentation.
    if not instances:
        indented = build / "netlist_source.v"
        indented.write_text(re.sub(r"^  (?=\S)", " ", text, flags=re.M))
        text, instances = read_netlist(indented)

    gates = latch_initialisation(instances, build / "clock_gate_latches.svh")
    if gates == 0:
        fail("the netlist holds no clock gate")
    netlist = build / "netlist.v"
    simulation_netlist(text, netlist)
    executable = compile_bench(ROOT / "tests/netlist/four_state_tb.sv", netlist, build, ["-I", str(build)])
    log = build / "simulation.log"
    run(["vvp", "-n", str(executable), f"+cycles={arguments.cycles}"], log, arguments.timeout, "simulation")

    report = [line for line in log.read_text().splitlines() if not line.startswith(("VCD", "/"))]
    print(f"{gates} clock-gate latches start closed at 0, every flop starts unknown")
    print("\n".join(report))
    if not report or report[-1] != "FOUR-STATE PASS":
        fail("a control output is unknown after reset, or the bench gave no verdict")
    print("four_state: PASS")


if __name__ == "__main__":
    main()
