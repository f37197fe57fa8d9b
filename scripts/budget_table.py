#!/usr/bin/env python3
# ============================================================================
# budget_table.py  --  slice port slack tables by budget version
# ============================================================================

import argparse
import csv
import hashlib
import os
import pathlib
import re
import sys
import textwrap

ROOT = pathlib.Path(__file__).resolve().parent.parent

COLUMNS    = ["record", "mode", "corner", "instance", "port", "direction", "width", "budget", "budget_ps",
              "setup_ps", "setup_at", "hold_ps", "hold_at", "alone_hold_ps", "met"]
PLACEMENTS = {"u_slice0": "R0",
              "u_slice1": "MY",
              "u_slice2": "MX",
              "u_slice3": "R180"}
MODES      = ("func", "shift")
CORNERS    = ("SS", "FF")
SESSIONS   = [(mode, corner) for corner in CORNERS for mode in MODES]
GROUPS     = (("engine",   "Engine ports",   "``eng_*``"),
              ("crossbar", "Crossbar ports", "``xb_*``"),
              ("control",  "Control ports",
               "``cfg_*``, ``prs_*``, ``slice_id``, ``rst_n``, ``scan_*`` and ``clk``"))

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
WORD   = re.compile(r"\w+")


def group_of(port):
    if port.startswith("eng_"):
        return "engine"
    if port.startswith("xb_"):
        return "crossbar"
    return "control"


def slack_or_none(text):
    if text == "-":
        return None
    if NUMBER.fullmatch(text):
        return float(text)
    raise ValueError(text)


def show(value):
    return "-" if value is None else f"{value:.1f}"


# ----------------------------------------------------------------------------
# Flat timing CSV
# ----------------------------------------------------------------------------
# A port row that cannot be read, a missing or repeated session or placement,
# and a port that differs between placements are all errors, because the
# table would otherwise show a worst slack over less than it claims.
def read_port_row(fields):
    (_, mode, corner, instance, port, direction, width, budget, budget_ps,
     setup, setup_at, hold, hold_at, alone, met) = fields
    if mode not in MODES or corner not in CORNERS:
        raise ValueError(f"mode {mode} or corner {corner}")
    if instance not in PLACEMENTS:
        raise ValueError(f"instance {instance} is no slice placement")
    if not WORD.fullmatch(port) or direction not in ("input", "output") or not re.fullmatch(r"[1-9]\d*", width):
        raise ValueError("port, direction or width")
    if not WORD.fullmatch(budget) or alone != "":
        raise ValueError("budget or alone_hold_ps")
    entry = {"direction": direction, "width": int(width), "budget": budget,
             "budget_ps": slack_or_none(budget_ps)}

    # Each side names the bit of its worst path, or '-' with no path
    sides = {}
    for side, value, where in (("setup", setup, setup_at), ("hold", hold, hold_at)):
        slack = slack_or_none(value)
        if slack is None:
            if where != "-":
                raise ValueError(f"{side}_at without {side}_ps")
            sides[side] = (None, None)
            continue
        bit = re.fullmatch(rf"{re.escape(port)}(?:\[(\d+)\])?", where)
        if not bit or (bit.group(1) is None) != (entry["width"] == 1) \
                or (bit.group(1) is not None and int(bit.group(1)) >= entry["width"]):
            raise ValueError(f"{side}_at {where} is no bit of {port}")
        sides[side] = (slack, bit.group(1))

    present = [slack for slack, _ in sides.values() if slack is not None]
    expected = "no path" if not present else "yes" if min(present) >= 0 else "no"
    if met != expected:
        raise ValueError(f"met is '{met}' where the slacks give '{expected}'")
    return instance, port, (mode, corner), entry, sides


