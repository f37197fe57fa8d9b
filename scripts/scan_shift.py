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

ROOT = pathlib.Path(__file__).resolve().parent.parent
ICG_MODEL = ROOT / "tb" / "cells" / "ICGx1_ASAP7_75t_R.v"
SRAM_MODELS = [ROOT / "tb" / "cells" / "fakeram_256x128.v", ROOT / "tb" / "cells" / "fakeram7_256x32.v"]
SHIFT_PS = 10000
MARGIN_CYCLES = 64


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
# Verdict
# ----------------------------------------------------------------------------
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
        checked = 0
        for position in range(length, len(samples)):
            shifted_in = samples[position - length][1][index]
            seen = samples[position][2][index]
            expected = str(int(shifted_in) ^ polarity) if shifted_in in "01" else "x"
            checked += 1
            if seen != expected:
                mismatches += 1
        verdict = "ok" if mismatches == 0 and checked >= MARGIN_CYCLES else "broken"
        if verdict != "ok":
            failures += 1
        print(f"chain {index}: {length} flops, {chain['inversions']} inversions, "
              f"{checked} bits checked, {mismatches} wrong: {verdict}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("database")
    parser.add_argument("--out", default=None)
    arguments = parser.parse_args()

    work = ROOT / (arguments.out or f"build/scan/{arguments.level}")
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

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
    for number, chain in chains.items():
        if chain["status"] != "closed":
            print(f"SCAN FAIL chain {number} is not a chain: {chain['status']}")
            return 1

    netlist_text = (work / "netlist.v").read_text()
    models = cell_models(work, netlist_text)
    port_list = ports(netlist_text, arguments.level)
    cycles = max(chain["flops"] for chain in chains.values()) + MARGIN_CYCLES * 2
    bench = write_bench(work, arguments.level, port_list, chains, cycles)

    binary = work / "scan.vvp"
    code, text = run(["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb", str(bench),
                      str(work / "netlist.v"), str(models)] + [str(path) for path in SRAM_MODELS])
    if code != 0:
        print(text[-3000:])
        fail("the netlist did not compile")
    code, text = run(["vvp", "-n", str(binary)])
    (work / "shift.log").write_text(text)
    if code != 0:
        fail("the simulation stopped")

    failures = judge(text, chains)
    if failures:
        print(f"SCAN FAIL {failures} of {len(chains)} chains broken")
        return 1
    print(f"SCAN PASS {len(chains)} chains, {cycles} shift cycles")
    return 0


if __name__ == "__main__":
    sys.exit(main())
