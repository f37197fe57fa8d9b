#!/usr/bin/env python3
# ============================================================================
# scan_shift.py  --  shift simulation through every scan chain
# ============================================================================

import argparse
import glob
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = [ROOT / "tb" / "cells" / "fakeram_256x128.v", ROOT / "tb" / "cells" / "fakeram7_256x32.v"]
SHIFT_PS = 10000
MARGIN_CYCLES = 64

# Hold repair on a routed level strings up to 17 buffers into one shift
# path, so the walk between two chain stages goes this deep.
STAGE_DEPTH = 256


def run(command, env=None):
    result = subprocess.run(command, cwd=ROOT, env=env, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def fail(message):
    print(f"SCAN ERROR {message}")
    sys.exit(2)


# ----------------------------------------------------------------------------
# Cell models from Liberty
# ----------------------------------------------------------------------------
def cell_models(work, netlist_text):
    libs = sorted(glob.glob(str(ROOT / "build" / "flow" / "lib" / "asap7sc7p5t_*_SS_nldm_*.lib")))
    libs = [lib for lib in libs if "FAKE" not in lib]
    if not libs:
        fail("no unpacked Liberty under build/flow/lib; run the flow first")
    models = work / "cells.v"
    script = "; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in libs] +
                       ["delete ICG*", f"write_verilog -noattr {models}"])
    code, text = run(["yosys", "-q", "-p", script])
    if code != 0:
        print(text)
        fail("cell models could not be written")

    # The clock gates have no function in Liberty, so each size gets the own model
    template = ICG_MODEL.read_text()
    gates = sorted(set(re.findall(r"\b(ICGx\w+_ASAP7_75t_\w+)\b", netlist_text)))
    with open(models, "a") as listing:
        for gate in gates:
            listing.write(template.replace("ICGx1_ASAP7_75t_R", gate))
    return models


# ----------------------------------------------------------------------------
# Chains of a partition netlist
# ----------------------------------------------------------------------------
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s*(?:\[\d+\])?|[\w']+(?:\[\d+\])?)\s*\)")
SCAN_INPUT = re.compile(r"^\s*input\s*\[(\d+):(\d+)\]\s*scan_in\s*$", re.M)
SCAN_FLOP = re.compile(r"^\s*SDF\w+\s+(?:\\\S+|\w+)\s*\(", re.M)


def read_netlist(path, module):
    text = path.read_text()
    body = re.search(rf"^module {module}\b(.*?)^endmodule", text, re.S | re.M)
    if body is None:
        fail(f"no module {module} in {path}")
    loads = {}
    outputs = {}
    widths = []
    for statement in body.group(1).split(";"):
        declaration = SCAN_INPUT.match(statement)
        if declaration:
            widths.append(int(declaration[1]) - int(declaration[2]) + 1)
            continue
        instance = INSTANCE.match(statement)
        if instance is None or instance[1] in ("input", "output", "wire", "assign"):
            continue
        master, name, pins = instance[1], instance[2], instance[3]
        for pin, net in CONNECTION.findall(pins):
            net = re.sub(r"\s+", "", net)
            scan_input = pin == "SI" and master.startswith("SDF")
            buffer_input = pin == "A" and master.startswith(("BUF", "HB", "INV"))
            if scan_input or buffer_input:
                loads.setdefault(net, []).append((master, name))
            elif pin in ("QN", "Y"):
                outputs[name] = net
    if len(widths) != 1:
        fail(f"no scan_in port on module {module} in {path}")
    return text, loads, outputs, widths[0]


def netlist_chains(path, module):
    # Same walk as the database trace: buffers and inverters up to the
    # next scan input or the chain's own scan output.
    text, loads, outputs, count = read_netlist(path, module)
    chains = {}
    for number in range(count):
        target = f"scan_out[{number}]"
        net = f"scan_in[{number}]"
        flops = 0
        inversions = 0
        status = "open"
        while True:
            found = []
            frontier = [(net, 0)]
            for _ in range(STAGE_DEPTH):
                following = []
                for current, inverted in frontier:
                    if current == target:
                        found.append((None, inverted))
                    for master, name in loads.get(current, []):
                        if master.startswith("SDF"):
                            found.append((name, inverted))
                        elif name in outputs:
                            following.append((outputs[name], inverted + master.startswith("INV")))
                frontier = following
                if not frontier:
                    break
            if len(found) != 1:
                status = f"{len(found)} chain loads after net {net}"
                break
            name, inverted = found[0]
            inversions += inverted
            if name is None:
                status = "closed"
                break
            flops += 1
            inversions += 1
            net = outputs.get(name)
            if net is None or flops > 100000:
                status = f"chain stops at {name}"
                break
        chains[number] = {"flops": flops, "inversions": inversions, "status": status}
    return text, chains


def assemble(chains, netlists, level, netlist_text):
    # Each hardened block on a chain adds the length and inversions of its
    # own chain, which its netlist gives.
    on_chains = sum(chain["flops"] for chain in chains.values())
    coverage = [(level, len(SCAN_FLOP.findall(netlist_text)), on_chains)]
    traced = {}
    for module, path in netlists.items():
        traced[module] = netlist_chains(path, module)
        text, block_chains = traced[module]
        for number, chain in sorted(block_chains.items()):
            print(f"{module} chain {number}: {chain['flops']} flops, {chain['status']}")
        on_chains = sum(chain["flops"] for chain in block_chains.values())
        coverage.append((module, len(SCAN_FLOP.findall(text)), on_chains))

    for number, chain in chains.items():
        parts = [(level, chain["flops"])]
        for instance, module, block_chain in chain.get("blocks", []):
            if module not in traced:
                fail(f"chain {number} passes {instance}, but no netlist of {module} was given")
            inner = traced[module][1].get(block_chain)
            if inner is None or inner["status"] != "closed":
                status = inner["status"] if inner else "missing"
                chain["status"] = f"{instance} chain {block_chain}: {status}"
                break
            chain["flops"] += inner["flops"]
            chain["inversions"] += inner["inversions"]
            parts.append((instance, inner["flops"]))
        chain["parts"] = parts
    return "".join(text for text, _ in traced.values()), coverage


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------
def ports(netlist_text, top):
    header = re.search(rf"module {top}\s*\(.*?\);(.*?)\n\s*(wire|[A-Z]\w+_ASAP7|fakeram)", netlist_text, re.S)
    if header is None:
        fail(f"no module {top} in the netlist")
    found = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*([\w\\\[\]]+)\s*;",
                                             header.group(1), re.M):
        found.append((direction, width, name))
    return found


