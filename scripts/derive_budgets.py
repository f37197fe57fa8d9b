#!/usr/bin/env python3
# ============================================================================
# derive_budgets.py  --  port budgets, version 2, and port limits
# ============================================================================

import argparse
import csv
import gzip
import math
import os
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent

FLAT_COLUMNS  = ["record", "mode", "corner", "instance", "port", "direction", "width", "budget", "budget_ps",
                 "setup_ps", "setup_at", "hold_ps", "hold_at", "alone_hold_ps", "met"]
PORTS_COLUMNS = ["record", "mode", "corner", "level", "instance", "port", "direction", "width", "setup_ps",
                 "setup_at", "hold_ps", "hold_at", "signoff_setup_ps", "signoff_hold_ps", "facing"]
MODES         = ("func", "shift")
CORNERS       = ("SS", "FF")
SESSIONS      = [(mode, corner) for corner in CORNERS for mode in MODES]
PLACEMENTS    = {"u_slice0": "R0",
                 "u_slice1": "MY",
                 "u_slice2": "MX",
                 "u_slice3": "R180"}

# Levels in the order of derivation. The crossbar comes second, because at
# a pin that faces a slice it is derived with the slice at its version 2.
LEVELS = {"wgr_slice": {"groups": "slice_port_groups",    "instances": list(PLACEMENTS)},
          "wgr_xbar":  {"groups": "crossbar_port_groups", "instances": ["u_xbar"]}}

# Budget files
SELECTOR    = "constraints/budgets.tcl"
GROUP_MODES = ("both", "func", "shift")
DIRECTIONS  = {"input": "in", "output": "out"}

# Margins (ps)
SETUP_MARGIN = 20
HOLD_MARGIN  = 12

# The slice's side of the crossbar interface is the specification's, and
# the crossbar takes the rest.
FIXED = {("wgr_slice", "crossbar")}

SCAN = re.compile(r"scan_(in|out)")

# A partition alone repeats its sign-off within the rounding of both
TOLERANCE = 0.15

NUMBER = re.compile(r"-?\d+(?:\.\d+)?")
BIT    = re.compile(r"(\w+)(?:\[(\d+)\])?")


class InputError(Exception):
    pass


def slack_or_none(text, where):
    if text == "-":
        return None
    if not NUMBER.fullmatch(text):
        raise InputError(f"{where}: '{text}' is no slack")
    return float(text)


def bus(bit):
    return BIT.fullmatch(bit).group(1)


def relative(path):
    return os.path.relpath(path, ROOT)


# ----------------------------------------------------------------------------
# Budget files
# ----------------------------------------------------------------------------
# A budget file holds only 'set NAME VALUE' commands, with braced lists for
# the port groups. It is read here without a Tcl interpreter, so anything
# else fails.
def tcl_words(text, where, literal=False):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
            continue
        if text[index] == "{":
            depth = 0
            for end in range(index, len(text)):
                depth += {"{": 1, "}": -1}.get(text[end], 0)
                if depth == 0:
                    break
            if depth or (end + 1 < len(text) and not text[end + 1].isspace()):
                raise InputError(f"{where}: unbalanced braces")
            words.append(text[index + 1:end])
            index = end + 1
            continue
        end = index
        while end < len(text) and not text[end].isspace():
            end += 1
        word = text[index:end]
        if re.search(r'["\\${};]' if literal else r'["\\${};\[\]]', word):
            raise InputError(f"{where}: cannot read '{word}'")
        words.append(word)
        index = end
    return words


def read_budgets(path):
    values = {}
    command = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not command:
            if not line.strip() or line.lstrip().startswith("#"):
                continue
            first = number
            line = re.sub(r"\s*;#.*$", "", line)
        command += line + "\n"
        if command.count("{") > command.count("}"):
            continue
        where = f"{relative(path)} line {first}"
        words = tcl_words(command, where)
        command = ""
        if len(words) != 3 or words[0] != "set" or not re.fullmatch(r"\w+", words[1]):
            raise InputError(f"{where}: not 'set NAME VALUE'")
        values[words[1]] = words[2]
    if command:
        raise InputError(f"{relative(path)} line {first}: unbalanced braces")
    return values


def pattern(text):
    return re.compile("".join(".*" if letter == "*" else "." if letter == "?" else re.escape(letter)
                              for letter in text) + "$")


