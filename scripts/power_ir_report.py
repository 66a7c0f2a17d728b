#!/usr/bin/env python3
# ============================================================================
# power_ir_report.py  Power split, IR drop and feed-point tables
# ============================================================================

import argparse
import json
import re
import sys
from collections import defaultdict
from pathlib import Path

RAILS = ("VDD", "VSS")
GROUP_FIGURES = ("internal_power_mw", "switching_power_mw", "leakage_power_mw",
                 "clock_power_mw", "sequential_power_mw", "combinational_power_mw")
TOLERANCE_MW = 0.01


class ReportError(Exception):
    pass


def read_text(path):
    try:
        return path.read_text()
    except OSError as error:
        raise ReportError(f"cannot read {path}: {error.strerror}")


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise ReportError(f"{where}: '{text}' is not a number")


# ----------------------------------------------------------------------------
# report.json
# ----------------------------------------------------------------------------

def read_report(folder):
    path = folder / "report.json"
    try:
        report = json.loads(read_text(path))
    except ValueError as error:
        raise ReportError(f"{path} is not JSON: {error}")
    for key in ("figures", "checks", "inputs"):
        if not isinstance(report.get(key), dict):
            raise ReportError(f"{path} has no '{key}'")
    return report


def figure(report, name):
    value = report["figures"].get(name)
    if not isinstance(value, (int, float)):
        raise ReportError(f"report.json has no figure {name}")
    return float(value)


def check_item(report, check, item):
    for entry in report["checks"].get(check, {}).get("items", []):
        if entry.get("name") == item:
            return entry.get("text", "")
    raise ReportError(f"report.json has no item {item} under the check {check}")


def workload(report, database=None):
    text = check_item(report, "power", "total")
    match = re.fullmatch(r"([\d.]+) mW on the run (.+), mode (\S+), corner (\S+)", text)
    if not match:
        raise ReportError(f"cannot parse the power item 'total': {text}")
    # A frozen configuration also names its start database
    databases = [name for name in report["inputs"] if name.endswith(".odb")]
    if database is not None:
        if database not in databases:
            raise ReportError(f"report.json does not name {database} among its inputs")
        databases = [database]
    if len(databases) != 1:
        raise ReportError(f"report.json names {len(databases)} databases among its inputs, not one")
    return {"run": match.group(2), "mode": match.group(3), "corner": match.group(4),
            "database": databases[0]}


def rail_drop(report, rail):
    text = check_item(report, "ir", f"drop/{rail}")
    match = re.fullmatch(r"([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)", text)
    if not match:
        raise ReportError(f"cannot parse the ir item drop/{rail}: {text}")
    percent, limit, millivolts, instance, x, y = match.groups()
    return {"percent": float(percent), "limit": float(limit), "mv": float(millivolts),
            "instance": instance, "x": float(x), "y": float(y)}


# ----------------------------------------------------------------------------
# Per-instance power
# ----------------------------------------------------------------------------

def macro_cells(folder):
    """Macro masters, from the run-time Liberty copies"""
    cells = {}
    paths = sorted((folder / "power").glob("macro*.lib"))
    if not paths:
        raise ReportError(f"no macro Liberty under {folder / 'power'}")
    for path in paths:
        text = read_text(path)
        library = re.search(r"^\s*library\s*\(\s*(\S+?)\s*\)", text, re.M)
        conditions = re.search(r"^\s*operating_conditions\s*\(\s*(\S+?)\s*\)", text, re.M)
        if not library:
            raise ReportError(f"{path} has no library line")
        if "internal_power" not in text and "cell_leakage_power" not in text:
            raise ReportError(f"{path} holds no power figures")
        cells[library.group(1)] = conditions.group(1) if conditions else "not stated"
    return cells


