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


def numbers(values):
    return ", ".join(f"{value:.5f}" for value in values)


# Table of one or two axes, one row for each point of index_1
def table(name, template, index_1, values, index_2=None):
    rows = [values] if index_2 is None else values
    return (f"        {name}({template}) {{\n"
            f"          index_1(\"{numbers(index_1)}\");\n"
            + (f"          index_2(\"{numbers(index_2)}\");\n" if index_2 is not None else "")
            + "          values(" + ", \\\n                 ".join(f'\"{numbers(row)}\"' for row in rows) + ");\n"
            f"        }}\n")


# Collect each port's figures, keyed by ring_clk transition (None against link_clk_out) and data transition or load
inputs = {}
outputs = {}
for fields in lines:
    if fields[0] == "input" and len(fields) == 10:
        entry = inputs.setdefault(fields[1], (fields[2], float(fields[3]), {}))
        related = None if fields[5] == "-" else float(fields[5])
        entry[2][(related, float(fields[4]))] = fields[6:10]
    elif fields[0] == "output" and len(fields) == 14:
        entry = outputs.setdefault(fields[1], (fields[2], float(fields[3]), {}))
        related = None if fields[4] == "-" else float(fields[4])
        entry[2][(related, float(fields[5]))] = fields[6:14]
    else:
        sys.exit(f"timing_model: unparsed line in {options.arcs}: {' '.join(fields)}")
if not inputs or not outputs:
    sys.exit(f"timing_model: no port figures in {options.arcs}")


# Find the grid of one port's figures and check that it is complete
def grid(port, figures):
    related = sorted({key[0] for key in figures}, key=lambda value: -1 if value is None else value)
    index = sorted({key[1] for key in figures})
    if len(figures) != len(related) * len(index) or (None in related and len(related) > 1):
        sys.exit(f"timing_model: {port} has an incomplete grid of {len(figures)} figures")
    return related, index


# Check the load index against the base model's template, and the grids against each other
template = re.search(r'lu_table_template\((\w+)\) \{\s*variable_1 : total_output_net_capacitance;\s*index_1\("([^"]+)"\)', text)
if not template:
    sys.exit(f"timing_model: no output load template in {options.base}")
loads = [float(value) for value in template[2].split(",")]
grids = {}
for ports, kind in ((inputs, "input"), (outputs, "output")):
    for port, (clock, period, figures) in ports.items():
        related, index = grid(port, figures)
        if kind == "output" and index != loads:
            sys.exit(f"timing_model: {port} has figures at loads {index}, the template {loads}")
        known = grids.setdefault((kind, related != [None]), (related, index))
        if known != (related, index):
            sys.exit(f"timing_model: {port} has the grid {related} by {index}, other {kind}s {known[0]} by {known[1]}")

# Templates of the new tables
# Constraints run over the data transition at the pin, and on ring ports also over the ring_clk transition. Output
# delays on ring ports run over the ring_clk transition and the load.
templates = {}
for (kind, clocked), (related, index) in grids.items():
    if kind == "input" and not clocked:
        templates[kind, clocked] = ("constraint_by_transition",
                                    f"    variable_1 : constrained_pin_transition;\n    index_1(\"{numbers(index)}\");\n")
    elif kind == "input":
        templates[kind, clocked] = ("constraint_by_transitions",
                                    f"    variable_1 : related_pin_transition;\n    variable_2 : constrained_pin_transition;\n"
                                    f"    index_1(\"{numbers(related)}\");\n    index_2(\"{numbers(index)}\");\n")
    elif clocked:
        templates[kind, clocked] = ("delay_by_transition_and_load",
                                    f"    variable_1 : input_net_transition;\n    variable_2 : total_output_net_capacitance;\n"
                                    f"    index_1(\"{numbers(related)}\");\n    index_2(\"{numbers(index)}\");\n")
template_text = "".join(f"  lu_table_template({name}) {{\n{body}  }}\n" for name, body in templates.values())


# Table of one column of a port's figures over its grid
def port_table(name, kind, figures, column, turn=lambda value: value):
    related, index = grid(None, figures)
    values = [[turn(float(figures[first, second][column])) for second in index] for first in related]
    if related == [None]:
        template_name = templates[kind, False][0] if kind == "input" else template[1]
        return table(name, template_name, index, values[0])
    return table(name, templates[kind, True][0], related, values, index)


# Timing groups of one port, late or early
def timing_groups(port, early):
    if port in inputs:
        clock, period, figures = inputs[port]
        if any("-" in values for values in figures.values()):
            return None
        return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : setup_rising;\n"
                + port_table("rise_constraint", "input", figures, 0, lambda slack: period - slack)
                + port_table("fall_constraint", "input", figures, 1, lambda slack: period - slack)
                + "      }\n"
                + f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : hold_rising;\n"
                + port_table("rise_constraint", "input", figures, 2, lambda slack: -slack)
                + port_table("fall_constraint", "input", figures, 3, lambda slack: -slack)
                + "      }\n")
    clock, period, figures = outputs[port]
    if any("-" in values for values in figures.values()):
        return None
    if early:
        rise, fall, rise_slew, fall_slew = (port_table(name, "output", figures, column) for name, column in
                                            (("cell_rise", 2), ("cell_fall", 3), ("rise_transition", 6), ("fall_transition", 7)))
    else:
        rise, fall = (port_table(name, "output", figures, column, lambda slack: period - slack)
                      for name, column in (("cell_rise", 0), ("cell_fall", 1)))
        rise_slew, fall_slew = (port_table(name, "output", figures, column)
                                for name, column in (("rise_transition", 4), ("fall_transition", 5)))
    return (f"      timing() {{\n        related_pin : \"{clock}\";\n        timing_type : rising_edge;\n"
            + rise + rise_slew + fall + fall_slew + "      }\n")


# Rewrite one model
def rewrite(early):
    body = text
    suffix = "_early" if early else ""
    body, count = re.subn(r"library \((\w+)\)", lambda match: f"library ({match[1]}{suffix})", body, count=1)
    if count != 1:
        sys.exit(f"timing_model: no library name in {options.base}")

    # Add the templates of the new tables after the load template
    span = group_span(body, f"lu_table_template({template[1]})")
    body = body[:span[1]] + "\n" + template_text.rstrip("\n") + body[span[1]:]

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