# One row a group: name, input max and min, output max and min, mode and
# port patterns, with - for both values of a direction that it has no ports of.
def read_groups(path, values, level):
    variable = LEVELS[level]["groups"]
    where = f"{relative(path)} {variable}"
    if variable not in values:
        raise InputError(f"{relative(path)}: no {variable}")
    groups = []
    for row in tcl_words(values[variable], where, literal=True):
        fields = tcl_words(row, where, literal=True)
        if len(fields) != 7:
            raise InputError(f"{where}: '{' '.join(row.split())}' has {len(fields)} fields, not 7")
        name, input_max, input_min, output_max, output_min, mode, patterns = fields
        group = {"name": name, "mode": mode, "texts": tcl_words(patterns, where, literal=True)}
        if not re.fullmatch(r"\w+", name) or any(other["name"] == name for other in groups):
            raise InputError(f"{where}: group name '{name}' is no word or is repeated")
        if mode not in GROUP_MODES:
            raise InputError(f"{where}: {name} has mode {mode}, not one of {', '.join(GROUP_MODES)}")
        if not group["texts"] or not all(re.fullmatch(r"[\w*?]+(\[[\d*]+\])?", text) for text in group["texts"]):
            raise InputError(f"{where}: {name} has port patterns '{patterns}'")
        for direction, delays in (("input", (input_max, input_min)), ("output", (output_max, output_min))):
            if delays == ("-", "-"):
                group[direction] = None
            elif all(NUMBER.fullmatch(value) for value in delays):
                group[direction] = tuple(float(value) for value in delays)
            else:
                raise InputError(f"{where}: {name} has {direction} delays {' '.join(delays)}")
        if group["input"] is None and group["output"] is None:
            raise InputError(f"{where}: {name} has no delays")
        group["patterns"] = [pattern(text) for text in group["texts"]]
        groups.append(group)
    if not groups:
        raise InputError(f"{where}: no groups")
    return groups


def read_budget_file(path):
    if not path.is_file():
        raise InputError(f"missing file {relative(path)}")
    values = read_budgets(path)
    return values, {level: read_groups(path, values, level) for level in LEVELS}


# The group whose delay a port bit takes in a mode, as the partition SDC
# gives it: the first group of the mode that names the bit, or none where
# that group has no delay in the bit's direction.
def port_group(groups, bit, direction, mode):
    for group in groups:
        if group["mode"] in ("both", mode) and any(item.match(bit) for item in group["patterns"]):
            return group if group[direction] is not None else None
    return None


def selected_version():
    match = re.search(r"^\s*set\s+budget_version\s+(\d+)\s*$", (ROOT / SELECTOR).read_text(), re.MULTILINE)
    if not match:
        raise InputError(f"{SELECTOR}: no 'set budget_version N'")
    return int(match.group(1))


# Version 2 is derived from version 1, whose groups serve both modes. Each
# direction of a group is derived on its own.
def derivation_groups(level, groups):
    found = {}
    for group in groups:
        if group["mode"] != "both":
            raise InputError(f"{level} group {group['name']} applies in {group['mode']} only, and the "
                             f"derivation reads groups of both modes")
        for direction, label in DIRECTIONS.items():
            if group[direction] is None:
                continue
            found[f"{group['name']}_{label}"] = {"level": level, "name": f"{group['name']}_{label}",
                                                 "group": group["name"], "direction": direction,
                                                 "max": group[direction][0], "min": group[direction][1],
                                                 "fixed": (level, group["name"]) in FIXED}
    return found


# ----------------------------------------------------------------------------
# Flat timing and the partitions alone
# ----------------------------------------------------------------------------
def read_rows(path, columns):
    try:
        # A kept run's port table is committed compressed
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt", newline="") as stream:
            rows = list(csv.reader(stream))
    except (OSError, EOFError, UnicodeDecodeError, csv.Error) as error:
        raise InputError(f"{relative(path)}: {error}")
    if not rows or rows[0] != columns:
        raise InputError(f"{relative(path)} line 1: not the header of {path.name}")
    for number, fields in enumerate(rows[1:], 2):
        if len(fields) != len(columns):
            raise InputError(f"{relative(path)} line {number}: {len(fields)} fields, not {len(columns)}")
        yield f"{relative(path)} line {number}", dict(zip(columns, fields))


def flat_port(row, where, level, flat):
    if row["mode"] not in MODES or row["corner"] not in CORNERS:
        raise InputError(f"{where}: mode {row['mode']} or corner {row['corner']}")
    if row["instance"] not in LEVELS[level]["instances"]:
        raise InputError(f"{where}: {row['instance']} is no instance of {level}")
    if row["direction"] not in ("input", "output") or not re.fullmatch(r"[1-9]\d*", row["width"]):
        raise InputError(f"{where}: direction or width")
    sides = {}
    for side in ("setup", "hold"):
        slack = slack_or_none(row[f"{side}_ps"], where)
        bit = row[f"{side}_at"]
        if (slack is None) != (bit == "-") or (bit != "-" and bus(bit) != row["port"]):
            raise InputError(f"{where}: {side} bit {bit} is no bit of {row['port']}")
        sides[side] = (slack, bit)
    key = (row["instance"], row["port"], row["mode"], row["corner"])
    if key in flat:
        raise InputError(f"{where}: {' '.join(key)} is repeated")
    flat[key] = {"direction": row["direction"], "width": int(row["width"]), **sides}


