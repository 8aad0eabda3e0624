# Scan shift simulation of cxl_ll
import argparse
import glob
import gzip
import os
import random
import re
import subprocess
import sys
import time

parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a cxl_ll netlist and compare scan_out with the chain report")
parser.add_argument("netlist")
parser.add_argument("chains", help="chain report of the scan stage")
parser.add_argument("work", help="build folder for the cell models, the bench and its logs")
parser.add_argument("--extra", type=int, default=256, help="cycles beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
arguments = parser.parse_args()

repository = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
platform = os.environ.get("PLATFORM_DIR") or os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
work = os.path.abspath(arguments.work)
os.makedirs(work, exist_ok=True)
start = time.time()


def log(message):
    print(f"scan_shift_sim: {message}", flush=True)


def fail(message):
    log(f"FAIL {message}")
    sys.exit(1)


def run(command, name):
    log(f"{name}: {os.path.basename(command[0])}, log {work}/{name}.log")
    with open(f"{work}/{name}.log", "w") as output:
        status = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, cwd=work).returncode
    if status:
        print("\n".join(open(f"{work}/{name}.log").read().splitlines()[-20:]))
        fail(f"{name} ended with status {status}")


# Read the length and parity of each chain from the report's table
if not os.path.exists(arguments.chains):
    fail(f"{arguments.chains} does not exist")
chains = {}
lines = open(arguments.chains).read().splitlines()
header = [index for index, line in enumerate(lines) if line.split()[:2] == ["chain", "length"]]
if len(header) != 1 or lines[header[0]].split()[6] != "parity":
    fail(f"no chain table in {arguments.chains}")
for line in lines[header[0] + 1:]:
    if not line.strip():
        break
    fields = line.split()
    if len(fields) < 11 or not (fields[0].isdigit() and fields[1].isdigit() and fields[6] in ("0", "1")):
        fail(f"unparsed chain line in {arguments.chains}: {line.strip()}")
    chains[int(fields[0])] = (int(fields[1]), int(fields[6]))
if sorted(chains) != list(range(16)):
    fail(f"{arguments.chains} lists chains {sorted(chains)}, not 0 to 15")
longest = max(length for length, _ in chains.values())
cycles = longest + arguments.extra
log(f"{len(chains)} chains of {min(length for length, _ in chains.values())} to {longest} flops, {cycles} shift cycles")

# List the cells that the netlist uses, and whether their instances have pins
netlist = os.path.abspath(arguments.netlist)
if not os.path.exists(netlist):
    fail(f"{netlist} does not exist")
used = {}
for match in re.finditer(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.)", open(netlist).read(), re.M):
    if match[1] not in ("module", "input", "output", "inout", "wire", "assign", "reg"):
        used.setdefault(match[1], set()).add(match[3] != ")")
kit_cells = {name for name in used if re.search(r"_ASAP7_75t_(L|R|SL)$", name)}
log(f"netlist uses {len(used)} cell types, {len(kit_cells)} of them from the kit")


# Cut a Liberty group into its direct subgroups: (kind, argument, body)
def subgroups(text):
    groups = []
    depth = 0
    opening = 0
    for brace in re.finditer(r"[{}]", text):
        if brace[0] == "{":
            if depth == 0:
                opening = brace.start()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                head = re.search(r"(\w+)\s*\(([^()]*)\)\s*$", text[:opening])
                if head:
                    groups.append((head[1], head[2].strip(), text[opening + 1:brace.start()]))
    return groups


# Body of the group that starts at a position
def group_body(text, position):
    depth = 0
    opening = 0
    for brace in re.compile(r"[{}]").finditer(text, position):
        if brace[0] == "{":
            if depth == 0:
                opening = brace.start()
            depth += 1
        else:
            depth -= 1
            if depth == 0:
                return text[opening + 1:brace.start()]
    fail(f"unbalanced group at {text[position:position + 40]}")