def read_csv(path, shown, problems):
    ports = {}
    start = len(problems)
    try:
        with open(path, newline="") as stream:
            rows = list(csv.reader(stream))
    except (OSError, UnicodeDecodeError, csv.Error) as error:
        problems.append(f"{shown}: {error}")
        return ports

    if not rows or rows[0] != COLUMNS:
        problems.append(f"{shown} line 1: not the header of flat_timing.csv")
        return ports

    for number, fields in enumerate(rows[1:], 2):
        where = f"{shown} line {number}"
        line = ",".join(fields)
        if len(fields) != len(COLUMNS):
            problems.append(f"{where}: cannot read '{line}' ({len(fields)} fields, not {len(COLUMNS)})")
            continue
        record = fields[0]
        if record in ("design", "block"):
            numbers = (fields[9], fields[11]) if record == "design" else (fields[11], fields[13])
            if fields[1] not in MODES or fields[2] not in CORNERS \
                    or not all(NUMBER.fullmatch(text) or text == "-" for text in numbers):
                problems.append(f"{where}: cannot read '{line}' (mode, corner or slack)")
            continue
        if record != "port":
            problems.append(f"{where}: cannot read '{line}' (record {record})")
            continue
        try:
            instance, port, session, entry, sides = read_port_row(fields)
        except ValueError as error:
            problems.append(f"{where}: cannot read '{line}' ({error})")
            continue

        # Version 2 gives some ports a budget of their own in shift mode, so
        # only direction and width must agree between rows.
        shape = {"direction": entry["direction"], "width": entry["width"]}
        known = ports.setdefault(port, {"entry": shape, "budgets": set(), "slack": {}})
        if known["entry"] != shape:
            problems.append(f"{where}: {port} differs from its first row in direction or width")
        if entry["budget_ps"] is not None:
            known["budgets"].add(entry["budget_ps"])
        if (instance, session) in known["slack"]:
            problems.append(f"{where}: {instance} {port} {' '.join(session)} is repeated")
        known["slack"][(instance, session)] = sides

    # Every placement, with every port in every session
    unread = len(problems) > start
    seen = {instance for port in ports.values() for instance, _ in port["slack"]}
    for instance, orientation in PLACEMENTS.items():
        if instance not in seen:
            problems.append(f"{shown}: no port rows for {instance} ({orientation})")
    if not unread:
        for name, port in sorted(ports.items()):
            missing = [f"{instance} {mode} {corner}" for instance in PLACEMENTS if instance in seen
                       for mode, corner in SESSIONS if (instance, (mode, corner)) not in port["slack"]]
            if missing:
                problems.append(f"{shown}: {name} has no row for {', '.join(missing[:4])}"
                                + (f" and {len(missing) - 4} more" if len(missing) > 4 else ""))
    if not ports and len(problems) == start:
        problems.append(f"{shown}: no port rows")
    return ports


# ----------------------------------------------------------------------------
# Worst slack
# ----------------------------------------------------------------------------
def sessions_text(sessions):
    # A corner alone means that func and shift give the same slack there.
    parts = []
    for corner in CORNERS:
        modes = [mode for mode in MODES if (mode, corner) in sessions]
        if len(modes) == len(MODES):
            parts.append(corner)
        elif modes:
            parts.append(f"{modes[0]} {corner}")
    return ", ".join(parts)


def worst(port, instance, side):
    found = []
    for session in SESSIONS:
        slack, bit = port["slack"][(instance, session)][side]
        if slack is not None:
            found.append((slack, bit, session))
    if not found:
        return None, "-"
    value = min(slack for slack, _, _ in found)
    ties = [(bit, session) for slack, bit, session in found if slack == value]
    where = sessions_text({session for _, session in ties})
    bit = ties[0][0]
    return value, where if bit is None else f"{where} [{bit}]"


def summarize(ports, names):
    setups, holds = [], []
    missed = 0
    for name in names:
        port = ports[name]
        failed = False
        for instance, orientation in PLACEMENTS.items():
            setup, _ = worst(port, instance, "setup")
            hold, _ = worst(port, instance, "hold")
            if setup is not None:
                setups.append((setup, orientation))
            if hold is not None:
                holds.append((hold, orientation))
            failed |= any(value is not None and value < 0 for value in (setup, hold))
        missed += failed
    budgets = sorted(set().union(*(ports[name]["budgets"] for name in names)))
    setup = min(setups, key=lambda item: item[0], default=None)
    hold = min(holds, key=lambda item: item[0], default=None)
    return {"budget": ", ".join(f"{value:g}" for value in budgets) or "-",
            "setup": "-" if setup is None else f"{setup[0]:.1f} ({setup[1]})",
            "hold": "-" if hold is None else f"{hold[0]:.1f} ({hold[1]})",
            "missed": str(missed)}