def read_flat(path, flat, groups):
    sessions = set()
    for where, row in read_rows(path, FLAT_COLUMNS):
        if row["record"] == "design":
            if (row["mode"], row["corner"]) in sessions or row["mode"] not in MODES or row["corner"] not in CORNERS:
                raise InputError(f"{where}: session {row['mode']} {row['corner']} unknown or repeated")
            sessions.add((row["mode"], row["corner"]))
        elif row["record"] == "port":
            flat_port(row, where, "wgr_slice", flat)

            # The flat run must have timed the slice against version 1
            if row["budget"] not in ("clock", "-"):
                bit = next((row[column] for column in ("setup_at", "hold_at") if row[column] != "-"),
                           f"{row['port']}[0]" if int(row["width"]) > 1 else row["port"])
                group = port_group(groups, bit, row["direction"], row["mode"])
                if group is None or slack_or_none(row["budget_ps"], where) != group[row["direction"]][0]:
                    raise InputError(f"{where}: budget {row['budget']} {row['budget_ps']} ps is not version 1")
        elif row["record"] != "block":
            raise InputError(f"{where}: record {row['record']}")
    missing = [" ".join(session) for session in SESSIONS if session not in sessions]
    if missing:
        raise InputError(f"{relative(path)}: no session {', '.join(missing)}")

    # Every placement, and every port that one placement has in all of them
    problems = []
    ports = sorted({key[1] for key in flat})
    for instance, orientation in PLACEMENTS.items():
        if not any(key[0] == instance for key in flat):
            problems.append(f"{relative(path)}: no port rows for {instance} ({orientation})")
            continue
        for mode, corner in SESSIONS:
            for port in ports:
                if (instance, port, mode, corner) not in flat:
                    problems.append(f"{relative(path)}: no row for {instance} ({orientation}) {port} "
                                    f"in {mode} {corner}")
    if problems:
        raise InputError(*problems)


def read_ports(path, flat, alone, facing):
    levels = {}
    for where, row in read_rows(path, PORTS_COLUMNS):
        record = row["record"]
        if record == "flat" and row["level"] in LEVELS:
            flat_port(row, where, row["level"], flat)
        elif record in ("level", "alone") and row["level"] in LEVELS and (row["mode"], row["corner"]) in SESSIONS:
            key = (row["level"], row["mode"], row["corner"])
            if record == "level":
                if key in levels:
                    raise InputError(f"{where}: {' '.join(key)} is repeated")
                levels[key] = [slack_or_none(row[column], where)
                               for column in ("setup_ps", "signoff_setup_ps", "hold_ps", "signoff_hold_ps")]
            else:
                if row["direction"] not in ("input", "output") or not BIT.fullmatch(row["port"]):
                    raise InputError(f"{where}: port {row['port']} or direction {row['direction']}")
                bits = alone.setdefault(key, {})
                if row["port"] in bits:
                    raise InputError(f"{where}: {row['port']} is repeated")
                bits[row["port"]] = {"direction": row["direction"],
                                     "setup": slack_or_none(row["setup_ps"], where),
                                     "hold": slack_or_none(row["hold_ps"], where)}
        elif record == "facing" and row["instance"] and "/" in row["facing"]:
            far, far_bit = row["facing"].split("/", 1)
            facing.setdefault((row["instance"], row["port"]), []).append((far, far_bit))
        else:
            raise InputError(f"{where}: cannot read record {record} of level {row['level']}")

    # Each partition alone must repeat its own sign-off, or its slack is not
    # the one that the budgets are closed against.
    for level in LEVELS:
        for mode, corner in SESSIONS:
            key = (level, mode, corner)
            if key not in levels or key not in alone:
                raise InputError(f"{relative(path)}: no {level} alone in {mode} {corner}")
            setup, signoff_setup, hold, signoff_hold = levels[key]
            for check, value, signoff in (("setup", setup, signoff_setup), ("hold", hold, signoff_hold)):
                if value is None or signoff is None or abs(value - signoff) > TOLERANCE:
                    raise InputError(f"{relative(path)}: {level} alone in {mode} {corner} has {check} "
                                     f"{value} ps against {signoff} ps in its sign-off")


