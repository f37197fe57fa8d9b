#!/usr/bin/env python3
# ============================================================================
# apb_crossing.py  --  APB test with skewed synchronizers, several seeds
# ============================================================================

import argparse
import concurrent.futures
import json
import pathlib
import shutil
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
SYNC = "rtl/wgr_sync.sv"
SKEW_MODEL = "tb/models/wgr_sync_skew.sv"
CELL_MODELS = ["tb/cells/ICGx1_ASAP7_75t_R.v", "tb/cells/fakeram_256x128.v",
               "tb/cells/fakeram7_256x32.v"]
RUN_SECONDS = 300


def run(command, cwd, timeout=None):
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=timeout)
    except subprocess.TimeoutExpired as expired:
        text = expired.stdout if isinstance(expired.stdout, str) else ""
        return None, text + "\ntimed out"
    return result.returncode, result.stdout


# Verilator's own report after $finish starts with "- "
def bench_verdict(code, text):
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if code is None:
        return "timed out"
    if code != 0 or not lines:
        return "crashed"
    if any(line.startswith("BENCH FAIL") for line in lines):
        return "failed"
    if lines[-1].strip() != "BENCH PASS":
        return "no verdict"
    return "passed"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/apb_crossing", help="work folder")
    parser.add_argument("--patch", help="patch applied to a copy of the RTL first")
    parser.add_argument("--seeds", type=int, default=8, help="seeds 1 to N")
    parser.add_argument("--skew-ps", type=int, default=300, help="largest added input delay")
    parser.add_argument("--jobs", type=int, default=6, help="runs and compile jobs at once")
    parser.add_argument("--test", default="apb", help="bench test")
    arguments = parser.parse_args()

    work = ROOT / arguments.out
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)

    # Sources, patched in a copy where asked
    design = json.loads((ROOT / "design.json").read_text())
    source_root = ROOT
    if arguments.patch:
        source_root = work / "source"
        shutil.copytree(ROOT / "rtl", source_root / "rtl")
        code, text = run(["patch", "-p1", "-i", str(ROOT / arguments.patch)], source_root)
        if code != 0:
            print(text)
            print("APB CROSSING ERROR the patch does not apply")
            return 2
    if SYNC not in design["files"]:
        print(f"APB CROSSING ERROR design.json lists no {SYNC}")
        return 2
    rtl = [str(ROOT / SKEW_MODEL) if path == SYNC else str(source_root / path) for path in design["files"]]
    bench = [str(ROOT / path) for path in design["bench"]["files"]]
    cells = [str(ROOT / path) for path in CELL_MODELS]

    # Build
    period_ns = design["clocks"][0]["period_ns"]
    objects = work / "obj"
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
               "--top-module", design["bench"]["top"], "--Mdir", str(objects),
               "--build-jobs", str(arguments.jobs), "-o", "bench"] + cells + rtl + bench
    start = time.time()
    code, text = run(command, ROOT)
    (work / "build.log").write_text(" ".join(command) + "\n" + text)
    if code != 0:
        print("\n".join(text.splitlines()[-30:]))
        print("APB CROSSING ERROR the build failed")
        return 2
    print(f"built in {time.time() - start:.0f} s")

    # Runs, one per seed
    def run_seed(seed):
        plusargs = [f"+test={arguments.test}", f"+skew_seed={seed}", f"+skew_ps={arguments.skew_ps}",
                    f"+period_ns={period_ns}"]
        code, text = run([str(objects / "bench")] + plusargs, ROOT, RUN_SECONDS)
        (work / f"seed{seed}.log").write_text(" ".join(plusargs) + "\n" + text)
        errors = [line for line in text.splitlines() if line.startswith("ERROR")]
        sweep = [line for line in text.splitlines() if line.startswith("core reset sweep")]
        return seed, bench_verdict(code, text), errors, sweep

    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        results = list(pool.map(run_seed, range(1, arguments.seeds + 1)))
    print(f"ran {arguments.seeds} seeds in {time.time() - start:.0f} s, skew up to {arguments.skew_ps} ps")

    failed = 0
    broken = 0
    for seed, verdict, errors, sweep in results:
        summary = sweep[0] if sweep else "no sweep summary"
        print(f"seed {seed:2d}  {verdict:10s} {len(errors):2d} errors  {summary}")
        for line in errors[:4]:
            print(f"    {line}")
        failed += verdict == "failed"
        broken += verdict not in ("passed", "failed")

    if broken:
        print(f"APB CROSSING ERROR {broken} runs crashed, timed out or gave no verdict")
        return 2
    if failed:
        print(f"APB CROSSING FAIL {failed} of {arguments.seeds} seeds")
        return 1
    print(f"APB CROSSING PASS {arguments.seeds} seeds")
    return 0


if __name__ == "__main__":
    sys.exit(main())
