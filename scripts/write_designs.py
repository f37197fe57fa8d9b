#!/usr/bin/env python3
# ============================================================================
# write_designs.py  --  partition design files derived from design.json
# ============================================================================

import argparse
import json
import pathlib
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

# Partition sources and bench instance
PARTITIONS = {
    "wgr_slice": {
        "prefix": "rtl/wgr_slice",
        "shared": ["rtl/wgr_pkg.sv", "rtl/wgr_clock_gate.sv", "rtl/wgr_sram_256x128.sv",
                   "rtl/wgr_sram_256x32.sv", "rtl/wgr_rr_arbiter.sv"],
        "instance": "dut.u_slice0",
    },
    "wgr_xbar": {
        "prefix": "rtl/wgr_xbar",
        "shared": ["rtl/wgr_pkg.sv", "rtl/wgr_clock_gate.sv", "rtl/wgr_rr_arbiter.sv"],
        "instance": "dut.u_xbar",
    },
}


def partition_design(top_design, name, settings):
    own = [path for path in top_design["files"]
           if path in settings["shared"] or path.startswith(settings["prefix"])]
    rest = [path for path in top_design["files"] if path not in own]

    # Package first, the partition's top last
    own.sort(key=lambda path: (path != "rtl/wgr_pkg.sv", path == f"rtl/{name}.sv"))

    bench = dict(top_design["bench"])
    bench["files"] = rest + top_design["bench"]["files"]
    bench["instance"] = settings["instance"]

    design = dict(top_design)
    design["top"] = name
    design["files"] = own
    design["clocks"] = [clock for clock in top_design["clocks"] if clock["port"] == "clk"]
    design["reset"] = {"port": "rst_n", "active": "low", "sync": True}
    design.pop("more_resets", None)
    design["bench"] = bench
    design["macros"] = [macro for macro in top_design["macros"] if macro not in PARTITIONS]
    design["flow"] = {"config": f"flow/{name}.mk", "sdc": [f"constraints/{name}.sdc"]}
    design["goal"] = {"figure": None, "claimed": None}
    return design


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    arguments = parser.parse_args()

    top_design = json.loads((ROOT / "design.json").read_text())
    stale = []
    for name, settings in PARTITIONS.items():
        path = ROOT / "designs" / f"{name}.json"
        text = json.dumps(partition_design(top_design, name, settings), indent=2) + "\n"
        if arguments.check:
            if not path.exists() or path.read_text() != text:
                stale.append(str(path.relative_to(ROOT)))
        else:
            path.write_text(text)

    if stale:
        print("stale, run scripts/write_designs.py: " + ", ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