# Every port of every instance in every session, with the width alone
def check_complete(flat, alone, facing, flat_path, ports_path):
    for level, entry in LEVELS.items():
        widths = {}
        for bit in alone[(level, *SESSIONS[0])]:
            widths[bus(bit)] = widths.get(bus(bit), 0) + 1
        shown = relative(flat_path if level == "wgr_slice" else ports_path)
        for instance in entry["instances"]:
            name = f"{instance} ({PLACEMENTS[instance]})" if instance in PLACEMENTS else instance
            if not any(key[0] == instance for key in flat):
                raise InputError(f"{shown}: no port rows for {name}")
            for mode, corner in SESSIONS:
                for port, width in sorted(widths.items()):
                    row = flat.get((instance, port, mode, corner))
                    if row is None:
                        raise InputError(f"{shown}: no row for {name} {port} in {mode} {corner}")
                    if row["width"] != width:
                        raise InputError(f"{shown}: {name} {port} is {row['width']} bits wide, alone {width}")
        for mode, corner in SESSIONS[1:]:
            if sorted(alone[(level, mode, corner)]) != sorted(alone[(level, *SESSIONS[0])]):
                raise InputError(f"{relative(ports_path)}: {level} alone has other ports in {mode} {corner}")
    buses = {level: {bus(bit) for bit in alone[(level, *SESSIONS[0])]} for level in LEVELS}
    for instance, port, mode, corner in flat:
        if port not in buses[level_of(instance)]:
            raise InputError(f"{relative(flat_path)}: {instance} {port} is no port of {level_of(instance)}")
    for (instance, bit), partners in facing.items():
        for far, far_bit in [(instance, bit)] + partners:
            if not any(far in entry["instances"] for entry in LEVELS.values()) \
                    or far_bit not in alone[(level_of(far), *SESSIONS[0])]:
                raise InputError(f"{relative(ports_path)}: facing pin {far}/{far_bit} is no partition pin")


# ----------------------------------------------------------------------------
# Real external delays
# ----------------------------------------------------------------------------
def level_of(instance):
    return next(level for level, entry in LEVELS.items() if instance in entry["instances"])


def worst_alone(alone, level, bits, side, modes=MODES):
    values = [alone[(level, mode, corner)][bit][side] for mode, corner in SESSIONS if mode in modes for bit in bits]
    values = [value for value in values if value is not None]
    return min(values) if values else None


# Every bus of the level with its group, bits and worst slack alone. Scan
# data moves in shift only, and in func the top times the scan pins over
# the shift period, so their setup alone counts in shift only.
def level_units(level, version1, alone):
    units = {}
    for bit, entry in alone[(level, *SESSIONS[0])].items():
        group = port_group(version1, bit, entry["direction"], "func")
        if group is None:
            continue
        name = f"{group['name']}_{DIRECTIONS[entry['direction']]}"
        unit = units.setdefault(bus(bit), {"group": name, "bits": [], "scan": bool(SCAN.fullmatch(bus(bit)))})
        if unit["group"] != name:
            raise InputError(f"{level} {bus(bit)} has bits in the groups {unit['group']} and {name}")
        unit["bits"].append(bit)
    for unit in units.values():
        unit["setup_alone"] = worst_alone(alone, level, unit["bits"], "setup", ("shift",) if unit["scan"] else MODES)
        unit["hold_alone"] = worst_alone(alone, level, unit["bits"], "hold")
    return units


# Setup: budget + slack alone - flat slack, the latest arrival that the
# partition sees. Hold: budget + flat slack - slack alone, the earliest.
# Both take the slack alone of the bit that the flat worst path crosses.
def real_delays(level, groups, units, flat, alone, facing, derived):
    for (instance, port, mode, corner), row in sorted(flat.items()):
        if instance not in LEVELS[level]["instances"] or port not in units:
            continue
        unit = units[port]
        group = groups[unit["group"]]
        for side, budget_side, sign in (("setup", "max", 1), ("hold", "min", -1)):
            slack, bit = row[side]
            if slack is None or (unit["scan"] and mode == "func" and side == "setup"):
                continue
            own = alone[(level, mode, corner)][bit][side]
            if own is None:
                raise InputError(f"{instance} {bit} has a {side} path flat in {mode} {corner} and none alone")
            delay = group[budget_side] + sign * (own - slack)

            # At a pin that faces a partition derived before, that partition
            # is taken at its version-2 budget, so that the two sides do not
            # spend the same slack. Its own worst slack alone at the far pin,
            # less the change of its budget, is what it may still use.
            for far, far_bit in facing.get((instance, bit), []):
                far_level = level_of(far)
                if far_level not in derived or bus(far_bit) not in derived[far_level]["units"]:
                    continue
                far_unit = derived[far_level]["units"][bus(far_bit)]
                far_own = worst_alone(alone, far_level, [far_bit], side)
                if far_own is None:
                    continue
                change = far_unit[budget_side] - derived[far_level]["groups"][far_unit["group"]][budget_side]
                delay += sign * far_own - change

            # Slack is read to 0.1 ps, so ties between sessions are exact
            delay = round(delay, 1)
            key = f"real_scan_{budget_side}" if unit["scan"] and mode == "shift" else f"real_{budget_side}"
            where = (instance, port, bit, mode, corner)
            if unit.get(key) is None or sign * (delay - unit[key][0]) > 0:
                unit[key] = (delay, where)


