#!/usr/bin/env python3
# ============================================================================
# xcheck.py  --  four-state simulation of the router after reset
# ============================================================================

import argparse
import json
import pathlib
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/fakeram_256x128.v",
               "tb/cells/fakeram7_256x32.v"]
BENCH = "tests/xcheck/wgr_xcheck_tb.v"


def run(command, cwd):
    result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                            text=True)
    return result.returncode, result.stdout


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/xcheck", help="work folder")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    arguments = parser.parse_args()

    work = ROOT / arguments.out
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Sources, patched in a copy where asked
    files = json.loads((ROOT / "design.json").read_text())["files"]
    source_root = ROOT
    if arguments.patch:
        source_root = work / "source"
        shutil.copytree(ROOT / "rtl", source_root / "rtl")
        code, text = run(["patch", "-p1", "-i", str(ROOT / arguments.patch)], source_root)
        if code != 0:
            print(text)
            print("XCHECK ERROR the patch does not apply")
            return 2

    # Elaboration to plain Verilog, which Icarus reads in full
    sources = [str(source_root / path) for path in files] + [str(ROOT / path) for path in CELL_MODELS]
    elaborated = work / "wgr_top_elab.v"
    script = (f"read_slang --top wgr_top {' '.join(sources)}; hierarchy -top wgr_top; proc; "
              f"opt_clean; write_verilog -noattr {elaborated}")
    code, text = run(["yosys", "-q", "-l", str(work / "yosys.log"), "-p", script], ROOT)
    if code != 0:
        print(text)
        print("XCHECK ERROR elaboration failed")
        return 2

    # Simulation
    binary = work / "xcheck.vvp"
    code, text = run(["iverilog", "-g2012", "-o", str(binary), "-s", "wgr_xcheck_tb",
                      str(ROOT / BENCH), str(elaborated)], ROOT)
    if code != 0:
        print(text)
        print("XCHECK ERROR compilation failed")
        return 2
    code, text = run(["vvp", "-n", str(binary)], ROOT)
    (work / "xcheck.log").write_text(text)
    print(text.strip())

    verdicts = [line for line in text.splitlines() if line.startswith("XCHECK PASS")
                or line.startswith("XCHECK FAIL")]
    if code != 0 or len(verdicts) != 1:
        print("XCHECK ERROR the simulation gave no single verdict")
        return 2
    return 0 if verdicts[0].startswith("XCHECK PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
