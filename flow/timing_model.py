# Timing models of cxl_ll against its port clocks
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="model from write_timing_model")
parser.add_argument("arcs", help="port slacks written by flow/views.tcl")
parser.add_argument("late", help="late model to write")
parser.add_argument("early", help="early model to write")
options = parser.parse_args()

text = open(options.base).read()
lines = [line.split() for line in open(options.arcs) if line.strip() and not line.startswith("#")]


# Find a group by its opening text and return its span, braces counted
def group_span(body, opening, start=0):
    begin = body.find(opening, start)
    if begin < 0:
        return None
    depth = 0
    for index in range(body.index("{", begin), len(body)):
        if body[index] == "{":
            depth += 1
        elif body[index] == "}":
            depth -= 1
            if depth == 0:
                return begin, index + 1
    sys.exit(f"timing_model: unbalanced group {opening} in {options.base}")


def table(name, template, loads, values):
    return (f"        {name}({template}) {{\n"
            f"          index_1(\"{', '.join(f'{load:.5f}' for load in loads)}\");\n"
            f"          values(\"{','.join(f'{value:.5f}' for value in values)}\");\n"
            f"        }}\n")


def scalar(name, value):
    return f"        {name}(scalar) {{\n          values(\"{value:.5f}\");\n        }}\n"


# Collect each port's figures
inputs = {}
outputs = {}
for fields in lines:
    if fields[0] == "input" and len(fields) == 8:
        inputs[fields[1]] = (fields[2], float(fields[3]), fields[4:8])
    elif fields[0] == "output" and len(fields) == 13:
        entry = outputs.setdefault(fields[1], (fields[2], float(fields[3]), {}))
        entry[2][float(fields[4])] = fields[5:13]
    else:
        sys.exit(f"timing_model: unparsed line in {options.arcs}: {' '.join(fields)}")
if not inputs or not outputs:
    sys.exit(f"timing_model: no port figures in {options.arcs}")

# Check the load index against the base model's template
template = re.search(r'lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)', text)
if not template:
    sys.exit(f"timing_model: no output load template in {options.base}")
loads = [float(value) for value in template[2].split(",")]
for port, (clock, period, by_load) in outputs.items():
    if sorted(by_load) != loads:
        sys.exit(f"timing_model: {port} has figures at loads {sorted(by_load)}, the template {loads}")


# Timing groups of one port, late or early
def timing_groups(port, early):
    if port in inputs:
        clock, period, figures = inputs[port]
        if "-" in figures:
            return None
        setup_rise, setup_fall, hold_rise, hold_fall = (float(value) for value in figures)
        return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : setup_rising;\n"
                + scalar("rise_constraint", period - setup_rise) + scalar("fall_constraint", period - setup_fall)
                + "      }\n"
                + f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : hold_rising;\n"
                + scalar("rise_constraint", -hold_rise) + scalar("fall_constraint", -hold_fall)
                + "      }\n")
    clock, period, by_load = outputs[port]
    if any("-" in by_load[load] for load in loads):
        return None
    columns = [[float(value) for value in by_load[load]] for load in loads]
    if early:
        rise, fall = [column[2] for column in columns], [column[3] for column in columns]
        rise_slew, fall_slew = [column[6] for column in columns], [column[7] for column in columns]
    else:
        rise, fall = [period - column[0] for column in columns], [period - column[1] for column in columns]
        rise_slew, fall_slew = [column[4] for column in columns], [column[5] for column in columns]
    return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : rising_edge;\n"
            + table("cell_rise", template[1], loads, rise) + table("rise_transition", template[1], loads, rise_slew)
            + table("cell_fall", template[1], loads, fall) + table("fall_transition", template[1], loads, fall_slew)
            + "      }\n")


# Rewrite one model
def rewrite(early):
    body = text
    suffix = "_early" if early else ""
    body, count = re.subn(r"library \((\w+)\)", lambda match: f"library ({match[1]}{suffix})", body, count=1)
    if count != 1:
        sys.exit(f"timing_model: no library name in {options.base}")

    # Drop every arc of the base model
    # Its clock tree path on ring_clk would move the new arcs, which count from the pin, by the ring tree's insertion delay.
    # ring_rst_n loses its setup arc with it: the reset asserts asynchronously, and the block times its release.
    position = 0
    while (timing := group_span(body, "timing() {", position)):
        start = body.rfind("\n", 0, timing[0]) + 1
        body = body[:start] + body[timing[1] + 1:]
        position = start

    # Declare link_clk_out inout, since OpenSTA drops every timing group whose related pin is an output
    span = group_span(body, 'pin("link_clk_out") {')
    if not span:
        sys.exit(f"timing_model: no pin link_clk_out in {options.base}")
    capacitance = re.search(r"capacitance : ([\d.]+);", body[span[0]:span[1]])
    body = (body[:span[0]] + 'pin("link_clk_out") {\n      direction : inout;\n      clock : true;\n'
            + f"      capacitance : {capacitance[1] if capacitance else '0.0000'};\n    }}" + body[span[1]:])

    # Replace the timing groups of every data port
    missing = []
    for port in list(inputs) + list(outputs):
        span = group_span(body, f'pin("{port}") {{')
        if not span:
            sys.exit(f"timing_model: no pin {port} in {options.base}")
        pin = body[span[0]:span[1]]
        groups = timing_groups(port, early)
        if groups is None:
            missing.append(port)
        else:
            pin = pin[:pin.rfind("}")].rstrip(" ") + groups + "    }"
            # Take the internal wire off an output's pin capacitance, since the tables count only the outside load
            if port in outputs:
                pin = re.sub(r"capacitance : [\d.]+;", "capacitance : 0.0000;", pin, count=1)
        body = body[:span[0]] + pin + body[span[1]:]
    return body, missing


for path, early in ((options.late, False), (options.early, True)):
    body, missing = rewrite(early)
    with open(path, "w") as out:
        out.write(body)
    print(f"timing_model: wrote {path} with arcs on {len(inputs) + len(outputs) - len(missing)} ports"
          + (f", none on {len(missing)} without a timed path: {' '.join(missing[:8])}" if missing else ""))