# A min delay above version 1's, which is 0 ps, would give the partition
# hold credit that the specification's limits don't, so it is held there.
def budget(delay, side, group):
    if side == "max":
        return math.ceil(delay + SETUP_MARGIN)
    return min(math.floor(delay - HOLD_MARGIN), group["min"])


# The closure a port needs at a pair of budgets beyond what it has alone
def closure(unit, group, values):
    setup = 0.0
    hold = 0.0
    if values["max"] is not None and unit["setup_alone"] is not None:
        setup = max(0.0, values["max"] - group["max"] - unit["setup_alone"])
    if values["min"] is not None and unit["hold_alone"] is not None:
        hold = max(0.0, group["min"] - values["min"] - unit["hold_alone"])
    return setup, hold


def merged(first, second, side):
    present = [value for value in (first[side], second[side]) if value is not None]
    if not present:
        return None
    return max(present) if side == "max" else min(present)


# A group is split only where its worst values would cost a port more
# closure than one margin over its own values. Ports join the first
# sub-group, in order of their max delay, that they cost no more.
def split(group, members):
    subgroups = []
    for name, unit in sorted(members.items(), key=lambda item: -(item[1]["values"]["max"] or -math.inf)):
        for subgroup in subgroups:
            values = {side: merged(subgroup["values"], unit["values"], side) for side in ("max", "min")}
            fits = True
            for other in subgroup["members"] + [name]:
                own = closure(members[other], group, members[other]["values"])
                now = closure(members[other], group, values)
                if now[0] - own[0] > SETUP_MARGIN or now[1] - own[1] > HOLD_MARGIN:
                    fits = False
            if fits:
                subgroup["members"].append(name)
                subgroup["values"] = values
                break
        else:
            subgroups.append({"members": [name], "values": dict(unit["values"])})
    return subgroups


def worst(members, key):
    found = [unit[key] for unit in members if unit.get(key) is not None]
    if not found:
        return None, None
    return (max if key.endswith("max") else min)(found, key=lambda item: item[0])


def derive_level(level, version1, flat, alone, facing, derived):
    groups = derivation_groups(level, version1)
    units = level_units(level, version1, alone)
    real_delays(level, groups, units, flat, alone, facing, derived)

    values = {}
    for name, group in groups.items():
        members = {bus_name: unit for bus_name, unit in units.items() if unit["group"] == name}
        for unit in members.values():
            unit["values"] = {side: None if unit.get(f"real_{side}") is None
                              else budget(unit[f"real_{side}"][0], side, group) for side in ("max", "min")}

        # Ports with a path, scan ports aside, are split. Scan ports in func
        # and ports without a path take the group's worst values.
        functional = {bus_name: unit for bus_name, unit in members.items()
                      if not unit["scan"] and any(value is not None for value in unit["values"].values())}
        if group["fixed"] or not functional:
            subgroups = [{"members": sorted(functional), "values": {"max": None, "min": None}}]
        else:
            subgroups = split(group, functional)
        rest = sorted(set(members) - set(functional))
        for subgroup in subgroups:
            chosen = [members[bus_name] for bus_name in subgroup["members"]]
            subgroup["real"] = {side: worst(chosen, f"real_{side}")[0] for side in ("max", "min")}
            subgroup["from"] = {side: worst(chosen, f"real_{side}")[1] for side in ("max", "min")}
            for side in ("max", "min"):
                if subgroup["values"][side] is None or group["fixed"]:
                    subgroup["values"][side] = group[side]
            for unit in chosen:
                unit.update(subgroup["values"])

        # Scan ports in shift
        scan = [unit for unit in members.values() if unit["scan"]]
        scan_values = None
        if any(unit.get("real_scan_max") or unit.get("real_scan_min") for unit in scan):
            scan_values = {"members": sorted(bus_name for bus_name, unit in members.items() if unit["scan"])}
            for side in ("max", "min"):
                delay, where = worst(scan, f"real_scan_{side}")
                scan_values[side] = group[side] if delay is None else budget(delay, side, group)
                scan_values[f"{side}_real"] = delay
                scan_values[f"{side}_from"] = where

        # The group's worst values, which its scan ports hold in func
        lowest = min(subgroup["values"]["min"] for subgroup in subgroups)
        lowest_from = min(subgroups, key=lambda subgroup: subgroup["values"]["min"])["from"]["min"]
        for unit in scan:
            if unit["values"]["min"] is not None and unit["values"]["min"] < lowest:
                lowest, lowest_from = unit["values"]["min"], unit["real_min"][1]
        highest = max(subgroups, key=lambda subgroup: subgroup["values"]["max"])
        values[name] = {"subgroups": subgroups, "scan": scan_values, "rest": rest,
                        "max": highest["values"]["max"], "max_from": highest["from"]["max"],
                        "min": lowest, "min_from": lowest_from}
        for bus_name in rest:
            members[bus_name].update({"max": values[name]["max"], "min": lowest})
    derived[level] = {"groups": groups, "values": values, "units": units}