def write_bench(work, top, port_list, chains, cycles):
    lines = ["`timescale 1ps/1ps", "", "module scan_shift_tb;", ""]
    for direction, width, name in port_list:
        kind = "reg " if direction == "input" else "wire"
        lines.append(f"  {kind} {width} {name};")
    lines.append("  integer cycle;")
    lines.append("  reg [31:0] lfsr;")
    lines.append("")
    connections = ",\n".join(f"    .{name} ({name})" for _, _, name in port_list)
    lines.append(f"  {top} dut (\n{connections}\n  );")
    lines.append("")

    clock_inputs = [name for direction, _, name in port_list
                    if direction == "input" and name in ("clk", "pclk")]
    other_inputs = [name for direction, _, name in port_list
                    if direction == "input" and name not in clock_inputs]
    count = len(chains)
    lines.append("  initial begin")
    for name in clock_inputs:
        lines.append(f"    {name} = 1'b0;")
    for name in other_inputs:
        lines.append(f"    {name} = '0;")
    lines.append("    scan_en = 1'b1;")
    lines.append("    scan_mode = 1'b1;")
    lines.append("    lfsr = 32'hace1_2468;")
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    lines.append(f"      scan_in = lfsr[{count - 1}:0];")
    lines.append(f"      #{SHIFT_PS // 2};")
    lines.append("      $display(\"S %0d %b %b\", cycle, scan_in, scan_out);")
    for name in clock_inputs:
        lines.append(f"      {name} = 1'b1;")
    lines.append("      lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};")
    lines.append(f"      #{SHIFT_PS // 2};")
    for name in clock_inputs:
        lines.append(f"      {name} = 1'b0;")
    lines.append("    end")
    lines.append("    $finish;")
    lines.append("  end")
    lines.append("")
    lines.append("endmodule")
    bench = work / "scan_shift_tb.v"
    bench.write_text("\n".join(lines) + "\n")
    return bench


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
def icarus(work, sources, jobs):
    binary = work / "scan.vvp"
    code, text = run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb"] + sources)
    if code != 0:
        print(text[-3000:])
        fail("the netlist did not compile")
    compiled = time.time()
    code, text = run(["vvp", "-n", str(binary)])
    (work / "shift.log").write_text(text)
    if code != 0:
        fail("the simulation stopped")
    return compiled, text


def verilator(work, sources, jobs):
    # Verilator has two states only, so two runs start from different random
    # values, and a bit on which they differ counts as unknown.
    code, text = run(["verilator", "--binary", "-j", str(jobs), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                      "--x-assign", "unique", "--x-initial", "unique", "--top-module", "scan_shift_tb",
                      "-Mdir", str(work / "obj"), "-o", "scan_shift"] + sources)
    (work / "build.log").write_text(text)
    if code != 0:
        print(text[-3000:])
        fail("the netlist did not compile")
    compiled = time.time()

    runs = []
    for seed in (1, 2):
        code, text = run([str(work / "obj" / "scan_shift"), f"+verilator+seed+{seed}",
                          "+verilator+rand+reset+2"])
        (work / f"shift_{seed}.log").write_text(text)
        if code != 0:
            fail("the simulation stopped")
        runs.append([line.split() for line in text.splitlines() if line.startswith("S ")])
    if len(runs[0]) != len(runs[1]):
        fail("the two runs printed different samples")

    merged = []
    for first, second in zip(*runs):
        outputs = "".join(bit if bit == other else "x" for bit, other in zip(first[3], second[3]))
        merged.append(f"S {first[1]} {first[2]} {outputs}")
    text = "\n".join(merged) + "\n"
    (work / "shift.log").write_text(text)
    return compiled, text


