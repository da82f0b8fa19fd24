"""Compare the pins and outline of two LEF abstracts."""

import argparse
import re
import sys


def read_abstract(path):
    """Outline, origin and every pin's direction, use and port shapes of the one macro in a LEF."""
    with open(path) as handle:
        text = handle.read()
    macros = re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.MULTILINE | re.DOTALL)
    if len(macros) != 1:
        raise SystemExit(f"lef_check: {path} holds {len(macros)} macros, not one")
    name, body = macros[0]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.MULTILINE)
    if not size:
        raise SystemExit(f"lef_check: {path} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.MULTILINE)
    outline = {
        "name": name,
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
    }
    pins = {}
    for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
        direction = re.search(r"DIRECTION\s+(\S+)\s*;", pin_body)
        use = re.search(r"USE\s+(\S+)\s*;", pin_body)
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            match = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if match:
                layer = match.group(1)
                continue
            match = re.match(r"\s*RECT\s+(.*);", line)
            if match:
                shapes.append((layer, tuple(float(value) for value in match.group(1).split()[-4:])))
        if not shapes:
            raise SystemExit(f"lef_check: pin {pin} of {path} has no shape")
        pins[pin] = (direction.group(1) if direction else None, use.group(1) if use else None, sorted(shapes))
    if not pins:
        raise SystemExit(f"lef_check: {path} has no pins")
    return outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reference", help="abstract of the release")
    parser.add_argument("candidate", help="abstract to check")
    args = parser.parse_args()
    reference_outline, reference_pins = read_abstract(args.reference)
    outline, pins = read_abstract(args.candidate)

    # Compare the outline, then each pin
    differences = []
    for key in ("name", "size", "origin"):
        if outline[key] != reference_outline[key]:
            differences.append(f"macro {key} {outline[key]}, release {reference_outline[key]}")
    for pin in sorted(set(reference_pins) - set(pins)):
        differences.append(f"pin {pin} missing")
    for pin in sorted(set(pins) - set(reference_pins)):
        differences.append(f"pin {pin} added")
    for pin in sorted(set(pins) & set(reference_pins)):
        if pins[pin] != reference_pins[pin]:
            differences.append(f"pin {pin} differs: {pins[pin]}, release {reference_pins[pin]}")
    for line in differences:
        print(f"lef_check: {line}")
    print(f"lef_check: {len(pins)} pins and the outline of {args.candidate} against {args.reference}: "
          f"{'equal' if not differences else f'{len(differences)} differences'}")
    return 1 if differences else 0


if __name__ == "__main__":
    sys.exit(main())