# ----------------------------------------------------------------------------
# Version 2
# ----------------------------------------------------------------------------
def where_text(where):
    if where is None:
        return "version 1, no path"
    instance, port, bit, mode, corner = where
    return f"{bit} {PLACEMENTS.get(instance, instance)} {mode} {corner}"


def origin(where, real, value, side, group):
    if group["fixed"]:
        return "version 1 kept" + ("" if where is None else f", real {real:.1f} ps at {where_text(where)}")
    text = where_text(where)
    if side == "min" and real is not None and math.floor(real - HOLD_MARGIN) > value:
        text += f", {math.floor(real - HOLD_MARGIN)} held at {value:.0f}"
    return text


def port_list(names, units):
    return [f"{name}[*]" if len(units[name]["bits"]) > 1 or "[" in units[name]["bits"][0] else name
            for name in sorted(names)]


# Each direction of a version-1 group gives the groups of version 2 in this
# order: its scan ports in shift, its sub-groups, and then its ports without
# a path and its scan ports in func, which take the group's worst values.
def version2_groups(entry):
    groups, values, units = entry["groups"], entry["values"], entry["units"]
    found = []
    for name, group in groups.items():
        value = values[name]
        rows = []
        scan = value["scan"]
        if scan:
            rows.append((f"{name}_scan", "shift", scan, scan["members"],
                         [origin(scan[f"{side}_from"], scan[f"{side}_real"], scan[side], side, group)
                          for side in ("max", "min")]))

        subgroups = [subgroup for subgroup in value["subgroups"] if subgroup["members"]]
        for number, subgroup in enumerate(subgroups, 1):
            rows.append((name if len(subgroups) == 1 else f"{name}_{number}", "both", subgroup["values"],
                         subgroup["members"],
                         [origin(subgroup["from"][side], subgroup["real"][side], subgroup["values"][side], side,
                                 group) for side in ("max", "min")]))

        if value["rest"]:
            scan_only = scan and all(units[bus_name]["scan"] for bus_name in value["rest"])
            rows.append((f"{name}_other", "func" if scan_only else "both", value, value["rest"],
                         [f"worst of the group, {where_text(value[f'{side}_from'])}" for side in ("max", "min")]))

        for label, mode, delays, members, origins in rows:
            found.append({"name": label, "mode": mode, "direction": group["direction"], "max": delays["max"],
                          "min": delays["min"], "ports": port_list(members, units), "origins": origins})
    return found


def group_lines(variable, found):
    width = max(len(group["name"]) for group in found)
    lines = ["# Worst max and min delays"]
    for group in found:
        lines.append(f"#   {group['name']:{width}s}  max  {group['origins'][0]}")
        lines.append(f"#   {'':{width}s}  min  {group['origins'][1]}")
    lines += [f"#  {'group':{width}s}  {'input':10s}  {'output':10s}  mode   ports",
              f"#  {'':{width}s}  {'max':>4s}  {'min':>4s}  {'max':>4s}  {'min':>4s}",
              f"set {variable} {{"]
    for group in found:
        delays = ["-", "-", "-", "-"]
        at = 0 if group["direction"] == "input" else 2
        delays[at:at + 2] = [f"{group['max']:.0f}", f"{group['min']:.0f}"]
        head = f"  {{{group['name']:{width}s}  {delays[0]:>4s}  {delays[1]:>4s}  {delays[2]:>4s}  " \
               f"{delays[3]:>4s}  {group['mode']:5s}  {{"
        rows = [[]]
        for port in group["ports"]:
            if rows[-1] and len(head) + len(" ".join(rows[-1] + [port])) > 100:
                rows.append([])
            rows[-1].append(port)
        lines.append(head + " ".join(rows[0]) + ("}}" if len(rows) == 1 else ""))
        for number, row in enumerate(rows[1:], 2):
            lines.append(" " * len(head) + " ".join(row) + ("}}" if number == len(rows) else ""))
    lines.append("}")
    return lines


