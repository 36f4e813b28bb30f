#!/usr/bin/env python3
"""Clock-tree arcs of the Liberty models against sign-off's own clock arrival, less the port driver.

DMM_REPORT (sign-off's report.json), DMM_VIEWS, DMM_DATABASE and DMM_SPEF name the inputs.
"""
import json
import os
import re
import subprocess
import sys
import tomllib

CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
CLOCKS = ("clk", "axi_clk")
MODE = "func"

# The port arcs of the models agree with sign-off's timing within 2.7 ps (runs 018 and 019), and the
# parent times those arcs from the clock pin, so a clock-tree arc is held to the same error. Until
# release 1.2's second record run the arcs took the wire from the pin to its first load out with the
# driver, and read that wire's delay early here (3.3 to 3.5 ps on clk in run 023); they now take out
# the driver's own delay alone, as measured here.
LIMIT_PS = 2.7

sys.stdout.reconfigure(line_buffering=True)
root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
inputs = {name: os.environ.get(f"DMM_{name.upper()}", "") for name in ("report", "views", "database", "spef")}
report_path, views, database, spef = (os.path.abspath(path) if path else "" for path in inputs.values())
threads = os.environ.get("DMM_THREADS", "2")
fault = os.environ.get("DMM_FAULT", "")
work = os.path.join(root, "build", "own", "clock_arcs", "bad" if fault else "")
os.makedirs(work, exist_ok=True)
failures = 0


def verdict(item, ok, text):
    global failures
    print(f"{'PASS' if ok else 'FAIL'} {item} {text}")
    if not ok:
        failures += 1


def finish():
    if failures:
        print(f"clock_arcs: {failures} failed")
        sys.exit(1)
    print("clock_arcs: all passed")
    sys.exit(0)


# One corner per session. The clock arrival at every register and at the clock port's loads is read
# once with the constraints less set_driving_cell, then again with sign-off's driver on the clock
# ports. The driver's own delay is the shift at the port's nearest load.
MEASURE = r"""
set corner $::env(DMM_CORNER)
set ::corners [list $::env(DMM_CORNER_NAME) $corner]
source $::env(DMM_ROOT)/flow/backend_setup.tcl
load_stage $::env(DMM_DATABASE)
read_spef -corner $::env(DMM_CORNER_NAME) $::env(DMM_SPEF)
set ::clock_tree_built 1

# constraints without the port drivers
set work $::env(DMM_WORK)/sdc_$corner
file mkdir $work
foreach file [glob $::env(DMM_ROOT)/constraints/*.sdc] {
    set source [open $file]
    set text [read $source]
    close $source
    set copy [open $work/[file tail $file] w]
    foreach line [split $text \n] {
        if {![string match set_driving_cell* [string trim $line]]} { puts $copy $line }
    }
    close $copy
}
read_sdc $work/dmm_func.sdc
set_propagated_clock [all_clocks]

proc midpoint {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} { return "" }
    return [expr {($early + $late) / 2.0}]
}

proc measure {clock} {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} continue
        set arrival [midpoint $pin]
        if {$arrival ne ""} { lappend arrivals [get_full_name $pin] $arrival }
    }
    set loads {}
    foreach term [[[[ord::get_db_block] findBTerm $clock] getNet] getITerms] {
        if {![$term isInputSignal]} continue
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set arrival [midpoint $pin]
        if {$arrival ne ""} { lappend loads [get_full_name $pin] $arrival }
    }
    return [list $arrivals $loads]
}

set output [open $::env(DMM_OUTPUT) w]
foreach side {without with} {
    if {$side eq "with"} {
        set_driving_cell -lib_cell $::env(DMM_DRIVER) -pin Y [get_ports [list {*}$::env(DMM_CLOCKS)]]
    }
    foreach clock $::env(DMM_CLOCKS) {
        lassign [measure $clock] arrivals loads
        foreach {pin arrival} $arrivals { puts $output [list register $side $clock $pin $arrival] }
        foreach {pin arrival} $loads { puts $output [list load $side $clock $pin $arrival] }
    }
}
close $output
"""


def driver_cell():
    """The driver that the locked limits give the functional ports."""
    path = os.path.join(root, "signoff", "dmm.limits.toml")
    with open(path, "rb") as source:
        limits = tomllib.load(source)
    for entry in limits.get("timing", {}).get("port", []):
        if entry.get("name") == "*" and MODE in entry.get("modes", [MODE]) and "driver" in entry:
            return entry["driver"]
    sys.exit(f"{path}: no driver for the ports in {MODE}")


