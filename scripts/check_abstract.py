# Abstract against a released abstract
import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Compare an abstract's outline and pins with a released abstract")
parser.add_argument("released", help="LEF abstract of the release that the top level places")
parser.add_argument("candidate", help="LEF abstract to compare")
arguments = parser.parse_args()
failures = 0


def report(passed, item, detail):
    global failures
    failures += not passed
    print(f"check_abstract: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


# Read the macro's class, size, origin and the shapes of each pin
def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_abstract: FAIL {path}: {error}")
        sys.exit(1)
    macros = re.findall(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S)
    if len(macros) != 1:
        print(f"check_abstract: FAIL {path} holds {len(macros)} macros, not one")
        sys.exit(1)
    name, body = macros[0]
    header = {}
    for key in ("CLASS", "SIZE", "ORIGIN", "SYMMETRY", "FOREIGN"):
        match = re.search(rf"^  {key} (.*?) ;", body, re.M)
        header[key] = match[1].split() if match else None
    pins = {}
    for pin, pin_body in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1", body, re.M | re.S):
        attributes = tuple(re.findall(r"^    (DIRECTION|USE|SHAPE) (\S+) ;", pin_body, re.M))
        shapes = []
        layer = None
        for line in pin_body.splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.append((layer, tuple(round(float(value), 4) for value in words[1:5])))
            elif words[:1] == ["POLYGON"] or words[:1] == ["VIA"]:
                print(f"check_abstract: FAIL {path} pin {pin} has a {words[0]} shape, which this check does not read")
                sys.exit(1)
        pins[pin] = (attributes, sorted(shapes))
    return name, header, pins


released_name, released_header, released_pins = read_abstract(arguments.released)
name, header, pins = read_abstract(arguments.candidate)
print(f"check_abstract: {arguments.candidate} against {arguments.released}, {len(released_pins)} released pins")

# Compare the outline
report(name == released_name, "macro name", f"{name} (released {released_name})")
for key, value in released_header.items():
    report(header[key] == value, key.lower(), f"{' '.join(header[key] or ['none'])} (released {' '.join(value or ['none'])})")

# Compare every pin
missing = sorted(set(released_pins) - set(pins))
extra = sorted(set(pins) - set(released_pins))
report(not missing, "missing pins", f"{len(missing)} {' '.join(missing[:10])}")
report(not extra, "extra pins", f"{len(extra)} {' '.join(extra[:10])}")
moved = [pin for pin in sorted(set(pins) & set(released_pins)) if pins[pin][1] != released_pins[pin][1]]
for pin in moved[:10]:
    print(f"check_abstract: {pin} has {pins[pin][1]}, released {released_pins[pin][1]}")
report(not moved, "pin shapes", f"{len(moved)} of {len(released_pins)} pins differ")
changed = [pin for pin in sorted(set(pins) & set(released_pins)) if pins[pin][0] != released_pins[pin][0]]
report(not changed, "pin direction and use", f"{len(changed)} pins differ {' '.join(changed[:10])}")

print(f"check_abstract: {'FAIL' if failures else 'PASS'}, {failures} failures")
sys.exit(1 if failures else 0)
