"""The chip top's view of the block: compares an abstract LEF's size and every pin's direction, use,
layers and shapes with a reference abstract (release 1.1's, views/1.1/hinterland_lwr.lef), so that a
new implementation can take 1.1's place without a change at the top. Supply pins are compared too.
Prints each difference and exits 1 on any; a missing file, a LEF without the macro or its size, or a
pin line that it cannot read also fails."""
import argparse
import re
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("lef", type=Path)
parser.add_argument("reference", type=Path)
parser.add_argument("--macro", default="hinterland_lwr")
args = parser.parse_args()


def read_abstract(path, macro):
    if not path.is_file():
        sys.exit(f"lef-pins: {path} is missing")
    text = path.read_text()
    found = re.search(rf"^MACRO {re.escape(macro)}\n(.*?)^END {re.escape(macro)}\s*$", text, re.M | re.S)
    if not found:
        sys.exit(f"lef-pins: {path} has no MACRO {macro}")
    body = found.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        sys.exit(f"lef-pins: {path}: MACRO {macro} has no SIZE")
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.M | re.S):
        name = pin.group(1)
        direction = None
        use = None
        shapes = []
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if not words or words[0] in ("PORT", "END"):
                continue
            if words[0] == "DIRECTION":
                direction = words[1]
            elif words[0] == "USE":
                use = words[1]
            elif words[0] == "SHAPE":
                continue
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and layer is not None and len(words) == 6 and words[5] == ";":
                shapes.append((layer, *(round(float(value), 3) for value in words[1:5])))
            else:
                sys.exit(f"lef-pins: {path}: pin {name}: cannot read '{line.strip()}'")
        if not shapes:
            sys.exit(f"lef-pins: {path}: pin {name} has no shape")
        pins[name] = (direction, use, sorted(shapes))
    if not pins:
        sys.exit(f"lef-pins: {path}: MACRO {macro} has no pins")
    return (float(size.group(1)), float(size.group(2))), pins


size, pins = read_abstract(args.lef, args.macro)
reference_size, reference_pins = read_abstract(args.reference, args.macro)
differences = []
if size != reference_size:
    differences.append(f"size {size[0]} x {size[1]}, reference {reference_size[0]} x {reference_size[1]}")
for name in sorted(set(pins) | set(reference_pins)):
    if name not in pins:
        differences.append(f"pin {name} missing")
    elif name not in reference_pins:
        differences.append(f"pin {name} not in the reference")
    elif pins[name] != reference_pins[name]:
        differences.append(f"pin {name}: {pins[name]}, reference {reference_pins[name]}")
for line in differences:
    print(f"lef-pins: {line}")
if differences:
    print(f"lef-pins: FAIL, {len(differences)} differences from {args.reference}")
    sys.exit(1)
print(f"lef-pins: pass, size {size[0]} x {size[1]} and {len(pins)} pins equal to {args.reference}")