def write_budgets(arguments, version1, derived, out):
    lines = ["# " + "=" * 76,
             f"# {out.name}  --  clock and port budgets, version 2",
             "# " + "=" * 76,
             "",
             f"# Generated by scripts/derive_budgets.py from flat-timing run {arguments.run}",
             f"# ({arguments.flat_shown}, {arguments.ports_shown}) and",
             f"# {relative(version1)}; not edited by hand.",
             "#",
             "# Each max delay is the latest external delay that its ports see in the",
             "# assembly, version-1 budget + slack alone - flat setup slack, taken at",
             "# the bit of the flat worst path, worst over the four slice placements,",
             f"# func and shift, SS and FF, plus {SETUP_MARGIN} ps. Each min delay is the",
             "# earliest, version-1 budget + flat hold slack - hold slack alone, less",
             f"# {HOLD_MARGIN} ps, and never above version 1's. The slice's xb_* ports keep",
             "# version 1, and a crossbar pin that faces a slice takes the slice at its",
             "# budget. A group is split where its worst values would cost a port more",
             "# than one margin of closure. Scan values are for shift, where scan data",
             "# moves.",
             ""]

    # Clocks, derates, drivers, top ports and the group rules as in version 1
    copied = version1.read_text().splitlines()
    start = next(index for index, line in enumerate(copied) if line.startswith("# Times"))
    end = next(index for index, line in enumerate(copied) if line == "# Slice")
    lines += copied[start:end]

    for level, title in (("wgr_slice", "Slice"), ("wgr_xbar", "Crossbar")):
        lines.append(f"# {title}")
        lines += group_lines(LEVELS[level]["groups"], version2_groups(derived[level]))
        lines.append("")
    out.parent.mkdir(parents=True, exist_ok=True)
    partial = out.with_name(out.name + ".part")
    partial.write_text("\n".join(lines).rstrip() + "\n")
    os.replace(partial, out)


def show(value):
    return "-" if value is None else f"{value:.1f}"


def table(derived):
    lines = [f"{'level':9s} {'group':16s} {'ports':28s} {'v1 max':>6s} {'real':>7s} {'v2 max':>6s}  "
             f"{'worst setup':32s} {'v1 min':>6s} {'real':>7s} {'v2 min':>6s}  worst hold"]
    for level, entry in derived.items():
        for name, group in entry["groups"].items():
            value = entry["values"][name]
            rows = [(", ".join(subgroup["members"]), subgroup["real"], subgroup["values"], subgroup["from"])
                    for subgroup in value["subgroups"]]
            if value["scan"]:
                scan = value["scan"]
                rows.append(("shift: " + ", ".join(scan["members"]),
                             {side: scan[f"{side}_real"] for side in ("max", "min")}, scan,
                             {side: scan[f"{side}_from"] for side in ("max", "min")}))
            for members, real, values, where in rows:
                lines.append(f"{level:9s} {name:16s} {members[:28]:28s} {group['max']:6.0f} {show(real['max']):>7s} "
                             f"{values['max']:6.0f}  {where_text(where['max']):32s} {group['min']:6.0f} "
                             f"{show(real['min']):>7s} {values['min']:6.0f}  {where_text(where['min'])}")
    return lines


def write_details(path, derived):
    path.parent.mkdir(parents=True, exist_ok=True)
    with open(path, "w", newline="") as stream:
        writer = csv.writer(stream)
        writer.writerow(["level", "group", "port", "side", "real_ps", "budget_ps", "alone_slack_ps", "instance",
                         "bit", "mode", "corner"])
        for level, entry in derived.items():
            for name, unit in sorted(entry["units"].items()):
                for side, alone_side in (("max", "setup_alone"), ("min", "hold_alone"), ("scan_max", "setup_alone"),
                                         ("scan_min", "hold_alone")):
                    if unit.get(f"real_{side}") is None:
                        continue
                    delay, (instance, _, bit, mode, corner) = unit[f"real_{side}"]
                    value = entry["values"][unit["group"]]["scan"][side[5:]] if side.startswith("scan") else unit[side]
                    writer.writerow([level, unit["group"], name, side, f"{delay:.1f}", value,
                                     show(unit[alone_side]), instance, bit, mode, corner])


# ----------------------------------------------------------------------------
# Sign-off port limits
# ----------------------------------------------------------------------------
def nanoseconds(value):
    return "0.0" if value == 0 else f"{value / 1000:.3f}"


# The first entry that names a port binds it, as the first group does in the
# SDC, and "*" is the loosest of every group so that each entry tightens it.
def limits_lines(path, values, groups):
    delays = [group[direction] for group in groups for direction in DIRECTIONS if group[direction]]
    loosest = f"[{nanoseconds(max(low for _, low in delays))}, {nanoseconds(min(high for high, _ in delays))}]"
    lines = [f"# Generated by scripts/derive_budgets.py --port-limits from {relative(path)}; do not edit",
             "",
             "# Port budgets: every port at least the loosest, each group's ports their own",
             "[[timing.port]]",
             'name = "*"',
             f"input_ns = {loosest}",
             f"output_ns = {loosest}",
             f'driver = "{values["port_driver"]}"',
             f"load_ff = {values['port_load']}"]
    for group in groups:
        lines += ["", f"# {group['name']}"]
        for number, text in enumerate(group["texts"]):
            if number:
                lines.append("")
            lines += ["[[timing.port]]", f'name = "{text}"']
            if group["mode"] != "both":
                lines.append(f'modes = ["{group["mode"]}"]')
            for direction in DIRECTIONS:
                if group[direction]:
                    high, low = group[direction]
                    lines.append(f"{direction}_ns = [{nanoseconds(low)}, {nanoseconds(high)}]")
    return lines


