#!/usr/bin/env python3
import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHAINS = 8
BURST = 64
MARGIN = 32
FLOP_DELAY_NS = 0.01

INSTANCE = re.compile(r"^ (\w+) (\\\S+ |\S+) \((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


def cell_models():
    if "FLOW_HOME" not in os.environ:
        fail("FLOW_HOME is not set, so the platform's cell models cannot be found")
    folder = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/verilog/stdcell"
    models = sorted(folder.glob("asap7sc7p5t_*_RVT_TT_*.v"))
    if len(models) != 5:
        fail(f"expected five cell model files in {folder}, found {len(models)}")
    sram = [ROOT / "tb/models/ucix_sram_probe.sv", ROOT / "tb/models/fakeram7_2048x39.sv"]
    for path in sram:
        if not path.is_file():
            fail(f"missing {path}")
    return models + sram


def require_icarus():
    for name in ("iverilog", "vvp"):
        if shutil.which(name) is None:
            fail(f"{name} is not installed")

    # Icarus before 13 leaves the delayed signals of the models' timing checks undriven,
    # so no flop would see its clock.
    version = subprocess.run(["iverilog", "-V"], capture_output=True, text=True).stdout
    major = re.search(r"version (\d+)", version)
    if major is None or int(major.group(1)) < 13:
        found = version.splitlines()[0] if version else "of unknown version"
        fail(f"iverilog 13 or later is needed, {shutil.which('iverilog')} is {found}")


def read_netlist(path):
    if not path.is_file():
        fail(f"missing netlist {path}")
    text = path.read_text()
    if "module ucix" not in text:
        fail(f"{path} holds no module ucix")
    instances = []
    for match in INSTANCE.finditer(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3))}
        instances.append((match.group(1), match.group(2).strip(), pins))
    return text, instances


def simulation_netlist(text, target):
    # Every threshold flavour takes the platform's RVT model, which has the same function.
    text = re.sub(r"^( \w+?_ASAP7_75t_)(?:L|SL) ", r"\1R ", text, flags=re.M)

    # Flop and latch outputs get a small delay. The clock network has none in this
    # netlist, so a register behind a clock gate would otherwise sample data that a
    # register on the free clock changed in the same time step.
    delayed = []

    def delay_outputs(match):
        if not re.match(r"(DFF|SDF|DLL|DHL)", match.group(1)):
            return match.group(0)

        def rename(pin):
            wire = f"register_output_{len(delayed)}"
            delayed.append((wire, pin.group(2)))
            return f".{pin.group(1)}({wire})"

        body = re.sub(r"\.(QN|Q)\(([^()]*)\)", rename, match.group(3))
        return f" {match.group(1)} {match.group(2)} ({body});"

    text = INSTANCE.sub(delay_outputs, text)
    declarations = "".join(f" wire {wire};\n" for wire, _ in delayed)
    assignments = "".join(f" assign #{FLOP_DELAY_NS} {net} = {wire};\n" for wire, net in delayed)
    first_wire = text.index("\n wire ") + 1
    end = text.rindex("endmodule")
    text = text[:first_wire] + declarations + text[first_wire:end] + assignments + text[end:]
    target.write_text("`timescale 1ns/1ps\n" + text)


def run(command, log, timeout, what):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=ROOT)
    except subprocess.TimeoutExpired:
        fail(f"{what} timed out after {timeout} s ({log})")
    if result.returncode != 0:
        print(Path(log).read_text()[-3000:])
        fail(f"{what} exited with {result.returncode} ({log})")


def compile_bench(bench, netlist, build, options=()):
    executable = build / "bench.vvp"
    command = ["iverilog", "-g2012", "-o", str(executable), "-s", bench.stem, *options,
               str(bench), str(netlist), *map(str, cell_models())]
    run(command, build / "compile.log", 600, "iverilog")
    return executable


def trace_chains(instances):
    loads = {}
    for index, (_, _, pins) in enumerate(instances):
        for pin, net in pins.items():
            loads.setdefault(net, []).append((index, pin))

    # scan_in to scan_out through SI and QN, lockup latches, repair buffers, delay cells and gates on scan_en
    def next_stage(net, port, inversions):
        queue = [(net, inversions)]
        while queue:
            net, inversions = queue.pop(0)
            if net == port:
                return "port", inversions
            for index, pin in loads.get(net, []):
                master = instances[index][0]
                if master.startswith("SDFH") and pin == "SI":
                    return index, inversions
                if master.startswith("DLL") and pin == "D":
                    return index, inversions
                if re.match(r"(BUF|INV|AND2|HB)", master) and pin in ("A", "B"):
                    queue.append((instances[index][2]["Y"], inversions + master.startswith("INV")))
        return None, inversions

    chains = []
    for chain in range(CHAINS):
        port = f"scan_out[{chain}]"
        flops = 0
        latches = 0
        stage, inversions = next_stage(f"scan_in[{chain}]", port, 0)
        while isinstance(stage, int) and flops <= len(instances):
            master, _, pins = instances[stage]
            if master.startswith("DLL"):
                latches += 1
                stage, inversions = next_stage(pins["Q"], port, inversions)
            else:
                flops += 1
                stage, inversions = next_stage(pins["QN"], port, inversions + 1)
        chains.append((flops, latches, inversions % 2) if stage == "port" else None)
    return chains


