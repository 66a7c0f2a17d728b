#!/usr/bin/env python3
# ============================================================================
# stage_checksums.py  Checksums of each stage's database, and build comparison
# ============================================================================

import argparse
import hashlib
import os
import re
import subprocess
import sys
import tempfile

STAGES = [
    ("synth", "1_synth.v"),
    ("floorplan", "2_floorplan.odb"),
    ("pdn", "3_pdn.odb"),
    ("scan", "4_scan.odb"),
    ("place-legal", "5_place_legal.odb"),
    ("place", "5_place.odb"),
    ("stitch", "6_stitch.odb"),
    ("cts-repair", "7_cts_repair.odb"),
    ("cts", "7_cts.odb"),
    ("grt", "8_grt.odb"),
    ("route", "9_route.odb"),
    ("balance", "9_balance.odb"),
    ("eco", "9_eco.odb"),
    ("final", "final.odb"),
]

DATE = re.compile(r"\b(19|20)\d\d[-/]\d\d[-/]\d\d\b|\b\d\d:\d\d:\d\d\b|"
                  r"\b(Mon|Tue|Wed|Thu|Fri|Sat|Sun) (Jan|Feb|Mar|Apr|May|Jun|Jul|Aug|Sep|Oct|Nov|Dec)\b")

# DEF statements that open a section of their own; the rest of the header
# is hashed as one part
SECTIONS = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS",
            "GCELLGRID", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTMASKSHIFT", "COMPONENTS",
            "PINS", "PINPROPERTIES", "BLOCKAGES", "SPECIALNETS", "NETS", "SCANCHAINS", "GROUPS",
            "PROPERTYDEFINITIONS", "FILLS", "STYLES", "HISTORY", "TECHNOLOGY"}


class ChecksumError(Exception):
    pass


def kept(line):
    text = line.strip()
    return text and not text.startswith("#") and not DATE.search(text)


def text_parts(path, split_def):
    """Checksum and line count of each part of a text file, dates dropped."""
    parts = {}
    order = []
    part = "file" if not split_def else "HEADER"
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            if not kept(line):
                continue
            if split_def:
                word = line.split(None, 1)[0]
                if word in SECTIONS and not line[0].isspace():
                    part = word
            if part not in parts:
                parts[part] = [hashlib.sha256(), 0]
                order.append(part)
            parts[part][0].update(line.encode())
            parts[part][1] += 1
    if not order:
        raise ChecksumError(f"{path}: no content")
    return [(name, parts[name][0].hexdigest(), parts[name][1]) for name in order]


def write_def(odb, directory, openroad, threads):
    def_path = os.path.join(directory, os.path.basename(odb) + ".def")
    dump_path = os.path.join(directory, os.path.basename(odb) + ".dump")
    env = dict(os.environ, STAGE_DB=odb, STAGE_DEF=def_path, STAGE_DUMP=dump_path)
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "write_stage_def.tcl")
    result = subprocess.run([openroad, "-exit", "-no_init", "-threads", str(threads), script],
                            env=env, capture_output=True, text=True)
    if result.returncode != 0 or not os.path.exists(def_path) or not os.path.exists(dump_path):
        raise ChecksumError(f"{odb}: write_def failed\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
    return def_path, dump_path


def dump_parts(path):
    """Checksum and line count of each kind of record in the database dump."""
    parts = {}
    with open(path, encoding="utf-8", errors="replace") as stream:
        for line in stream:
            kind = line.split(None, 1)[0] if line.strip() else None
            if kind not in ("INSTANCE", "NET", "GUIDE"):
                raise ChecksumError(f"{path}: unparsed line: {line.rstrip()}")
            parts.setdefault(kind, [hashlib.sha256(), 0])
            parts[kind][0].update(line.encode())
            parts[kind][1] += 1
    if "INSTANCE" not in parts:
        raise ChecksumError(f"{path}: no instance")
    return [(f"dump-{kind}", digest.hexdigest(), count) for kind, (digest, count) in sorted(parts.items())]


def checksum_run(run_dir, out_path, openroad, threads):
    lines = []
    found = 0
    with tempfile.TemporaryDirectory(prefix="stage_def_") as scratch:
        for stage, name in STAGES:
            path = os.path.join(run_dir, name)
            if not os.path.exists(path):
                lines.append(f"{stage:<10} {'-':<64} absent {name}")
                continue
            found += 1
            if name.endswith(".odb"):
                def_path, dump_path = write_def(path, scratch, openroad, threads)
                parts = text_parts(def_path, True) + dump_parts(dump_path)
                os.remove(def_path)
                os.remove(dump_path)
            else:
                parts = text_parts(path, False)
            whole = hashlib.sha256("".join(digest for _, digest, _ in parts).encode()).hexdigest()
            lines.append(f"{stage:<10} {whole} stage {name}")
            for part, digest, count in parts:
                lines.append(f"{stage:<10} {digest} part {part} {count}")
    if not found:
        raise ChecksumError(f"{run_dir}: no stage database")
    with open(out_path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return lines


def read_checksums(path):
    stages = {}
    order = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if len(fields) < 3 or fields[2] not in ("stage", "part", "absent"):
                raise ChecksumError(f"{path}:{number}: unparsed line: {line.rstrip()}")
            stage = fields[0]
            if stage not in stages:
                stages[stage] = {"whole": None, "parts": []}
                order.append(stage)
            if fields[2] == "stage":
                stages[stage]["whole"] = fields[1]
            elif fields[2] == "part":
                stages[stage]["parts"].append((fields[3], fields[1], int(fields[4])))
    if not order:
        raise ChecksumError(f"{path}: empty")
    return order, stages


def compare(first_path, second_path):
    order, first = read_checksums(first_path)
    _, second = read_checksums(second_path)
    compared = 0
    for stage in order:
        one, two = first[stage]["whole"], second.get(stage, {}).get("whole")
        if one is None and two is None:
            continue
        if one is None or two is None:
            print(f"DIFFER {stage}: present in one build only")
            return 1
        compared += 1
        if one != two:
            differing = [f"{name} ({count} against {other[2]} lines)"
                         for (name, digest, count), other in zip(first[stage]["parts"], second[stage]["parts"])
                         if digest != other[1] or name != other[0]]
            print(f"DIFFER {stage}: first stage that differs; parts: {', '.join(differing) or 'part lists differ'}")
            return 1
        print(f"same   {stage}")
    if not compared:
        print("FAIL no stage present in both builds")
        return 1
    print(f"EQUAL {compared} stages")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run-dir")
    parser.add_argument("--out")
    parser.add_argument("--compare", nargs=2, metavar="CHECKSUMS")
    parser.add_argument("--openroad", default="openroad")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()
    try:
        if args.compare:
            return compare(*args.compare)
        if not args.run_dir or not args.out:
            parser.error("--run-dir and --out, or --compare")
        for line in checksum_run(args.run_dir, args.out, args.openroad, args.threads):
            if " stage " in line or " absent " in line:
                print(line)
        return 0
    except (ChecksumError, OSError) as error:
        print(f"FAIL {error}", file=sys.stderr)
        return 1


if __name__ == "__main__":
    sys.exit(main())
