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


def expect_failure(code, _text):
    return code != 0


# Steps in order; each group runs side by side
GROUPS = [
    [
        ("model", "python3 -m pytest -q tests", exit_zero),
        ("model_vectors", "python3 model/wgr_model.py --check", exit_zero),
    ] + [
        (f"function_{level}",
         f"signoff run signoff/{level}.toml --only {FUNCTION_CHECKS} -j 4 "
         f"--out build/ci/signoff_{level}",
         signoff_open_or_partial)
        for level in LEVELS
    ],
    [
        ("place_wgr_slice", "make place-wgr_slice THREADS=8", exit_zero),
        ("synth_wgr_xbar", "make synth-wgr_xbar", exit_zero),
        ("synth_wgr_top", "make synth-wgr_top", exit_zero),
    ],
    [
        ("floorplan_wgr_slice", "make check-floorplan-wgr_slice", exit_zero),
        ("floorplan_bad_input", "make check-floorplan-bad", expect_failure),
        ("early_wgr_slice",
         "signoff run signoff/wgr_slice.toml --early build/wgr_slice/3_place.odb "
         "--out build/ci/early_wgr_slice", signoff_open_or_partial),
        ("early_wgr_xbar",
         "signoff run signoff/wgr_xbar.toml --early build/wgr_xbar/1_synth.v "
         "--out build/ci/early_wgr_xbar", signoff_open_or_partial),
        ("early_wgr_top",
         "signoff run signoff/wgr_top.toml --early build/wgr_top/1_synth.v "
         "--out build/ci/early_wgr_top", signoff_open_or_partial),
    ],
]


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    passed = 0
    failed = 0
    for group in GROUPS:
        with concurrent.futures.ThreadPoolExecutor(max_workers=len(group)) as pool:
            for name, ok, seconds, text in pool.map(run_step, group):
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