def measure(corner, driver):
    """Register and port-load arrivals in ps, without and with the driver, from one session."""
    script = os.path.join(work, "measure.tcl")
    with open(script, "w") as target:
        target.write("# written by scripts/clock_arcs.py\n" + MEASURE)
    output = os.path.join(work, f"arrivals_{corner}.txt")
    log = os.path.join(work, f"arrivals_{corner}.log")
    if os.path.exists(output):
        os.remove(output)
    environment = dict(os.environ, DMM_ROOT=root, DMM_CORNER=corner, DMM_CORNER_NAME=CORNERS[corner],
                       DMM_DATABASE=database, DMM_SPEF=spef, DMM_WORK=work, DMM_OUTPUT=output,
                       DMM_DRIVER=driver, DMM_CLOCKS=" ".join(CLOCKS), DMM_THREADS=threads)
    with open(log, "w") as target:
        status = subprocess.run(["openroad", "-no_init", "-exit", "-threads", threads, script],
                                cwd=root, env=environment, stdout=target, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(output):
        return None, f"the session stopped, see {log}"
    arrivals = {}
    with open(output) as lines:
        for line in lines:
            kind, side, clock, pin, value = line.split()
            arrivals.setdefault((kind, side, clock), {})[pin] = float(value)
    return arrivals, log


def model_arcs(path):
    """Rising clock-tree arcs by clock pin and type, in ps."""
    with open(path) as source:
        text = source.read()
    arcs = {}
    for pin, body in re.findall(r'pin\("([^"]+)"\) \{(.*?)\n    \}', text, re.S):
        for timing in re.findall(r"timing\(\) \{(.*?)\n      \}", body, re.S):
            kind = re.search(r"timing_type : (\w+);", timing)
            if not kind or not kind.group(1).endswith("_clock_tree_path"):
                continue
            value = re.search(r'cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\);', timing)
            if not value:
                sys.exit(f"{path}: {pin} {kind.group(1)} has no scalar cell_rise")
            arcs[(pin, kind.group(1))] = float(value.group(1))
    return arcs


def later_copy(path, pin, kind, shift):
    """A copy of a model in which one rising clock-tree arc comes later by shift ps."""
    with open(path) as source:
        text = source.read()
    pattern = (rf'(pin\("{re.escape(pin)}"\) \{{.*?timing_type : {kind};\s*cell_rise\(scalar\) \{{\s*values\(")'
               r'([-0-9.]+)')
    text, count = re.subn(pattern, lambda match: f"{match.group(1)}{float(match.group(2)) + shift:.5f}", text,
                          count=1, flags=re.S)
    if count != 1:
        sys.exit(f"{path}: no {kind} arc on {pin} to move")
    copy = os.path.join(work, os.path.basename(path))
    with open(copy, "w") as target:
        target.write(text)
    return copy


def signoff_sinks(corner):
    """Sign-off's rising clock arrival at each register of the mode and corner, in ps."""
    path = os.path.join(os.path.dirname(report_path), "timing", MODE, corner, "sta.tsv")
    sinks = {}
    if not os.path.exists(path):
        return sinks, path
    with open(path) as lines:
        for line in lines:
            if line.startswith("sink\t"):
                kind, clock, pin, value = line.rstrip("\n").split("\t")
                sinks.setdefault(clock, []).append(float(value) * 1e3)
    return sinks, path


missing = [f"DMM_{name.upper()} {path or 'not set'}" for name, path in inputs.items() if not path or not os.path.exists(path)]
if missing:
    verdict("inputs", False, ", ".join(missing) + " not found")
    finish()
with open(report_path) as source:
    figures = json.load(source)["figures"]
driver = driver_cell()
print(f"INFO driver {driver} on {', '.join(CLOCKS)}, from the locked limits")
print("INFO sign-off records rising arrivals alone, so the falling clock-tree arcs are not compared")

for corner in CORNERS:
    item = f"arcs_{corner.lower()}"
    problems = []
    rows = []
    model = os.path.join(views, f"dmm_top_{corner.lower()}.lib")
    libraries = [path for path in (model, os.path.join(views, f"dmm_top_{corner.lower()}_min.lib")) if os.path.exists(path)]
    if model not in libraries:
        verdict(item, False, f"no model {model}")
        continue

    # For the bad-input run, the latest clk register in copies of the TT models comes 10 ps later.
    if fault == "late_tree" and corner == "TT":
        libraries = [later_copy(path, "clk", "max_clock_tree_path", 10.0) for path in libraries]
    arcs = {os.path.basename(path): model_arcs(path) for path in libraries}

    sinks, sinks_path = signoff_sinks(corner)
    arrivals, log = measure(corner, driver)
    if arrivals is None:
        verdict(item, False, log)
        continue

    worst = None
    for clock in CLOCKS:
        key = f"clock_arrival_{clock}_{MODE}_{corner}_ns"
        if key not in figures:
            problems.append(f"no {key} in report.json")
            continue
        if not sinks.get(clock):
            problems.append(f"no {clock} registers in {sinks_path}")
            continue
        arrival = figures[key] * 1e3
        registers = sinks[clock]
        mean = sum(registers) / len(registers)

        # The rows are the registers that the figure averages, or they are the wrong rows.
        if abs(mean - arrival) > 0.01:
            problems.append(f"{clock} rows of {sinks_path} average {mean:.3f} ps against {arrival:.3f} ps")
            continue

        loads_with = arrivals.get(("load", "with", clock), {})
        loads_without = arrivals.get(("load", "without", clock), {})
        common = [pin for pin in loads_with if pin in loads_without]
        if not common:
            problems.append(f"no load of {clock} with an arrival, see {log}")
            continue
        nearest = min(common, key=lambda pin: loads_with[pin])
        delay = loads_with[nearest] - loads_without[nearest]

        # The driver is measured right only where this session, with the driver in, times the
        # registers as sign-off did.
        with_driver = arrivals.get(("register", "with", clock), {})
        without_driver = arrivals.get(("register", "without", clock), {})
        if len(with_driver) != len(registers) or len(without_driver) != len(registers):
            problems.append(f"{clock}: {len(with_driver)} registers timed here, {len(registers)} by sign-off")
            continue
        session_mean = sum(with_driver.values()) / len(with_driver)
        if abs(session_mean - arrival) > 0.01:
            problems.append(f"{clock}: the registers' mean with the driver is {session_mean:.3f} ps here, {arrival:.3f} ps in report.json")
            continue
        tree_shift = session_mean - sum(without_driver.values()) / len(without_driver)

        earliest = min(registers) - delay
        latest = max(registers) - delay
        print(f"INFO {item} {clock}: sign-off {arrival:.3f} ps mean of {len(registers)} registers, {min(registers):.3f} to "
              f"{max(registers):.3f}; driver {delay:.3f} ps at {nearest} (wire from the pin {loads_without[nearest]:.3f}, "
              f"whole tree {tree_shift:.3f}); "
              f"less the driver {arrival - delay:.3f} mean, {earliest:.3f} to {latest:.3f}")
        for library, figures_of in arcs.items():
            low = figures_of.get((clock, "min_clock_tree_path"))
            high = figures_of.get((clock, "max_clock_tree_path"))
            if low is None or high is None:
                problems.append(f"{library} has no rising clock-tree arcs on {clock}")
                continue
            for kind, model_value, signoff_value in (("min", low, earliest), ("max", high, latest)):
                difference = model_value - signoff_value
                rows.append((clock, kind, library, model_value, signoff_value, difference))
                if worst is None or abs(difference) > abs(worst[0]):
                    worst = (difference, f"{clock} {kind}_clock_tree_path in {library}")
            print(f"INFO {item} {clock}: {library} arcs {low:.3f} to {high:.3f} ps, differences "
                  f"{low - earliest:+.3f} / {high - latest:+.3f} ps, sign-off's mean {arrival - delay - low:.1f} ps "
                  f"above the min arc")
            if not low <= arrival - delay <= high:
                problems.append(f"{library}: {clock} mean {arrival - delay:.3f} ps outside the arcs")

    for problem in problems:
        print(f"INFO {item} {problem}")
    if worst is None:
        verdict(item, False, "; ".join(problems) or "nothing compared")
        continue
    text = f"{len(rows)} rising clock-tree arcs, largest difference {worst[0]:+.3f} ps at {worst[1]} (limit {LIMIT_PS:.1f} ps)"
    if problems:
        text = f"{len(problems)} problems; {text}"
    verdict(item, not problems and abs(worst[0]) <= LIMIT_PS, text)

finish()
