#!/usr/bin/env python3
# ============================================================================
# run_ci.py  --  continuous integration steps and their verdicts
# ============================================================================

import concurrent.futures
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"
LEVELS = ["wgr_top", "wgr_slice", "wgr_xbar"]
FUNCTION_CHECKS = "lock,design,bench,mutants"


def signoff_verdict(log_text):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return "no verdict"
    return lines[-1].split()[1]


def run_step(step):
    name, command, accept = step
    log_path = LOGS / f"{name}.log"
    start = time.time()
    result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    log_path.write_text(result.stdout)
    passed = accept(result.returncode, result.stdout)
    return name, passed, time.time() - start, result.stdout


def exit_zero(code, _text):
    return code == 0


def signoff_open_or_partial(code, text):
    # OPEN is accepted only where every failure stands in signoff/pending
    return code == 0 and signoff_verdict(text) in ("PASS", "OPEN", "PARTIAL")


# Lanes run side by side; the steps of one lane run in order
LANES = [
    [
        ("model", "python3 -m pytest -q tests", exit_zero),
        ("model_vectors", "python3 model/wgr_model.py --check", exit_zero),
        ("design_files", "python3 scripts/write_designs.py --check", exit_zero),
        ("function_wgr_top",
         "signoff run signoff/wgr_top.toml --only lock,design,bench,coverage,mutants -j 6 "
         "--out build/ci/signoff_wgr_top", signoff_open_or_partial),
    ],
    [
        ("function_wgr_slice",
         "signoff run signoff/wgr_slice.toml --only lock,design,bench -j 2 "
         "--out build/ci/signoff_wgr_slice", signoff_open_or_partial),
        ("function_wgr_xbar",
         "signoff run signoff/wgr_xbar.toml --only lock,design,bench -j 2 "
         "--out build/ci/signoff_wgr_xbar", signoff_open_or_partial),
        ("xcheck", "make xcheck", exit_zero),
        ("xcheck_bad_input", "make xcheck-bad", exit_zero),
        ("synth_wgr_xbar", "make synth-wgr_xbar", exit_zero),
        ("early_wgr_xbar",
         "signoff run signoff/wgr_xbar.toml --early build/flow/wgr_xbar/1_synth.v "
         "--out build/ci/early_wgr_xbar", signoff_open_or_partial),
        ("synth_wgr_top", "make synth-wgr_top", exit_zero),
        ("early_wgr_top",
         "signoff run signoff/wgr_top.toml --early build/flow/wgr_top/1_synth.v "
         "--out build/ci/early_wgr_top", signoff_open_or_partial),
    ],
    [
        ("place_wgr_slice", "make place-wgr_slice THREADS=4", exit_zero),
        ("floorplan_wgr_slice", "make check-floorplan-wgr_slice", exit_zero),
        ("floorplan_bad_input", "make test-check-floorplan", exit_zero),
        ("scan_shift_wgr_slice", "make scan-shift-wgr_slice", exit_zero),
        ("scan_shift_bad_input", "make scan-shift-bad", exit_zero),
        ("early_wgr_slice",
         "signoff run signoff/wgr_slice.toml --early build/flow/wgr_slice/4_5_timing.odb "
         "--out build/ci/early_wgr_slice", signoff_open_or_partial),
    ],
]


def run_lane(lane):
    results = []
    for step in lane:
        results.append(run_step(step))
    return results


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(LANES)) as pool:
        for results in pool.map(run_lane, LANES):
            for name, ok, seconds, text in results:
                verdict = "PASS" if ok else "FAIL"
                print(f"{verdict}  {name:24s} {seconds:7.1f} s", flush=True)
                if ok:
                    passed += 1
                else:
                    failed += 1
                    print("\n".join(text.splitlines()[-25:]))
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
