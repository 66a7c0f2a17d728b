# ============================================================================
# check_handoff_liberty.py  Block timing model against the block's own timing
# ============================================================================

import argparse
import re
import sys
import tomllib
from bisect import bisect_right
from pathlib import Path

from liberty_reader import LibertyError, read_library

SHOWN = 10


def stop(message):
    print(f"check_handoff_liberty: FAIL {message}")
    sys.exit(1)


def numbers(values):
    return [float(value) for value in ",".join(values).replace('"', "").split(",") if value.strip()]


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

def model_pins(cell):
    pins = {}
    for pin in cell.all("pin"):
        pins[pin.args[0]] = pin
    for bus in cell.all("bus"):
        for pin in bus.all("pin"):
            pins[pin.args[0]] = pin
    return pins


def arcs(pin, related, kind):
    return [timing for timing in pin.all("timing")
            if timing.attributes.get("related_pin") == related and timing.attributes.get("timing_type") == kind]


def value_at(table, load):
    """A table's value at the load, linear between its points and beyond its ends"""
    values = numbers(table.attributes["values"])
    if "index_1" not in table.attributes:
        if len(values) != 1:
            stop(f"{table.kind} has {len(values)} values and no index")
        return values[0]
    axis = numbers(table.attributes["index_1"])
    if len(axis) != len(values) or len(axis) < 2:
        stop(f"{table.kind} has {len(axis)} index points and {len(values)} values")
    slot = min(max(bisect_right(axis, load) - 1, 0), len(axis) - 2)
    low, high = axis[slot], axis[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (load - low) / (high - low)


def one_table(timing, kind, label):
    tables = timing.all(kind)
    if len(tables) != 1:
        stop(f"{label}: expected one {kind} table, found {len(tables)}")
    return tables[0]


# ----------------------------------------------------------------------------
# Project facts
# ----------------------------------------------------------------------------

def sdc_ports(sdc, command):
    """Ports named by one SDC command, with the rest of its line"""
    found = {}
    for line in Path(sdc).read_text().splitlines():
        words = line.split()
        if words and words[0] == command:
            match = re.search(r"\[get_ports\s+\{?([^\]}]+)\}?\]", line)
            if match:
                for name in match.group(1).split():
                    found[name] = line.strip()
    return found


def allowed_quiet(config):
    """Ports that the sign-off configuration names as unread or constant"""
    data = tomllib.loads(Path(config).read_text())
    found = {}
    for entry in data.get("allow", []):
        if entry.get("what") in ("unread_input", "constant_output"):
            for name in entry.get("names", []):
                found[name] = f"{entry['what']}: {entry.get('reason', '')}"
    return found


def block_ports(path):
    ports = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split()
        if len(fields) != 3:
            stop(f"unreadable port line in {path}: {line!r}")
        name, direction, kind = fields
        ports[name] = (direction, kind)
    if not ports:
        stop(f"no ports in {path}")
    return ports


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

def check_ports(cell, pins, ports, clocks, quiet, problems):
    counted = {"arcs": 0, "quiet": 0}
    supplies = {group.args[0]: group.attributes.get("pg_type") for group in cell.all("pg_pin")}
    for name, (direction, kind) in sorted(ports.items()):
        if kind in ("POWER", "GROUND"):
            wanted = "primary_power" if kind == "POWER" else "primary_ground"
            if supplies.get(name) != wanted:
                problems.append(f"{name} is not a pg_pin of type {wanted}")
            if name in pins:
                problems.append(f"{name} is also a signal pin")
            continue
        pin = pins.get(name)
        if pin is None:
            problems.append(f"no pin {name}")
            continue
        if pin.attributes.get("direction") != direction:
            problems.append(f"{name} is {pin.attributes.get('direction')}, the block port is {direction}")
        if name in clocks:
            if pin.attributes.get("clock") != "true":
                problems.append(f"clock pin {name} is not marked as a clock")
            kinds = {timing.attributes.get("timing_type") for timing in pin.all("timing")}
            for kind_wanted in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind_wanted not in kinds:
                    problems.append(f"clock pin {name} has no {kind_wanted}")
            continue
        if pin.all("timing"):
            counted["arcs"] += 1
        elif name in quiet:
            counted["quiet"] += 1
        else:
            problems.append(f"{name} has no timing arc")
    extra = set(pins) - set(ports)
    if extra:
        problems.append(f"{len(extra)} pins that the block does not have, such as {sorted(extra)[0]}")
    return counted


def check_figures(pins, figures, tolerance, problems):
    results = []
    corner = None
    for line in Path(figures).read_text().splitlines():
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "corner" and len(fields) == 2:
            corner = fields[1]
            continue
        if fields[0] == "clock_to_output" and len(fields) == 7 and fields[5] == "load":
            _, port, clock, edge, block_value, _, load = fields
            kind, table_kind = "rising_edge", f"cell_{edge}"
            load = float(load)
        elif fields[0] == "setup" and len(fields) == 5:
            _, port, clock, edge, block_value = fields
            kind, table_kind, load = "setup_rising", f"{edge}_constraint", 0.0
        else:
            stop(f"unreadable line in {figures}: {line!r}")
        label = f"{fields[0]} {port} {edge} from {clock}"
        pin = pins.get(port)
        if pin is None:
            problems.append(f"{label}: no pin {port}")
            continue
        found = arcs(pin, clock, kind)
        if len(found) != 1:
            problems.append(f"{label}: expected one {kind} arc, found {len(found)}")
            continue
        # An STA adds the model pin's own capacitance (the port net inside the
        # block) to the external load before it looks the table up.
        if fields[0] == "clock_to_output":
            load += float(pin.attributes.get("capacitance", "0"))
        model_value = value_at(one_table(found[0], table_kind, label), load)
        difference = model_value - float(block_value)
        state = "ok" if abs(difference) <= tolerance else "MISMATCH"
        results.append(f"{label}: model {model_value:.1f} ps, block {float(block_value):.1f} ps, "
                       f"difference {difference:+.1f} ps {state}")
        if state != "ok":
            problems.append(f"{label} differs by more than {tolerance:g} ps")
    if corner is None or not results:
        stop(f"no corner or no figures in {figures}")
    return corner, results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("liberty")
    parser.add_argument("--figures", required=True, help="the block's own figures from the corner session")
    parser.add_argument("--ports", required=True, help="block ports: name, direction, signal type")
    parser.add_argument("--sdc", required=True, help="the constraints that the model was written from")
    parser.add_argument("--config", required=True, help="sign-off configuration with the unread and constant ports")
    parser.add_argument("--cell", default="kirton_rce")
    parser.add_argument("--tolerance", type=float, default=5.0, help="ps")
    args = parser.parse_args()

    for path in (args.liberty, args.figures, args.ports, args.sdc, args.config):
        if not Path(path).is_file():
            stop(f"no file {path}")

    try:
        library = read_library(Path(args.liberty).read_text(), args.liberty)
    except LibertyError as error:
        stop(str(error))
    if library.attributes.get("time_unit") != "1ps":
        stop(f"time unit {library.attributes.get('time_unit')}, expected 1ps")
    cells = [cell for cell in library.all("cell") if cell.args == [args.cell]]
    if len(cells) != 1:
        stop(f"expected one cell {args.cell}, found {len(cells)}")
    cell = cells[0]
    pins = model_pins(cell)

    clocks = {}
    for line in Path(args.sdc).read_text().splitlines():
        match = re.match(r"\s*create_clock\s.*\[get_ports\s+\{?(\S+?)\}?\]", line)
        if match:
            clocks[match.group(1)] = line.strip()
    if not clocks:
        stop(f"no create_clock on a port in {args.sdc}")
    quiet = dict(allowed_quiet(args.config))
    quiet.update(sdc_ports(args.sdc, "set_case_analysis"))

    problems = []
    counted = check_ports(cell, pins, block_ports(args.ports), clocks, quiet, problems)
    corner, results = check_figures(pins, args.figures, args.tolerance, problems)
    if not library.args or not library.args[0].endswith(f"_{corner}"):
        problems.append(f"library {library.args} is not named for the {corner} corner of the figures")

    for line in results:
        print(f"    {line}")
    if problems:
        for line in problems[:SHOWN]:
            print(f"    {line}")
        stop(f"{args.liberty}: {len(problems)} problems")
    quiet_names = sorted(name for name in quiet if name in pins and not pins[name].all("timing"))
    worst = max(abs(float(re.search(r"difference ([-+][0-9.]+)", line).group(1))) for line in results)
    print(f"check_handoff_liberty: PASS {corner}: {counted['arcs']} ports with arcs, clocks {' '.join(sorted(clocks))}, "
          f"no arc on {' '.join(quiet_names)} (constant or unread); {len(results)} figures within "
          f"{args.tolerance:g} ps, worst {worst:.1f} ps")


if __name__ == "__main__":
    main()