def attribute(body, name):
    match = re.search(rf"(?<![\w]){name}\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match[1].strip() if match else None


# Translate a Liberty function into a Verilog expression
def expression(function, cell):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^|&()]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        fail(f"{cell}: function '{function}' not understood")
    words = {"!": "~", "*": "&", "+": "|", "1": "1'b1", "0": "1'b0"}
    return " ".join(words.get(token, token) for token in tokens)


# Write one kit cell as a Verilog module from its Liberty groups
def model(cell, body):
    pins = {}
    lines = []
    for kind, argument, group in subgroups(body):
        if kind == "pin":
            pins[argument] = (attribute(group, "direction"), attribute(group, "function"))
        elif kind == "ff":
            state, inverse = [name.strip() for name in argument.split(",")]
            clear = attribute(group, "clear")
            preset = attribute(group, "preset")
            lines.append(f"  reg {state};\n  wire {inverse} = ~{state};")
            lines.append(f"  wire clocked_on = {expression(attribute(group, 'clocked_on'), cell)};")
            events = ["posedge clocked_on"]
            steps = []
            if clear:
                lines.append(f"  wire clear = {expression(clear, cell)};")
                events.append("posedge clear")
                steps.append(f"if (clear) {state} <= 1'b0;")
            if preset:
                lines.append(f"  wire preset = {expression(preset, cell)};")
                events.append("posedge preset")
                steps.append(f"if (preset) {state} <= 1'b1;")
            steps.append(f"{state} <= {expression(attribute(group, 'next_state'), cell)};")
            lines.append(f"  always @({' or '.join(events)}) {' else '.join(steps)}")
        elif kind == "latch":
            state, inverse = [name.strip() for name in argument.split(",")]
            lines.append(f"  reg {state};\n  wire {inverse} = ~{state};")
            lines.append(f"  wire enable = {expression(attribute(group, 'enable'), cell)};")
            lines.append(f"  wire data_in = {expression(attribute(group, 'data_in'), cell)};")
            lines.append(f"  always @(enable or data_in) if (enable) {state} = data_in;")
        elif kind == "statetable":
            fail(f"{cell}: state tables are not modelled")
    ports = sorted(name for name, (direction, _) in pins.items() if direction in ("input", "output"))
    text = [f"module {cell}({', '.join(ports)});"]
    for name in ports:
        text.append(f"  {pins[name][0]} {name};")
    text.extend(lines)
    for name in ports:
        direction, function = pins[name]
        if direction == "output":
            if function is None:
                fail(f"{cell}: output {name} has no function")
            text.append(f"  assign {name} = {expression(function, cell)};")
    return "\n".join(text) + "\nendmodule\n"


# Build the kit cells from their Liberty groups at TT.
# Clock gates are described by a state table: check that they are the usual latch-based kind and write that.
bodies = {}
for flavor in sorted({re.search(r"_ASAP7_75t_(L|R|SL)$", name)[1] for name in kit_cells}):
    vt = {"L": "LVT", "R": "RVT", "SL": "SLVT"}[flavor]
    for family in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ"):
        found = glob.glob(f"{platform}/lib/NLDM/asap7sc7p5t_{family}_{vt}_TT_nldm_*.lib*")
        if len(found) != 1:
            fail(f"no single {family} {vt} TT Liberty in {platform}/lib/NLDM")
        text = (gzip.open if found[0].endswith(".gz") else open)(found[0], "rt").read()
        for cell in kit_cells:
            at = text.find(f"cell ({cell})")
            if at >= 0:
                bodies[cell] = group_body(text, at)
empty = sorted(name for name in kit_cells if used[name] == {False})
missing = sorted(name for name in kit_cells if name not in bodies and name not in empty)
if missing:
    fail(f"no Liberty cell for {', '.join(missing)}")