def write_port_limits(arguments):
    try:
        path = ROOT / (arguments.budgets or f"constraints/budgets_v{selected_version()}.tcl")
        values, groups = read_budget_file(path)
        for name in ("port_driver", "port_load"):
            if name not in values:
                raise InputError(f"{relative(path)}: no {name}")
        files = {ROOT / arguments.limits_dir / f"{level}_ports.toml": limits_lines(path, values, groups[level])
                 for level in LEVELS}
    except InputError as error:
        for problem in error.args:
            print(f"derive_budgets: {problem}", file=sys.stderr)
        print("derive_budgets: no port limits written", file=sys.stderr)
        return 1
    for out, lines in files.items():
        out.parent.mkdir(parents=True, exist_ok=True)
        partial = out.with_name(out.name + ".part")
        partial.write_text("\n".join(lines) + "\n")
        os.replace(partial, out)
        print(f"derive_budgets: {relative(out)} from {relative(path)}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", help="flat-timing folder or its flat_timing.csv")
    parser.add_argument("--ports", help="partition_ports.csv of the same run (default beside the flat CSV)")
    parser.add_argument("--run", help="the flat-timing run, named in the header")
    parser.add_argument("--budgets", help="version 1 to derive from (default), or with --port-limits the budget "
                                          "file to write them from (default the version in " + SELECTOR + ")")
    parser.add_argument("--out", default="constraints/budgets_v2.tcl")
    parser.add_argument("--details", help="CSV of the real delay of every port")
    parser.add_argument("--port-limits", action="store_true",
                        help="write the sign-off port limits of a budget file instead of deriving")
    parser.add_argument("--limits-dir", default="signoff", help="folder of the port limits")
    arguments = parser.parse_args()
    if arguments.port_limits:
        return write_port_limits(arguments)
    if not arguments.flat or not arguments.run:
        parser.error("a derivation needs --flat and --run")

    flat_path = ROOT / arguments.flat
    if flat_path.is_dir():
        flat_path = flat_path / "flat_timing.csv"
    ports_path = ROOT / arguments.ports if arguments.ports else flat_path.with_name("partition_ports.csv")
    arguments.budgets = ROOT / (arguments.budgets or "constraints/budgets_v1.tcl")
    arguments.flat_shown = relative(flat_path)
    arguments.ports_shown = ports_path.name if ports_path.parent == flat_path.parent else relative(ports_path)
    out = ROOT / arguments.out

    try:
        if not re.fullmatch(r"\w+", arguments.run):
            raise InputError(f"--run {arguments.run}: one word")

        # Version 2 is derived once. The same run may write it again, which
        # shows that it reproduces.
        if out.is_file():
            made = re.search(r"from flat-timing run (\w+)", out.read_text())
            if not made or made.group(1) != arguments.run:
                raise InputError(f"{relative(out)} exists, derived from run {made.group(1) if made else 'unknown'}, "
                                 f"not run {arguments.run}")
        if not flat_path.is_file():
            raise InputError(f"missing file {relative(flat_path)}")
        _, groups = read_budget_file(arguments.budgets)

        # The flat CSV is judged first, so that a cut one fails on its own
        flat, alone, facing = {}, {}, {}
        read_flat(flat_path, flat, groups["wgr_slice"])
        if not ports_path.is_file():
            raise InputError(f"missing file {relative(ports_path)}, written by flat timing beside its CSV")
        read_ports(ports_path, flat, alone, facing)
        check_complete(flat, alone, facing, flat_path, ports_path)

        derived = {}
        for level in LEVELS:
            derive_level(level, groups[level], flat, alone, facing, derived)
    except InputError as error:
        for problem in error.args:
            print(f"derive_budgets: {problem}", file=sys.stderr)
        print(f"derive_budgets: {relative(out)} not written", file=sys.stderr)
        return 1

    before = out.read_text() if out.is_file() else None
    write_budgets(arguments, arguments.budgets, derived, out)
    if arguments.details:
        write_details(ROOT / arguments.details, derived)
    print("\n".join(table(derived)))
    change = "" if before is None else ", unchanged" if out.read_text() == before else ", CHANGED from the file before"
    print(f"derive_budgets: {relative(out)} from flat-timing run {arguments.run}{change}")
    print(f"derive_budgets: the partitions use it once {SELECTOR} sets its version, and their sign-off "
          f"port limits follow with 'scripts/derive_budgets.py --port-limits'")
    return 0


if __name__ == "__main__":
    sys.exit(main())
