#!/usr/bin/env python3
# ============================================================================
# compare_abstract.py  SIZE and PIN sections of two abstract LEFs
# ============================================================================

import argparse
import sys


class AbstractError(Exception):
    pass


def read_abstract(path):
    """The macro's SIZE and, for each pin, its attributes and port shapes."""
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    with open(path) as stream:
        lines = [line.split("#", 1)[0].strip() for line in stream]
    for number, line in enumerate(lines, 1):
        if not line:
            continue
        words = line.rstrip(";").split()
        keyword = words[0]
        if pin is None:
            if keyword == "SIZE":
                if size is not None:
                    raise AbstractError(f"{path}:{number}: a second SIZE")
                size = " ".join(words[1:])
            elif keyword == "PIN":
                pin = words[1]
                if pin in pins:
                    raise AbstractError(f"{path}:{number}: pin {pin} twice")
                pins[pin] = {"attributes": [], "shapes": []}
            continue
        if keyword == "END" and len(words) > 1 and words[1] == pin:
            pin = None
            in_port = False
        elif keyword == "PORT":
            in_port = True
            layer = None
        elif keyword == "END" and in_port:
            in_port = False
        elif in_port and keyword == "LAYER":
            layer = words[1]
        elif in_port and keyword in ("RECT", "POLYGON"):
            if layer is None:
                raise AbstractError(f"{path}:{number}: shape before a layer")
            coordinates = " ".join(f"{float(value):.4f}" for value in words[1:] if value not in ("MASK",))
            pins[pin]["shapes"].append(f"{layer} {keyword} {coordinates}")
        elif in_port:
            raise AbstractError(f"{path}:{number}: unparsed port line: {line}")
        else:
            pins[pin]["attributes"].append(" ".join(words))
    if pin is not None:
        raise AbstractError(f"{path}: pin {pin} has no END")
    if size is None:
        raise AbstractError(f"{path}: no SIZE")
    if not pins:
        raise AbstractError(f"{path}: no PIN")
    for entry in pins.values():
        entry["shapes"].sort()
        entry["attributes"].sort()
    return size, pins


def compare(reference_path, candidate_path):
    reference_size, reference = read_abstract(reference_path)
    candidate_size, candidate = read_abstract(candidate_path)
    faults = []
    if reference_size != candidate_size:
        faults.append(f"SIZE {candidate_size} against {reference_size}")
    for name in sorted(set(reference) - set(candidate)):
        faults.append(f"pin {name} missing")
    for name in sorted(set(candidate) - set(reference)):
        faults.append(f"pin {name} added")
    shapes = 0
    for name in sorted(set(reference) & set(candidate)):
        one, two = reference[name], candidate[name]
        if one["attributes"] != two["attributes"]:
            faults.append(f"pin {name}: {' / '.join(two['attributes'])} against {' / '.join(one['attributes'])}")
        if one["shapes"] != two["shapes"]:
            faults.append(f"pin {name}: {len(two['shapes'])} shapes differ from the {len(one['shapes'])} of the reference")
        shapes += len(one["shapes"])
    for fault in faults[:40]:
        print(f"FAIL {fault}")
    if faults:
        print(f"FAIL abstract: {len(faults)} differences")
        return 1
    print(f"PASS abstract: SIZE {reference_size}, {len(reference)} pins and {shapes} pin shapes equal")
    return 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("candidate")
    args = parser.parse_args()
    try:
        return compare(args.reference, args.candidate)
    except (AbstractError, OSError, ValueError, IndexError) as error:
        print(f"FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