# ----------------------------------------------------------------------------
# Simple tables
# ----------------------------------------------------------------------------
# Header rows are lists of (text, span). A span of several columns gets a
# rule of dashes beneath it, as docutils needs for a simple table.
def table(headers, rows):
    count = len(rows[0]) if rows else sum(span for _, span in headers[-1])
    widths = [max([len(row[index]) for row in rows] + [1]) for index in range(count)]
    for header in headers:
        column = 0
        for text, span in header:
            covered = sum(widths[column:column + span]) + 2 * (span - 1)
            if len(text) > covered:
                widths[column + span - 1] += len(text) - covered
            column += span

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    border = "  ".join("=" * width for width in widths)
    lines = [border]
    for index, header in enumerate(headers):
        cells, rule, column = [], [], 0
        for text, span in header:
            width = sum(widths[column:column + span]) + 2 * (span - 1)
            cells.append(text.ljust(width))
            rule.append("-" * width)
            column += span
        lines.append("  ".join(cells).rstrip())
        if index < len(headers) - 1:
            lines.append("  ".join(rule))
    lines.append(border)
    lines += [line(row) for row in rows]
    lines.append(border)
    return lines


def version_title(version):
    return f"Version {version['label']}, run {version['run']}"


# ----------------------------------------------------------------------------
# Document
# ----------------------------------------------------------------------------
def heading(text, mark):
    return [text, mark * len(text), ""]