def read_instances(folder, macros):
    path = folder / "power/instances.tsv"
    lines = read_text(path).splitlines()
    header = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
    if not lines or lines[0].split("\t") != header:
        raise ReportError(f"{path}: the header is not {' '.join(header)}")

    totals = [0.0, 0.0, 0.0, 0.0]
    liberty = {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            raise ReportError(f"{path}:{index}: {len(fields)} fields, not 6")
        values = [number(field, f"{path}:{index}") for field in fields[2:]]
        totals = [total + value for total, value in zip(totals, values)]
        if fields[1] in macros:
            liberty[fields[0]] = (fields[1], [value * 1e3 for value in values])
    if not liberty:
        raise ReportError(f"{path} lists none of the macros {', '.join(sorted(macros))}")
    return [total * 1e3 for total in totals], liberty


def applied_watts(folder, rail, instances):
    """Power that the ir check placed on each macro, from the script it wrote"""
    path = folder / f"ir/{rail}.tcl"
    match = re.search(r"^set ::so::watts \[list (.*)\]$", read_text(path), re.M)
    if not match:
        raise ReportError(f"{path} has no list of instance power")
    tokens = re.findall(r'"((?:[^"\\]|\\.)*)"', match.group(1))
    if len(tokens) % 2:
        raise ReportError(f"{path}: the list of instance power has an odd length")
    watts = {}
    for name, value in zip(tokens[0::2], tokens[1::2]):
        name = re.sub(r"\\(.)", r"\1", name)
        if name in instances:
            watts[name] = number(value, path) * 1e3
    missing = sorted(set(instances) - set(watts))
    if missing:
        raise ReportError(f"{path} gives no power for {missing[0]} and {len(missing) - 1} more macros")
    return watts


# ----------------------------------------------------------------------------
# IR logs and feed points
# ----------------------------------------------------------------------------

def ir_log(folder, rail):
    path = folder / f"ir/{rail}.log"
    text = read_text(path)
    found = {}
    for key, label in (("supply", "Supply voltage"), ("average", "Average IR drop")):
        match = re.search(rf"^{label}\s*:\s*(\S+)\s+V\s*$", text, re.M)
        if not match:
            raise ReportError(f"{path} has no line '{label}'")
        found[key] = number(match.group(1), f"{path}, {label}")
    return found


def def_units(path, text):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not match:
        raise ReportError(f"{path} has no UNITS line")
    return int(match.group(1))


def feed_points(folder):
    """Supply ports of the exported DEF, one port a feed point"""
    path = folder / "layout/final.def"
    text = read_text(path)
    units = def_units(path, text)
    section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ReportError(f"{path} has no PINS section")

    feeds = defaultdict(list)
    for pin in re.split(r"\n\s*- ", "\n" + section.group(1))[1:]:
        head = re.match(r"(\S+) \+ NET (\S+)", pin)
        if not head:
            raise ReportError(f"{path}: cannot parse the pin '{pin.splitlines()[0]}'")
        if head.group(2) not in RAILS:
            continue
        for port in pin.split("+ PORT")[1:]:
            boxes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", port)
            place = re.search(r"\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) N\b", port)
            if not boxes or not place:
                raise ReportError(f"{path}: a port of {head.group(2)} has no shape or no place in orientation N")
            origin_x, origin_y = (int(value) / units for value in place.groups())
            layers = {box[0] for box in boxes}
            x0 = min(int(box[1]) for box in boxes) / units + origin_x
            y0 = min(int(box[2]) for box in boxes) / units + origin_y
            x1 = max(int(box[3]) for box in boxes) / units + origin_x
            y1 = max(int(box[4]) for box in boxes) / units + origin_y
            feeds[head.group(2)].append({"layers": layers, "bars": len(boxes),
                                         "box": (x0, y0, x1, y1),
                                         "centre": ((x0 + x1) / 2, (y0 + y1) / 2)})
    for rail in RAILS:
        if not feeds[rail]:
            raise ReportError(f"{path} has no port of {rail}")
    return feeds


def pitches(points):
    """Spacing of neighbours in one row (x) and one column (y)"""
    steps = {"x": [], "y": []}
    for axis, other in (("x", 1), ("y", 0)):
        lines = defaultdict(list)
        for point in points:
            lines[round(point["centre"][other], 1)].append(point["centre"][1 - other])
        for positions in lines.values():
            positions.sort()
            steps[axis] += [b - a for a, b in zip(positions, positions[1:])]
    return steps


def lattice(steps):
    """Pitch without the gaps, and the places that the gaps leave out"""
    if not steps:
        return [], 0
    typical = sorted(steps)[len(steps) // 2]
    regular = [step for step in steps if step <= 1.5 * typical]
    missing = sum(round(step / typical) - 1 for step in steps if step > 1.5 * typical)
    return regular, missing


# ----------------------------------------------------------------------------
# reStructuredText
# ----------------------------------------------------------------------------

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()
    body = [f".. table:: {title}", "", "   " + rule, "   " + line(header), "   " + rule]
    body += ["   " + line(row) for row in rows]
    body += ["   " + rule, ""]
    return "\n".join(body)


def span(values, digits):
    low, high = min(values), max(values)
    if round(low, digits) == round(high, digits):
        return f"{low:.{digits}f}"
    return f"{low:.{digits}f} to {high:.{digits}f}"


def build(folder, database=None):
    report = read_report(folder)
    run = workload(report, database)
    total = figure(report, "power_mw")
    macro_total = figure(report, "macro_power_mw")
    groups = {name: figure(report, name) for name in GROUP_FIGURES}
    workload_ns = figure(report, "workload_ns")
    energy_nj = figure(report, "workload_energy_nj")

    macros = macro_cells(folder)
    cell_totals, liberty = read_instances(folder, macros)
    logs = {rail: ir_log(folder, rail) for rail in RAILS}
    drops = {rail: rail_drop(report, rail) for rail in RAILS}
    feeds = feed_points(folder)

    # Liberty and the estimate, per macro
    liberty_mw = sum(values[3] for _, values in liberty.values())
    macro_parts = [sum(values[part] for _, values in liberty.values()) for part in range(3)]
    estimate_mw = macro_total - liberty_mw
    applied = applied_watts(folder, "VDD", liberty)
    per_instance = {name: applied[name] - values[3] for name, (_, values) in liberty.items()}
    separated = abs(sum(per_instance.values()) - estimate_mw) <= TOLERANCE_MW and \
        abs(cell_totals[3] + estimate_mw - total) <= TOLERANCE_MW

    output = []
    output.append(table(
        "Workload", ["Item", "Value"],
        [["Sign-off folder", folder.resolve().name],
         ["Database", run["database"]],
         ["Workload run", run["run"]],
         ["Mode, corner", f"{run['mode']}, {run['corner']}"],
         ["Supply", f"{logs['VDD']['supply']:.2f} V"],
         ["Workload length", f"{workload_ns:,.0f} ns"],
         ["Workload energy", f"{energy_nj:,.1f} nJ"],
         ["Total power", f"{total:.2f} mW"]]))

    # Power by group
    standard = [groups["internal_power_mw"] - macro_parts[0],
                groups["switching_power_mw"] - macro_parts[1],
                groups["leakage_power_mw"] - macro_parts[2]]
    share = lambda value: f"{100 * value / total:.1f}%"
    cells = "Standard cells"
    rows = [[cells, "internal", f"{standard[0]:.2f}", share(standard[0])],
            [cells, "switching", f"{standard[1]:.2f}", share(standard[1])],
            [cells, "leakage", f"{standard[2]:.2f}", share(standard[2])],
            [cells, "clock", f"{groups['clock_power_mw']:.2f}", share(groups["clock_power_mw"])],
            [cells, "sequential", f"{groups['sequential_power_mw']:.2f}", share(groups["sequential_power_mw"])],
            [cells, "combinational", f"{groups['combinational_power_mw']:.2f}",
             share(groups["combinational_power_mw"])],
            [cells, "all", f"{sum(standard):.2f}", share(sum(standard))]]
    if separated:
        rows += [["SRAM macros", "Liberty figures (estimate)", f"{liberty_mw:.2f}", share(liberty_mw)],
                 ["SRAM macros", "specification's figures (estimate)", f"{estimate_mw:.2f}", share(estimate_mw)]]
    rows += [["SRAM macros", "all (estimate)", f"{macro_total:.2f}", share(macro_total)],
             ["Block", "all", f"{total:.2f}", "100.0%"]]
    output.append(table("Power by group", ["Group", "Part", "mW", "Share"], rows))

    if separated:
        masters = defaultdict(list)
        for name, (cell, values) in liberty.items():
            masters[cell].append((values[3], per_instance[name]))
        rows = []
        for cell in sorted(masters):
            entries = masters[cell]
            rows.append([cell, len(entries), macros[cell],
                         span([entry[0] for entry in entries], 3),
                         span([entry[1] for entry in entries], 3),
                         f"{sum(entry[0] + entry[1] for entry in entries):.2f}"])
        output.append(table("SRAM macro power, estimates",
                            ["Macro", "Count", "Liberty corner", "Liberty mW each",
                             "Specification mW each", "All mW"], rows))
    else:
        output.append("The Liberty figure of each macro cannot be told apart from the specification's "
                      "estimate with the files of this folder, so only the macros' sum is given.\n")

    # IR drop
    rows = []
    for rail in RAILS:
        drop = drops[rail]
        rows.append([rail, f"{drop['mv']:.2f}", f"{drop['percent']:.2f}%", f"{drop['limit']:g}%",
                     f"{logs[rail]['average'] * 1e3:.2f}",
                     f"{drop['instance']} ({drop['x']:.3f}, {drop['y']:.3f})"])
    output.append(table("Static IR drop per rail",
                        ["Rail", "Worst mV", "Worst", "Limit", "Average mV", "Worst place (x, y in um)"],
                        rows))

    # Feed points
    rows = []
    for rail in RAILS:
        points = feeds[rail]
        steps = pitches(points)
        pitch_x, missing_x = lattice(steps["x"])
        pitch_y, missing_y = lattice(steps["y"])
        widths = [point["box"][2] - point["box"][0] for point in points]
        heights = [point["box"][3] - point["box"][1] for point in points]
        rows.append([rail, "/".join(sorted(set().union(*(point["layers"] for point in points)))),
                     len(points), f"{span(widths, 3)} x {span(heights, 3)}",
                     span([point["bars"] for point in points], 0),
                     span(pitch_x, 1) if pitch_x else "--",
                     span(pitch_y, 1) if pitch_y else "--",
                     max(missing_x, missing_y)])
    output.append(table("Feed points",
                        ["Rail", "Layer", "Feed points", "Size um", "Bars", "Pitch x um", "Pitch y um",
                         "Gaps"], rows))

    notes = ["SRAM power is the macros' typical-only Liberty figures plus the specification's "
             "figures at full activity, which sign-off adds to each macro. Both are estimates, "
             "and so is every figure above that includes them."]
    notes += [f"power check: {note}" for note in report["checks"]["power"].get("notes", [])]
    notes += [f"ir check: {note}" for note in report["checks"]["ir"].get("notes", [])]
    output.append("\n".join(f"* {note}" for note in notes) + "\n")
    return "\n".join(output)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="a sign-off output folder, for example build/signoff/m4")
    parser.add_argument("--database", help="the judged database, where report.json names more than one")
    args = parser.parse_args()
    try:
        print(build(Path(args.folder), args.database), end="")
    except ReportError as error:
        print(f"power_ir_report: ERROR {error}", file=sys.stderr)
        sys.exit(2)


if __name__ == "__main__":
    main()
