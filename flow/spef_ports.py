# Port nets of a SPEF file
import sys

source, target = sys.argv[1:3]
nets = 0
with open(source) as text, open(target, "w") as out:
    block = []
    header = True
    for line in text:
        if line.startswith("*D_NET"):
            header = False
        if header:
            out.write(line)
            continue
        block.append(line)
        if line.startswith("*END"):
            if any(entry.startswith("*P ") for entry in block):
                out.writelines(block)
                nets += 1
            block = []
if header or nets == 0:
    sys.exit(f"spef_ports: no port nets in {source}")
print(f"spef_ports: wrote {nets} port nets to {target}")