SIMULATORS = {"icarus": icarus, "verilator": verilator}


# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
def observed_length(inputs, outputs, polarity):
    # Smallest delay at which the output repeats the input, all bits known
    flipped = inputs.translate(str.maketrans("01", "10"))
    expected = flipped if polarity else inputs
    for delay in range(len(outputs) - MARGIN_CYCLES + 1):
        if outputs[delay:] == expected[:len(outputs) - delay]:
            return delay
    return None


def judge(text, chains):
    samples = []
    for line in text.splitlines():
        if line.startswith("S "):
            _, cycle, inputs, outputs = line.split()
            samples.append((int(cycle), inputs[::-1], outputs[::-1]))
    if not samples:
        fail("the simulation printed no samples")

    failures = 0
    for number, chain in sorted(chains.items(), key=lambda item: int(item[0])):
        index = int(number)
        length = chain["flops"]
        polarity = chain["inversions"] % 2
        mismatches = 0
        unknown = 0
        checked = 0
        for position in range(length, len(samples)):
            shifted_in = samples[position - length][1][index]
            seen = samples[position][2][index]
            expected = str(int(shifted_in) ^ polarity) if shifted_in in "01" else "x"
            checked += 1
            if seen != expected:
                mismatches += 1
            if seen not in "01":
                unknown += 1
        observed = observed_length("".join(sample[1][index] for sample in samples),
                                   "".join(sample[2][index] for sample in samples), polarity)
        verdict = "ok" if mismatches == 0 and checked >= MARGIN_CYCLES and observed == length else "broken"
        if verdict != "ok":
            failures += 1
        print(f"chain {index}: {length} flops, {chain['inversions']} inversions, "
              f"{checked} bits checked, {mismatches} wrong: {verdict}")
        parts = " + ".join(f"{name} {flops}" for name, flops in chain["parts"])
        print(f"  expected {parts}, observed {observed if observed is not None else 'none'}, "
              f"{unknown} unknown after the flush")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--out", default=None)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=NETLIST",
                        help="gate-level netlist of a hardened block in the database")
    parser.add_argument("--simulator", choices=sorted(SIMULATORS), default="icarus")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()

    netlists = {}
    for entry in arguments.block:
        module, _, path = entry.partition("=")
        netlists[module] = ROOT / path
        if not netlists[module].exists():
            fail(f"no netlist {path} for {module}")

    work = ROOT / (arguments.out or f"build/scan/{arguments.level}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    started = time.time()
    env = dict(os.environ, SCAN_DB=str(ROOT / arguments.database), SCAN_OUT=str(work))
    code, text = run(["openroad", "-python", "-no_init", "-no_splash", "-exit",
                      str(ROOT / "scripts" / "scan_trace.py")], env)
    (work / "trace.log").write_text(text)
    chains_path = work / "chains.json"
    if code != 0 or not chains_path.exists():
        print(text)
        fail("the chain trace did not run")
    chains = json.loads(chains_path.read_text())
    if not chains:
        fail("no scan_in ports")
    netlist_text = (work / "netlist.v").read_text()
    block_text, coverage = assemble(chains, netlists, arguments.level, netlist_text)
    for number, chain in chains.items():
        if chain["status"] != "closed":
            print(f"SCAN FAIL chain {number} is not a chain: {chain['status']}")
            return 1

    # Scan flops off every chain
    for module, flops, on_chains in coverage:
        print(f"{module}: {on_chains} of {flops} scan flops on chains")
        if flops != on_chains:
            print(f"SCAN FAIL {flops - on_chains} scan flops of {module} on no chain")
            return 1

    models = cell_models(work, netlist_text + block_text)
    port_list = ports(netlist_text, arguments.level)
    cycles = max(chain["flops"] for chain in chains.values()) + MARGIN_CYCLES * 2
    bench = write_bench(work, arguments.level, port_list, chains, cycles)
    traced = time.time()

    sources = ([str(bench), str(work / "netlist.v")] + [str(path) for path in netlists.values()] +
               [str(models)] + [str(path) for path in SRAM_MODELS])
    compiled, text = SIMULATORS[arguments.simulator](work, sources, arguments.jobs)
    simulated = time.time()

    failures = judge(text, chains)
    print(f"{arguments.simulator}: trace {traced - started:.0f} s, compile {compiled - traced:.0f} s, "
          f"simulation {simulated - compiled:.0f} s")
    if failures:
        print(f"SCAN FAIL {failures} of {len(chains)} chains broken")
        return 1
    print(f"SCAN PASS {len(chains)} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