def write_document(versions, names):
    lines = [".. Generated by scripts/budget_table.py (make budget-table). Edit the generator, not this file.",
             ".. Inputs:"]
    for version in versions:
        lines.append(f"..   version {version['label']}: run {version['run']}, {version['path']}, "
                     f"sha256 {version['digest'][:16]}")
    lines.append("")

    title = "Crawfish-WGR Slice Port Slack"
    lines += ["=" * (len(title) + 4), f"  {title}", "=" * (len(title) + 4), ""]

    runs = " and ".join(f"run {version['run']} (budget version {version['label']})" for version in versions)
    lines += [
        "The engine slice is one database placed four times at the top: ``u_slice0`` in R0,",
        "``u_slice1`` in MY, ``u_slice2`` in MX and ``u_slice3`` in R180. The tables below give",
        "the slack of the paths through every slice port in each placement, from the flat",
        "timing of the whole router with extracted parasitics at every level. Each budget",
        "version has its own columns. This file is written by ``scripts/budget_table.py``",
        f"from the flat timing of {runs}.",
        "",
    ]
    text = ("Every slack is in ps and is the worst over the ``func`` and ``shift`` modes and the SS and FF "
            "corners. A dash marks a port that no timed path crosses in any mode and corner.")
    for version in versions:
        pathless = [f"``{name}``" for name, port in sorted(version["ports"].items())
                    if all(sides[side][0] is None for sides in port["slack"].values() for side in sides)]
        if pathless:
            listed = ", ".join(pathless[:-1]) + " and " + pathless[-1] if len(pathless) > 1 else pathless[0]
            text += f" In version {version['label']} these are {listed}."
    lines += textwrap.wrap(text, 88) + ["", ""]

    # Summary
    lines += heading("1 Summary", "=")
    lines += ["The worst slack of each port group is listed below with the placement that gives it.",
              "A port is counted as not met when its setup or hold slack is negative in any",
              "placement.", ""]
    headers = [[("Group", 1), ("Ports", 1)] + [(version_title(version), 4) for version in versions],
               [("\\", 1), ("\\", 1)] + [("Budget", 1), ("Setup", 1), ("Hold", 1), ("Not met", 1)] * len(versions)]
    rows = []
    for key, title, _ in GROUPS:
        members = names[key]
        row = [key, str(len(members))]
        for version in versions:
            summary = summarize(version["ports"], members)
            row += [summary["budget"], summary["setup"], summary["hold"], summary["missed"]]
        rows.append(row)
    lines += table(headers, rows) + ["", ""]

    # Port groups
    for number, (key, title, patterns) in enumerate(GROUPS, 2):
        members = names[key]
        lines += heading(f"{number} {title}", "=")
        lines += textwrap.wrap(f"The slack of each {key} port ({patterns}) in the four placements is listed "
                               "below.", 88) + [""]
        headers = [[("\\", 1), ("\\", 1), ("\\", 1)] + [(version_title(version), 8) for version in versions],
                   [("\\", 1), ("\\", 1), ("\\", 1)] + [(orientation, 2) for orientation in PLACEMENTS.values()]
                   * len(versions),
                   [("Port", 1), ("Dir", 1), ("Bits", 1)] + [("Setup", 1), ("Hold", 1)] * 4 * len(versions)]
        rows = []
        for name in members:
            entry = versions[0]["ports"][name]["entry"]
            row = [f"``{name}``", entry["direction"].removesuffix("put"), str(entry["width"])]
            for version in versions:
                for instance in PLACEMENTS:
                    for side in ("setup", "hold"):
                        row.append(show(worst(version["ports"][name], instance, side)[0]))
            rows.append(row)
        lines += table(headers, rows) + [""]

        for version in versions:
            lines += textwrap.wrap(f"The mode and corner that give each worst slack of version {version['label']} "
                                   f"(run {version['run']}) are listed below, with the worst bit of a bus in "
                                   "brackets. A corner without a mode means that ``func`` and ``shift`` give "
                                   "the same slack there.", 88) + [""]
            headers = [[("\\", 1)] + [(orientation, 2) for orientation in PLACEMENTS.values()],
                       [("Port", 1)] + [("Setup", 1), ("Hold", 1)] * 4]
            rows = []
            for name in members:
                row = [f"``{name}``"]
                for instance in PLACEMENTS:
                    for side in ("setup", "hold"):
                        row.append(worst(version["ports"][name], instance, side)[1])
                rows.append(row)
            lines += table(headers, rows) + [""]
        lines.append("")

    return "\n".join(lines).rstrip() + "\n"


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--csv", nargs=3, action="append", required=True, metavar=("VERSION", "RUN", "FILE"),
                        help="flat_timing.csv of one budget version and the run that made it")
    parser.add_argument("--out", default="doc/budget_slack.rst")
    arguments = parser.parse_args()

    problems = []
    versions = []
    for label, run, name in arguments.csv:
        if not WORD.fullmatch(label) or not WORD.fullmatch(run):
            problems.append(f"--csv {label} {run} {name}: version and run are single words")
            continue
        path = ROOT / name
        if not path.is_file():
            problems.append(f"missing file {name}")
            continue
        versions.append({"label": label, "run": run, "path": name,
                         "digest": hashlib.sha256(path.read_bytes()).hexdigest(),
                         "ports": read_csv(path, name, problems)})

    # One version per input, and never the same results twice
    labels = [version["label"] for version in versions]
    if len(set(labels)) != len(labels):
        problems.append(f"version repeated in {' '.join(labels)}")
    digests = [version["digest"] for version in versions]
    if len(set(digests)) != len(digests):
        problems.append("two versions are read from identical files")

    # The same ports in every version
    if not problems:
        first = versions[0]
        for version in versions[1:]:
            if sorted(version["ports"]) != sorted(first["ports"]):
                difference = sorted(set(version["ports"]) ^ set(first["ports"]))
                problems.append(f"versions {first['label']} and {version['label']} differ in ports: "
                                f"{', '.join(difference[:5])}")

    if problems:
        for problem in problems:
            print(f"budget_table: {problem}", file=sys.stderr)
        print(f"budget_table: {arguments.out} not written", file=sys.stderr)
        return 1

    # Inputs ahead of outputs in each group
    ports = versions[0]["ports"]
    ordered = sorted(ports, key=lambda name: (ports[name]["entry"]["direction"], name))
    names = {key: [name for name in ordered if group_of(name) == key] for key, _, _ in GROUPS}

    out = ROOT / arguments.out
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".part")
    partial.write_text(write_document(versions, names))
    os.replace(partial, out)
    print(f"budget_table: {arguments.out} from "
          + ", ".join(f"version {version['label']} (run {version['run']})" for version in versions))
    return 0


if __name__ == "__main__":
    sys.exit(main())
