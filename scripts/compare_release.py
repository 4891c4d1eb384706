#!/usr/bin/env python3
# Hand-off of one release against another
#
# Usage: compare_release.py OLD_HANDOFF NEW_HANDOFF [--report FILE]
# Compares the abstract, the timing models, the scan chain definition and
# the test program files of two hand-off folders, and lists every
# difference. A timing table counts as moved when some point of it moved
# by more than 10 ps and by more than 2%. Each mode and corner also gets
# the moves at the chip's operating point, by port and kind of arc. Stops
# with an error when a file is missing or a line can't be read.
import argparse
import bisect
import difflib
import hashlib
import pathlib
import re
import sys

DESIGN = "yardarm_dsb"
MODES = ["func", "shift", "bist"]
CORNERS = ["slow", "typ", "fast"]
MOVE_NS = 0.010
MOVE_FRACTION = 0.02

# The chip's operating point: slews of 0.1 ns and 20 fF on each output,
# added to the block's own net
OPERATING_POINT = {"input_net_transition": 0.1, "related_pin_transition": 0.1,
                   "constrained_pin_transition": 0.1, "total_output_net_capacitance": 0.02}


def fail(message):
    sys.exit(f"compare-release: FAIL, {message}")


def need(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path


# Abstract
def read_lef(path):
    macro = {"pins": {}, "obs": set()}
    pin = None
    section = None
    layer = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        key = words[0]
        if key == "SIZE" and section is None:
            macro["size"] = (float(words[1]), float(words[3]))
        elif key == "PIN":
            pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            macro["pins"][words[1]] = pin
            section = "pin"
        elif key == "OBS":
            section = "obs"
        elif key == "END" and len(words) > 1 and pin is not None and words[1] == pin["name"]:
            pin = None
            section = None
        elif key == "END" and section == "obs":
            section = None
        elif key == "DIRECTION" and pin is not None:
            pin["direction"] = words[1]
        elif key == "USE" and pin is not None:
            pin["use"] = words[1]
        elif key == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
            if section == "obs":
                macro["obs"].add(layer)
        elif key == "RECT" and section == "pin":
            try:
                box = tuple(round(float(value), 3) for value in words[-4:])
            except ValueError:
                fail(f"{path}:{number}: unread rectangle: {line.strip()}")
            pin["shapes"].append((layer, box))
    if "size" not in macro:
        fail(f"{path} has no SIZE")
    return macro


def compare_abstract(old_dir, new_dir, out):
    old = read_lef(old_dir / f"{DESIGN}.lef")
    new = read_lef(new_dir / f"{DESIGN}.lef")
    out.append("Abstract")
    out.append(f"  size {old['size'][0]} x {old['size'][1]} um, now {new['size'][0]} x {new['size'][1]} um"
               + ("" if old["size"] == new["size"] else "  DIFFERENT"))
    differences = 0
    if old["size"] != new["size"]:
        differences += 1
    for name in sorted(set(old["pins"]) | set(new["pins"])):
        if name not in new["pins"]:
            out.append(f"  pin {name} removed")
            differences += 1
            continue
        if name not in old["pins"]:
            out.append(f"  pin {name} added")
            differences += 1
            continue
        before = old["pins"][name]
        after = new["pins"][name]
        for field in ("direction", "use"):
            if before[field] != after[field]:
                out.append(f"  pin {name} {field} {before[field]} -> {after[field]}")
                differences += 1
        if sorted(before["shapes"]) != sorted(after["shapes"]):
            out.append(f"  pin {name} shapes {sorted(before['shapes'])} -> {sorted(after['shapes'])}")
            differences += 1
    if old["obs"] != new["obs"]:
        out.append(f"  obstruction layers {sorted(old['obs'])} -> {sorted(new['obs'])}")
        differences += 1
    layers = sorted({layer for pin in new["pins"].values() for layer, _ in pin["shapes"]})
    shapes = sum(len(pin["shapes"]) for pin in new["pins"].values())
    out.append(f"  {len(new['pins'])} pins with {shapes} shapes on {', '.join(layers)}; "
               f"obstructions on {', '.join(sorted(new['obs']))}")
    out.append(f"  {differences} differences")
    return differences


# Timing models
def numbers(text):
    return [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?", text)]


def read_liberty(path):
    text = need(path).read_text()
    templates = {}
    for match in re.finditer(r"lu_table_template\((\w+)\)\s*\{(.*?)\}", text, re.S):
        body = match.group(2)
        indexes = {}
        for axis in ("variable_1", "variable_2"):
            found = re.search(axis + r"\s*:\s*(\w+)", body)
            if found:
                indexes[axis] = found.group(1)
        for axis in ("index_1", "index_2"):
            found = re.search(axis + r'\("([^"]*)"\)', body)
            if found:
                indexes[axis] = numbers(found.group(1))
        templates[match.group(1)] = indexes
    arcs = {}
    pins = {}
    pin = None
    timing = None
    table = None
    depth = 0
    lines = text.splitlines()
    index = 0
    while index < len(lines):
        line = lines[index].strip()
        index += 1
        opened = line.count("{")
        closed = line.count("}")
        found = re.match(r'pin\("([^"]+)"\)\s*\{', line)
        if found:
            pin = found.group(1)
            pins[pin] = {}
            pin_depth = depth
        elif pin and line.startswith("timing()"):
            timing = {"related_pin": "", "timing_type": "combinational", "timing_sense": "", "sdf_cond": "",
                      "when": ""}
            timing_depth = depth
        elif timing is not None and re.match(r"\w+\s*:\s*", line) and table is None:
            key, value = [part.strip() for part in line.rstrip(";").split(":", 1)]
            if key in ("related_pin", "timing_type", "timing_sense", "sdf_cond", "when"):
                timing[key] = value.strip('"')
        elif timing is not None and re.match(r"\w+\((\w+)\)\s*\{", line):
            found = re.match(r"(\w+)\((\w+)\)\s*\{", line)
            if found.group(2) not in templates and found.group(2) != "scalar":
                fail(f"{path}: table {found.group(1)} names unknown template {found.group(2)}")
            table = {"kind": found.group(1), "indexes": dict(templates.get(found.group(2), {})), "values": None}
            table_depth = depth
        elif table is not None and line.startswith(("index_1", "index_2")):
            axis = line[:7]
            body = line
            while not body.rstrip().endswith(";"):
                body += lines[index].strip()
                index += 1
            table["indexes"][axis] = numbers(body[body.index("(") + 1:])
        elif table is not None and line.startswith("values"):
            body = line
            while not body.rstrip().endswith(";"):
                body += lines[index].strip()
                index += 1
            rows = re.findall(r'"([^"]*)"', body)
            table["values"] = [numbers(row) for row in rows]
        elif pin and timing is None and re.match(r"(capacitance|max_transition|max_capacitance)\s*:", line):
            key, value = [part.strip() for part in line.rstrip(";").split(":", 1)]
            pins[pin][key] = float(value)
        depth += opened - closed
        if table is not None and depth <= table_depth:
            if table["values"] is None:
                fail(f"{path}: table {table['kind']} of pin {pin} has no values")
            condition = " ".join(part for part in (timing["sdf_cond"], timing["when"]) if part)
            sense = " ".join(part for part in (timing["timing_sense"], f"[{condition}]" if condition else "") if part)
            key = (pin, timing["related_pin"], timing["timing_type"], sense, table["kind"])
            if key in arcs:
                fail(f"{path}: two tables for {key}")
            arcs[key] = table
            table = None
        if timing is not None and table is None and depth <= timing_depth:
            timing = None
        if pin and depth <= pin_depth:
            pin = None
    if not arcs:
        fail(f"{path} holds no timing table")
    return arcs, pins


def interpolate(axis, point):
    if len(axis) == 1:
        return 0, 0, 0.0
    place = min(max(bisect.bisect_right(axis, point) - 1, 0), len(axis) - 2)
    span = axis[place + 1] - axis[place]
    return place, place + 1, (point - axis[place]) / span if span else 0.0


def lookup(table, first, second):
    rows = table["values"]
    index_1 = table["indexes"].get("index_1", [0.0])
    index_2 = table["indexes"].get("index_2", [0.0])
    if len(rows) == 1 and len(index_1) > 1 and len(rows[0]) == len(index_1):
        rows = [[value] for value in rows[0]]
        index_2 = [0.0]
    low_1, high_1, weight_1 = interpolate(index_1, first)
    low_2, high_2, weight_2 = interpolate(index_2, second)
    top = rows[low_1][low_2] * (1 - weight_2) + rows[low_1][high_2] * weight_2
    bottom = rows[high_1][low_2] * (1 - weight_2) + rows[high_1][high_2] * weight_2
    return top * (1 - weight_1) + bottom * weight_1


def at_operating_point(table):
    point = []
    for axis, index in (("variable_1", "index_1"), ("variable_2", "index_2")):
        variable = table["indexes"].get(axis)
        if variable is not None and variable not in OPERATING_POINT:
            fail(f"table {table['kind']} has an unknown variable {variable}")
        value = OPERATING_POINT.get(variable, 0.0)
        # A load axis starts at the block's own net on the port
        if variable == "total_output_net_capacitance":
            value += table["indexes"][index][0]
        point.append(value)
    return lookup(table, *point)


def family_of(pin):
    return re.sub(r"\[\d+\]", "[*]", pin)


def arc_class(key):
    pin, related, kind, sense, table = key
    family = family_of(pin)
    if "transition" in table:
        what = "output transition"
    elif kind.startswith("setup") or kind.startswith("recovery"):
        what = "setup"
    elif kind.startswith("hold") or kind.startswith("removal"):
        what = "hold"
    elif "clock_tree_path" in kind:
        what = "clock tree latency"
    elif kind in ("min_pulse_width", "minimum_period"):
        what = kind.replace("_", " ")
    else:
        what = "clock to output" if related else "delay"
    return family, what


def table_points(table):
    index_1 = table["indexes"].get("index_1", [0.0])
    index_2 = table["indexes"].get("index_2", [0.0])
    rows = table["values"]
    if len(rows) == 1 and len(index_1) > 1 and len(rows[0]) == len(index_1):
        return [((first, 0.0), value) for first, value in zip(index_1, rows[0])]
    points = []
    for row, first in zip(rows, index_1):
        for value, second in zip(row, index_2):
            points.append(((first, second), value))
    return points


def arc_name(key):
    pin, related, kind, sense, table = key
    source = f"{related} -> " if related else ""
    return f"{source}{pin} {kind}{' ' + sense if sense else ''} {table}"


def compare_view(old_path, new_path, out, summary):
    old_arcs, old_pins = read_liberty(old_path)
    new_arcs, new_pins = read_liberty(new_path)
    moved = []
    largest = (0.0, None)
    classes = {}
    for key in sorted(set(old_arcs) | set(new_arcs)):
        if key not in new_arcs:
            moved.append((key, "removed", 0.0, 0.0))
            continue
        if key not in old_arcs:
            moved.append((key, "added", 0.0, 0.0))
            continue
        worst = (0.0, 0.0, 0.0)
        for (first, second), value in table_points(new_arcs[key]):
            before = lookup(old_arcs[key], first, second)
            change = value - before
            if abs(change) > abs(worst[0]):
                worst = (change, before, value)
        change, before, after = worst
        operating_before = at_operating_point(old_arcs[key])
        operating_after = at_operating_point(new_arcs[key])
        operating = operating_after - operating_before
        entry = classes.setdefault(arc_class(key), [0, 0, 0.0, 0.0])
        entry[0] += 1
        if abs(operating) > MOVE_NS and abs(operating) > MOVE_FRACTION * abs(operating_before):
            entry[1] += 1
        entry[2] = min(entry[2], operating)
        entry[3] = max(entry[3], operating)
        if abs(change) > abs(largest[0]):
            largest = (change, key)
        if abs(change) > MOVE_NS and abs(change) > MOVE_FRACTION * abs(before):
            moved.append((key, "moved", before, after))
    pin_changes = []
    for pin in sorted(set(old_pins) | set(new_pins)):
        before = old_pins.get(pin)
        after = new_pins.get(pin)
        if before is None or after is None:
            pin_changes.append(f"pin {pin} {'added' if before is None else 'removed'}")
            continue
        for field in sorted(set(before) | set(after)):
            a, b = before.get(field), after.get(field)
            floor = 0.01 if field == "max_transition" else 0.001
            if a is None or b is None or (abs(a - b) > MOVE_FRACTION * abs(a) and abs(a - b) > floor):
                pin_changes.append((pin, field, a, b))
    name = new_path.stem.replace(DESIGN + "_", "")
    out.append(f"  {name}: {len(new_arcs)} tables ({len(old_arcs)} before), {len(moved)} moved past 2% and 10 ps, "
               f"largest change {largest[0] * 1000:+.1f} ps"
               + (f" ({arc_name(largest[1])})" if largest[1] else ""))
    moved_classes = {name: entry for name, entry in classes.items() if entry[1]}
    out.append(f"    at 0.1 ns slews and 20 fF: {sum(entry[1] for entry in classes.values())} tables moved, "
               f"in {len(moved_classes)} of {len(classes)} classes")
    for (family, what), (count, moved_count, low, high) in sorted(moved_classes.items()):
        out.append(f"      {family} {what}: {moved_count} of {count} moved, {low * 1000:+.1f} to {high * 1000:+.1f} ps")
    if summary:
        changed = {}
        for key, how, _, _ in moved:
            if how != "moved":
                name = f"{key[1]} -> {family_of(key[0])} {key[2]}"
                changed[(name, how)] = changed.get((name, how), 0) + 1
        for (name, how), count in sorted(changed.items()):
            out.append(f"    {name}: {count} tables {how}")
        moved = []
    else:
        out.append("    every table with a point moved past 2% and 10 ps:")
    for key, how, before, after in moved:
        if how == "moved":
            out.append(f"    {arc_name(key)}: {before:.4f} -> {after:.4f} ns ({(after - before) * 1000:+.1f} ps)")
        else:
            out.append(f"    {arc_name(key)}: {how}")
    if summary:
        families = {}
        for pin, field, a, b in pin_changes:
            entry = families.setdefault((family_of(pin), field), [])
            entry.append((b or 0.0) - (a or 0.0))
        for (family, field), changes in sorted(families.items()):
            out.append(f"    pin {family} {field}: {len(changes)} changed, {min(changes):+.4f} to {max(changes):+.4f}")
    else:
        for pin, field, a, b in pin_changes:
            out.append(f"    pin {pin} {field} {a} -> {b}")
    return len(moved) + len(pin_changes)


def compare_views(old_dir, new_dir, out, summary):
    out.append("Timing models (worst point of each table, the old table read at the new table's points)")
    total = 0
    for mode in MODES:
        for corner in CORNERS:
            name = f"{DESIGN}_{mode}_{corner}.lib"
            total += compare_view(old_dir / name, new_dir / name, out, summary)
    out.append(f"  {total} differences")
    return total


# Scan chain definition
def read_chains(path):
    chains = {}
    current = None
    for number, line in enumerate(need(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if words[0] == "chain":
            current = {"ports": (words[2], words[3]), "length": int(words[4]), "elements": []}
            chains[int(words[1])] = current
        elif current is not None and len(words) in (2, 3):
            current["elements"].append(tuple(words))
        else:
            fail(f"{path}:{number}: unread line: {line.strip()}")
    return chains


def compare_chains(old_dir, new_dir, out):
    name = f"{DESIGN}_chains.txt"
    old = read_chains(old_dir / name)
    new = read_chains(new_dir / name)
    out.append("Scan chain definition")
    old_cells = {element[-2] for chain in old.values() for element in chain["elements"]}
    new_cells = {element[-2] for chain in new.values() for element in chain["elements"]}
    differences = 0
    for index in sorted(set(old) | set(new)):
        before = old.get(index)
        after = new.get(index)
        if before is None or after is None:
            out.append(f"  chain {index} {'added' if before is None else 'removed'}")
            differences += 1
            continue
        same = before["elements"] == after["elements"]
        lockups_before = sum(1 for element in before["elements"] if element[0] == "lockup")
        lockups_after = sum(1 for element in after["elements"] if element[0] == "lockup")
        line = (f"  chain {index} {after['ports'][0]} -> {after['ports'][1]}: length {before['length']} -> "
                f"{after['length']}, lockup latches {lockups_before} -> {lockups_after}, "
                f"{'same order' if same else 'order differs'}")
        out.append(line)
        if not same or before["ports"] != after["ports"]:
            differences += 1
    out.append(f"  {len(old_cells - new_cells)} elements only in the old definition, "
               f"{len(new_cells - old_cells)} only in the new")
    for cell in sorted(old_cells - new_cells)[:20]:
        out.append(f"    old only: {cell}")
    for cell in sorted(new_cells - old_cells)[:20]:
        out.append(f"    new only: {cell}")
    out.append(f"  {differences} chains differ")
    return differences


# Test program files
def stil_summary(path):
    text = need(path).read_text()
    signals = re.search(r"Signals\s*\{(.*?)\}", text, re.S)
    if not signals:
        fail(f"{path} has no Signals block")
    names = re.findall(r'"?([\w\[\]]+)"?\s+(?:In|Out|InOut)\s*;', signals.group(1))
    return {
        "sha256": hashlib.sha256(text.encode()).hexdigest(),
        "signals": names,
        "vectors": len(re.findall(r"\bV\s*\{", text)),
        "lines": text.splitlines(),
    }


def compare_program(old_dir, new_dir, out):
    out.append("Test program files")
    differences = 0
    for name in ("scan", "mbist", "ring", "sram"):
        file_name = f"program/{DESIGN}_{name}.stil"
        old = stil_summary(old_dir / file_name)
        new = stil_summary(new_dir / file_name)
        if old["sha256"] == new["sha256"]:
            out.append(f"  {file_name}: identical ({new['vectors']} vector statements)")
            continue
        differences += 1
        removed = added = 0
        shown = []
        for line in difflib.unified_diff(old["lines"], new["lines"], lineterm="", n=0):
            if line.startswith(("---", "+++", "@@")):
                continue
            if line.startswith("-"):
                removed += 1
            elif line.startswith("+"):
                added += 1
            if len(shown) < 6:
                shown.append(line[:100])
        out.append(f"  {file_name}: differs, {removed} lines removed and {added} added of {len(new['lines'])}; "
                   f"signals {'same' if old['signals'] == new['signals'] else 'differ'}; vector statements "
                   f"{old['vectors']} -> {new['vectors']}")
        for line in shown:
            out.append(f"    {line}")
    out.append(f"  {differences} files differ")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("old", type=pathlib.Path)
    parser.add_argument("new", type=pathlib.Path)
    parser.add_argument("--report", type=pathlib.Path)
    parser.add_argument("--summary", action="store_true", help="leave out the list of moved tables")
    arguments = parser.parse_args()
    out = [f"compare-release: {arguments.old} against {arguments.new}"]
    totals = {
        "abstract": compare_abstract(arguments.old, arguments.new, out),
        "timing models": compare_views(arguments.old, arguments.new, out, arguments.summary),
        "scan chains": compare_chains(arguments.old, arguments.new, out),
        "test program": compare_program(arguments.old, arguments.new, out),
    }
    out.append("compare-release: " + ", ".join(f"{name} {count}" for name, count in totals.items()))
    text = "\n".join(out) + "\n"
    if arguments.report:
        arguments.report.write_text(text)
    print(text, end="")


if __name__ == "__main__":
    main()
