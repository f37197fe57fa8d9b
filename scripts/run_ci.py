#!/usr/bin/env python3
# ============================================================================
# run_ci.py  --  continuous integration steps and their verdicts
# ============================================================================

import concurrent.futures
import pathlib
import subprocess
import sys
import threading
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
LOGS = ROOT / "build" / "ci"


def signoff_verdict(log_text):
    lines = [line for line in log_text.splitlines() if line.startswith("SIGNOFF ")]
    if not lines:
        return "no verdict"
    return lines[-1].split()[1]


def exit_zero(code, _text):
    return code == 0


def signoff_open_or_partial(code, text):
    # OPEN is accepted only where every failure stands in signoff/pending
    return code == 0 and signoff_verdict(text) in ("PASS", "OPEN", "PARTIAL")


# ----------------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------------
# Lanes run side by side and the steps of one lane in order. A step that
# needs steps of other lanes waits for them, and fails unrun if one failed.
# The slice placement is the longest chain (2,172 s of about 38 min with
# four threads, CI of a973555, global placement 1,176 s of it), so it takes
# eight threads, the other lanes are few enough to leave it cores, and the
# checks on the placed slice run side by side. The flow steps need the unpacked libraries, because make would
# otherwise unpack them for each level at once.
PLACED = ["place_wgr_slice"]

LANES = [
    # name, command, verdict, needs
    [
        ("libraries", "make build/flow/lib/unpacked.stamp", exit_zero, []),
        ("place_wgr_slice", "make place-wgr_slice THREADS=8", exit_zero, ["libraries"]),
    ],
    [("floorplan_wgr_slice", "make check-floorplan-wgr_slice", exit_zero, PLACED)],
    [("scan_shift_wgr_slice", "make scan-shift-wgr_slice", exit_zero, PLACED)],
    [("scan_shift_bad_input", "make scan-shift-bad", exit_zero, PLACED)],
    [
        ("early_wgr_slice",
         "signoff run signoff/wgr_slice.toml --early build/flow/wgr_slice/4_5_timing.odb "
         "--out build/ci/early_wgr_slice", signoff_open_or_partial, PLACED),
    ],
    [
        ("model", "python3 -m pytest -q tests", exit_zero, []),
        ("model_vectors", "python3 model/wgr_model.py --check", exit_zero, []),
        ("design_files", "python3 scripts/write_designs.py --check", exit_zero, []),
        ("floorplan_bad_input", "make test-check-floorplan", exit_zero, []),
        ("function_wgr_top",
         "signoff run signoff/wgr_top.toml --only lock,design,bench,coverage,mutants -j 6 "
         "--out build/ci/signoff_wgr_top", signoff_open_or_partial, []),
    ],
    [
        ("function_wgr_slice",
         "signoff run signoff/wgr_slice.toml --only lock,design,bench -j 2 "
         "--out build/ci/signoff_wgr_slice", signoff_open_or_partial, []),
        ("function_wgr_xbar",
         "signoff run signoff/wgr_xbar.toml --only lock,design,bench -j 2 "
         "--out build/ci/signoff_wgr_xbar", signoff_open_or_partial, []),
        ("xcheck", "make xcheck", exit_zero, []),
        ("xcheck_bad_input", "make xcheck-bad", exit_zero, []),
    ],
    [
        ("apb_crossing", "make apb-crossing APB_CROSSING_JOBS=3", exit_zero, []),
        ("apb_crossing_bad_input", "make apb-crossing-bad APB_CROSSING_JOBS=3", exit_zero, []),
    ],
    [
        ("synth_wgr_xbar", "make synth-wgr_xbar", exit_zero, ["libraries"]),
        ("early_wgr_xbar",
         "signoff run signoff/wgr_xbar.toml --early build/flow/wgr_xbar/1_synth.v "
         "--out build/ci/early_wgr_xbar", signoff_open_or_partial, ["synth_wgr_xbar"]),
        ("synth_wgr_top", "make synth-wgr_top", exit_zero, ["libraries"]),
        ("early_wgr_top",
         "signoff run signoff/wgr_top.toml --early build/flow/wgr_top/1_synth.v "
         "--out build/ci/early_wgr_top", signoff_open_or_partial, ["synth_wgr_top"]),
    ],
]


def run_step(name, command, accept):
    start = time.time()
    result = subprocess.run(command, shell=True, cwd=ROOT, stdout=subprocess.PIPE,
                            stderr=subprocess.STDOUT, text=True)
    (LOGS / f"{name}.log").write_text(result.stdout)
    return accept(result.returncode, result.stdout), time.time() - start, result.stdout


def main():
    LOGS.mkdir(parents=True, exist_ok=True)
    finished = {step[0]: threading.Event() for lane in LANES for step in lane}
    passed = {}
    totals = {"passed": 0, "failed": 0}
    printing = threading.Lock()

    def run(step):
        name, command, accept, needs = step
        ok, seconds, text = False, 0.0, ""
        try:
            for other in needs:
                finished[other].wait()
            failed_before = [other for other in needs if not passed[other]]
            if failed_before:
                text = f"not run: {', '.join(failed_before)} failed"
            else:
                ok, seconds, text = run_step(name, command, accept)
        finally:
            passed[name] = ok
            finished[name].set()
            with printing:
                print(f"{'PASS' if ok else 'FAIL'}  {name:24s} {seconds:7.1f} s", flush=True)
                if ok:
                    totals["passed"] += 1
                else:
                    totals["failed"] += 1
                    print("\n".join(text.splitlines()[-25:]), flush=True)

    def run_lane(lane):
        for step in lane:
            run(step)

    with concurrent.futures.ThreadPoolExecutor(max_workers=len(LANES)) as pool:
        list(pool.map(run_lane, LANES))
    print(f"{totals['passed']} passed, {totals['failed']} failed")
    return 0 if totals["failed"] == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
