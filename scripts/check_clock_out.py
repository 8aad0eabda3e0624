# Lead of link_clk_out over the link clock registers
import argparse
import os
import re
import subprocess
import sys

from spec_tables import stated_figures

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, help="final netlist")
parser.add_argument("--signoff", required=True, help="out folder of a whole sign-off run, for its Liberty lists and SPEF")
parser.add_argument("--spec", default="doc/interface.rst", help="interface specification with the insertion delay table")
parser.add_argument("--work", required=True, help="folder for the sta scripts and logs")
parser.add_argument("--sdc", default="constraints/cxl_ll_func.sdc")
parser.add_argument("--timeout", type=int, default=1800, help="seconds for each sta session")
options = parser.parse_args()

CORNERS = ("SS", "FF")
failures = 0


def report(passed, item, detail):
    global failures
    failures += not passed
    print(f"check_clock_out: {'PASS' if passed else 'FAIL'} {item}: {detail}", flush=True)


# Take the Liberty list of a corner from the command's own timing script
# Files under the run's project root are taken from this checkout instead, so that the run's checkout is not needed.
def corner_libraries(corner):
    script = os.path.join(options.signoff, "timing", "func", corner, "sta.tcl")
    if not os.path.isfile(script):
        return None, f"{script} does not exist"
    text = open(script).read()
    listed = re.search(r"^set ::so::libs \[list (.*)\]$", text, re.M)
    if not listed:
        return None, f"{script}: no Liberty list (set ::so::libs)"
    libraries = re.findall(r'"([^"]+)"', listed[1])
    if not libraries:
        return None, f"{script}: unparsed Liberty list"
    root = re.search(r'^set ::so::root "([^"]+)"$', text, re.M)
    if root:
        libraries = [os.path.join(os.getcwd(), os.path.relpath(path, root[1])) if path.startswith(root[1] + "/") else path
                     for path in libraries]
    absent = [path for path in libraries if not os.path.isfile(path)]
    if absent:
        return None, f"{len(absent)} Liberty files missing, first {absent[0]}"
    return libraries, ""


timing_script = r"""
foreach library $::env(CLOCK_OUT_LIBS) {
  read_liberty $library
}
read_verilog $::env(CLOCK_OUT_NETLIST)
link_design cxl_ll
read_spef $::env(CLOCK_OUT_SPEF)

# Count the unannotated drivers that have loads
# Tie cells, dummy clock loads and a leaf buffer of the tree drive no load and carry no parasitics.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} continue
  incr unannotated
  set driver [expr {[string first / $name] < 0 ? [get_ports -quiet $name] : [get_pins -quiet $name]}]
  set net [expr {[llength $driver] ? [get_nets -quiet -of_objects $driver] : ""}]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
    incr loaded
  }
}
puts "clock_out annotation $unannotated $loaded"

set clock_tree_built 1
read_sdc $::env(CLOCK_OUT_SDC)
set_propagated_clock [all_clocks]

# Latency of a clock edge at a pin in ps, midway between early and late
proc latency {pin edge clock} {
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set offset [[sta::find_clock $clock] time $edge]
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator $edge $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop\)} [$path tag] -> name found] && $name eq $clock && $found eq $mark} {
        lappend times [expr {([$path arrival] - $offset) * 1e12}]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    return ""
  }
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
sta::worst_slack_cmd max

# Mean latency of the flip-flops at their active edges, SRAMs left out
set latencies {}
set counts {rise 0 fall 0}
set left_out 0
set unclocked 0
foreach edge {rise fall} {
  foreach pin [all_registers -${edge}_clock link_clk -clock_pins -edge_triggered] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [get_property [get_cells -of_objects $pin] ref_name]]} {
      incr left_out
      continue
    }
    set time [latency $pin $edge link_clk]
    if {$time eq ""} {
      incr unclocked
      continue
    }
    lappend latencies $time
    dict incr counts $edge
  }
}
puts "clock_out flip_flops [dict get $counts rise] [dict get $counts fall] $left_out $unclocked"
if {[llength $latencies]} {
  puts "clock_out mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]"
  puts "clock_out spread [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]"
}

# Latency at the port
# The port is the source of the generated clock link_clk_out, whose arrival there is the link clock's latency to the port.
set port [sta::get_port_pin [get_ports link_clk_out]]
set time [latency $port rise link_clk_out]
if {$time ne ""} {
  puts "clock_out port $time"
}
puts "clock_out done"
"""

