# Obstructions of the cxl_ll abstract
import re
import sys

source, target = sys.argv[1:3]
text = open(source).read()

size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M)
obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
if not size or not obstruction:
    sys.exit(f"abstract: no SIZE or OBS in {source}")
width, height = size[1], size[2]
layers = re.findall(r"^\s*LAYER (\S+) ;", obstruction[1], re.M)
if "M9" not in layers:
    sys.exit(f"abstract: no M9 obstruction in {source}")

# Find the supply straps on M9
columns = []
for net in ("VDD", "VSS"):
    pin = re.search(rf"^  PIN {net}\n(.*?)^  END {net}\n", text, re.M | re.S)
    if not pin:
        sys.exit(f"abstract: no pin {net} in {source}")
    rects = re.findall(r"^\s*RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)\s+[\d.]+ ;", pin[1], re.M)
    if not rects or re.findall(r"LAYER (\S+)", pin[1]) != ["M9"]:
        sys.exit(f"abstract: pin {net} is not a set of M9 straps")
    columns += [(float(left), float(right)) for left, right in rects]
columns.sort()

# Cover the whole outline on every layer that the block uses
# write_abstract_lef covers only the bounding box of the shapes, which left strips along the south and east edges bare.
# On M9 leave the straps' columns open over the full height, so that the top's straps can run over them.
out = ["  OBS\n"]
for layer in layers:
    out.append(f"    LAYER {layer} ;\n")
    if layer != "M9":
        out.append(f"     RECT  0 0 {width} {height} ;\n")
        continue
    left = 0.0
    for start, end in columns + [(float(width), float(width))]:
        if start > left:
            out.append(f"     RECT  {left:g} 0 {start:g} {height} ;\n")
        left = max(left, end)
out.append("  END\n")
text = text[:obstruction.start()] + "".join(out) + text[obstruction.end():]
open(target, "w").write(text)
print(f"abstract: wrote {target}, {width} x {height} um, {len(layers)} layers covered, {len(columns)} supply columns open on M9")