def found_length(inputs, outputs, shortest):
    # first delay and polarity after which the output repeats the input
    known_from = max((cycle + 1 for cycle, bit in enumerate(outputs) if bit not in "01"), default=0)
    for delay in range(known_from, len(outputs) - shortest + 1):
        tail = outputs[delay:]
        for polarity in (0, 1):
            if all(int(bit) == inputs[cycle] ^ polarity for cycle, bit in enumerate(tail)):
                return delay, polarity
    return None, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", type=Path, default=ROOT / "build/checks/place.v")
    parser.add_argument("--build", type=Path, default=ROOT / "build/checks/scan_shift")
    parser.add_argument("--timeout", type=int, default=600)
    arguments = parser.parse_args()

    require_icarus()
    build = arguments.build.resolve()
    build.mkdir(parents=True, exist_ok=True)
    text, instances = read_netlist(arguments.netlist)

    # expected chains
    expected = trace_chains(instances)
    longest = max((entry[0] for entry in expected if entry), default=0)
    if longest == 0:
        longest = sum(master.startswith("SDFH") for master, _, _ in instances) // CHAINS
    cycles = longest + BURST + MARGIN

    # pattern
    # A pseudo-random burst leads and zeros follow. Every burst bit passes through
    # every flop of its chain, and the quiet tail keeps the simulation short.
    streams = []
    for chain in range(CHAINS):
        generator = random.Random(chain + 1)
        streams.append([generator.getrandbits(1) if cycle < BURST else 0 for cycle in range(cycles)])
    pattern = build / "pattern.mem"
    with open(pattern, "w") as output:
        for cycle in range(cycles):
            output.write("".join(str(streams[chain][cycle]) for chain in reversed(range(CHAINS))) + "\n")

    # simulation
    netlist = build / "netlist.v"
    simulation_netlist(text, netlist)
    executable = compile_bench(ROOT / "tests/netlist/scan_shift_tb.sv", netlist, build)
    trace = build / "trace.txt"
    trace.unlink(missing_ok=True)
    run(["vvp", "-n", str(executable), f"+pattern={pattern}", f"+trace={trace}", f"+cycles={cycles}"],
        build / "simulation.log", arguments.timeout, "simulation")
    lines = trace.read_text().split() if trace.is_file() else []
    if len(lines) != cycles:
        fail(f"the trace holds {len(lines)} of {cycles} cycles ({trace})")

    # verdict per chain
    print(f"{cycles} shift cycles, a {BURST}-bit burst on every chain")
    print("chain  flops  latches  polarity   found  found polarity  result")
    failures = 0
    for chain in range(CHAINS):
        outputs = "".join(line[CHAINS - 1 - chain] for line in lines)
        delay, polarity = found_length(streams[chain], outputs, BURST)
        if expected[chain] is None:
            flops, latches, inverted = "-", "-", None
            verdict = "FAIL (no path from scan_in to scan_out in the netlist)"
        else:
            flops, latches, inverted = expected[chain]
            unknown = sum(bit not in "01" for bit in outputs[flops:])
            if (delay, polarity) == (flops, inverted):
                verdict = "PASS"
            elif unknown:
                verdict = f"FAIL ({unknown} unknown bits after the flush)"
            else:
                verdict = "FAIL (output does not repeat the input after the chain's length)"
        if verdict != "PASS":
            failures += 1
        sense = {None: "-", 0: "direct", 1: "inverting"}
        found = "none" if delay is None else delay
        print(f"{chain:5}  {flops:>5}  {latches:>7}  {sense[inverted]:9}  {found:>5}  {sense[polarity]:14}  {verdict}")

    if failures:
        print(f"scan_shift: {failures} of {CHAINS} chains FAIL")
        sys.exit(1)
    print(f"scan_shift: all {CHAINS} chains PASS")


if __name__ == "__main__":
    main()