with open(f"{work}/cells.v", "w") as models:
    models.write("// Kit cell models from the TT Liberty, written by scripts/scan_shift_sim.py\n")
    for cell in sorted(kit_cells):
        if cell in empty:
            models.write(f"module {cell}();\nendmodule\n")
        elif cell.startswith("ICG"):
            if attribute(bodies[cell], "clock_gating_integrated_cell") != "latch_posedge_precontrol":
                fail(f"{cell} is not a latch_posedge_precontrol clock gate")
            models.write(f"module {cell}(CLK, ENA, SE, GCLK);\n  input CLK, ENA, SE;\n  output GCLK;\n  reg enable;\n"
                         "  always @(CLK or ENA or SE) if (!CLK) enable = ENA | SE;\n  assign GCLK = CLK & enable;\nendmodule\n")
        else:
            models.write(model(cell, bodies[cell]))
log(f"{len(kit_cells)} kit cell models, {len(empty)} of them without pins")

# Macros from the bench's models. One that needs the bench's package (the PCS) becomes a stub with its outputs low:
# the PCS is held in reset in test mode, and both clock muxes select scan_clk.
sources = []
for name in sorted(set(used) - kit_cells):
    path = f"{repository}/tb/models/{name}.sv"
    if not os.path.exists(path):
        path = f"{repository}/tb/models/{name}_model.sv"
    if not os.path.exists(path):
        fail(f"no model for macro {name} in tb/models")
    text = open(path).read()
    if not re.search(r"^\s*import\s", text, re.M):
        sources.append(path)
        log(f"macro {name}: {os.path.relpath(path, repository)}")
        continue
    ports = re.findall(r"^\s*(input|output)\s+logic\s*(\[[^\]]*\])?\s*(\w+)", text, re.M)
    if not ports:
        fail(f"no ports found in {path}")
    with open(f"{work}/{name}_stub.v", "w") as stub:
        stub.write(f"// Stub of {name} from the ports of {os.path.relpath(path, repository)}, written by scripts/scan_shift_sim.py\n")
        stub.write(f"module {name}({', '.join(port for _, _, port in ports)});\n")
        for direction, width, port in ports:
            stub.write(f"  {direction} {width or ''} {port};\n")
        for direction, width, port in ports:
            if direction == "output":
                stub.write(f"  assign {port} = '0;\n")
        stub.write("endmodule\n")
    sources.append(f"{work}/{name}_stub.v")
    log(f"macro {name}: stub with outputs low, from the ports of {os.path.relpath(path, repository)}")

# Shift pattern and the chains' length and parity
generator = random.Random(arguments.seed)
with open(f"{work}/patterns.mem", "w") as patterns:
    for _ in range(cycles):
        patterns.write(f"{generator.getrandbits(16):04x}\n")
with open(f"{work}/chains.mem", "w") as words:
    for index in range(16):
        length, parity = chains[index]
        words.write(f"{(length << 1) | parity:04x}\n")

# Compile and run
run(["iverilog", "-g2012", "-o", f"{work}/scan_shift_sim.vvp", "-s", "scan_shift_sim"] + sources
    + [f"{work}/cells.v", netlist, f"{repository}/scripts/scan_shift_sim.sv"], "compile")
log(f"compiled in {time.time() - start:.0f} s")
shift = subprocess.Popen(["vvp", "-n", f"{work}/scan_shift_sim.vvp", f"+cycles={cycles}", f"+patterns={work}/patterns.mem",
                          f"+chains={work}/chains.mem"], stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, cwd=work)
verdicts = []
with open(f"{work}/shift.log", "w") as output:
    for line in shift.stdout:
        output.write(line)
        if line.startswith("scan_shift_sim: "):
            print(line, end="", flush=True)
            if "all 16 chains" in line or "wrong bits" in line:
                verdicts.append(line)
status = shift.wait()
log(f"finished in {time.time() - start:.0f} s")
if status or len(verdicts) != 1 or "PASS" not in verdicts[0]:
    fail("the chains did not shift as the report predicts")