print(f"check_clock_out: {options.netlist}, sign-off out folder {options.signoff}, figures from {options.spec}", flush=True)
figures, problem = stated_figures(options.spec, CORNERS)
if figures is None:
    report(False, "stated insertion delay", problem)
else:
    print("check_clock_out: stated insertion delay "
          + ", ".join(f"{delay:g} +/- {tolerance:g} ps at {corner}" for corner, (delay, tolerance) in figures.items()), flush=True)
os.makedirs(options.work, exist_ok=True)
script_path = os.path.join(options.work, "clock_out.tcl")
with open(script_path, "w") as out:
    out.write("# Generated by scripts/check_clock_out.py\n" + timing_script)

# Time each corner in an sta session of its own
for corner in CORNERS:
    spef = os.path.join(options.signoff, "parasitics", f"{corner}.spef")
    libraries, problem = corner_libraries(corner)
    absent = [path for path in (options.netlist, spef, options.sdc) if not os.path.isfile(path)]
    if libraries is None or absent:
        report(False, f"lead at {corner}", problem or f"{' and '.join(absent)} missing")
        continue
    log_path = os.path.join(options.work, f"clock_out_{corner}.log")
    print(f"check_clock_out: timing {corner} in sta, {len(libraries)} Liberty files, log {log_path}", flush=True)
    environment = dict(os.environ, CLOCK_OUT_LIBS=" ".join(libraries), CLOCK_OUT_NETLIST=options.netlist,
                       CLOCK_OUT_SPEF=spef, CLOCK_OUT_SDC=options.sdc)
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", os.environ.get("FLOW_THREADS", "2"),
                                     script_path], stdout=log, stderr=subprocess.STDOUT, env=environment,
                                    timeout=options.timeout).returncode
        except FileNotFoundError:
            status = "no sta"
        except subprocess.TimeoutExpired:
            status = "a time-out"

    # Read the session's figures
    values = {}
    unparsed = []
    for line in open(log_path):
        words = line.split()
        if words[:1] != ["clock_out"]:
            continue
        try:
            values[words[1]] = [float(word) for word in words[2:]]
        except (IndexError, ValueError):
            unparsed.append(line.strip())
    shapes = {"annotation": 2, "flip_flops": 4, "mean": 1, "spread": 2, "port": 1, "done": 0}
    wrong = [name for name, size in shapes.items() if len(values.get(name, [None] * (size + 1))) != size]
    if status != 0 or unparsed or wrong:
        report(False, f"lead at {corner}", f"sta gave {status}, {len(unparsed)} unparsed lines"
               + (f", no or malformed {', '.join(wrong)}" if wrong else "") + f"; see {log_path}")
        continue
    unannotated, loaded = (int(value) for value in values["annotation"])
    rising, falling, left_out, unclocked = (int(value) for value in values["flip_flops"])
    report(loaded == 0 and unclocked == 0 and rising + falling > 0, f"inputs at {corner}",
           f"{rising + falling} flip-flops ({falling} on the falling edge), {left_out} SRAM clock pins left out, "
           f"{unclocked} without a link_clk arrival; {unannotated} unannotated drivers, {loaded} of them with loads")
    mean, (earliest, latest), port = values["mean"][0], values["spread"], values["port"][0]
    lead = mean - port
    print(f"check_clock_out: {corner}: mean register arrival {mean:.1f} ps ({earliest:.1f} to {latest:.1f}), "
          f"link_clk_out at {port:.1f} ps", flush=True)
    if figures is not None:
        delay, tolerance = figures[corner]
        report(abs(lead - delay) <= tolerance, f"lead at {corner}",
               f"{lead:.1f} ps, {lead - delay:+.1f} ps from the stated {delay:g} +/- {tolerance:g} ps")

print(f"check_clock_out: {'FAIL' if failures else 'PASS'} ({failures} misses)")
sys.exit(1 if failures else 0)
