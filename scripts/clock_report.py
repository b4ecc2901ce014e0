#!/usr/bin/env python3
# Clock tree and threshold mix

import argparse
import collections
import os
import re
import statistics
import sys
import time

try:
    import openroad
except ImportError:
    # Run again in OpenROAD, which brings the database and timing modules.
    script = os.path.abspath(__file__)
    os.execvp("openroad", ["openroad", "-python", "-exit", "-no_splash", "-threads", "2", script] + sys.argv[1:])

import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
LANE_VIEWS = os.path.join(ROOT, "build", "flow", "dcc_lane", "results", "asap7", "dcc_lane", "base")
MEMORIES = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")

# Limits
# slvt_percent: leakage, so SLVT on at most 28% of the standard cells of each level.
# tree_buffers: a clock with fewer buffers and inverters than this has no tree.
# The port registers' spread around their mean is printed as a figure only,
# since sign-off holds it to its window.
LIMITS = {
    "slvt_percent": 28.0,
    "tree_buffers": 1,
}

LEVELS = {
    "dcc_lane": {"clocks": ("core_clk",), "views": False},
    "dcc_top": {"clocks": ("core_clk", "ctl_clk"), "views": True},
}

# Ports whose registers are no port registers
UNBUDGETED = r"^(core_clk|ctl_clk|core_rst_n|ctl_rst_n|scan_in|scan_out|scan_en|test_mode)$"

# Cells counted in no threshold class
PHYSICAL_TYPES = ("CORE_WELLTAP", "CORE_SPACER", "CORE_TIEHIGH", "CORE_TIELOW", "ENDCAP")
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
THRESHOLDS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}

CLOCK_GATE = re.compile(r"^ICG")

# One line per clock, per register clock pin and per macro clock pin, with the
# arrivals at min and max of a rise and a fall at the pin, then the cells that
# start or end port paths.
SESSION = r"""
if {[catch {
  set ::clock_tree_built 1
  read_sdc $constraints
  source $kit/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement

  proc arrivals {pin} {
    set times {}
    foreach name {arrival_min_rise arrival_max_rise arrival_min_fall arrival_max_fall} {
      lappend times [get_property $pin $name]
    }
    set clocks {}
    foreach clock [get_property $pin clocks] { lappend clocks [get_name $clock] }
    return [join [concat $times [list [join $clocks ,]]]]
  }

  set lines {}
  foreach clock [all_clocks] {
    set edges {}
    foreach edge [sta::Clock_waveform $clock] { lappend edges [sta::time_sta_ui $edge] }
    lappend lines "CLOCK [get_name $clock] [sta::time_sta_ui [sta::Clock_period $clock]] [join $edges]"
    foreach edge {rise fall} {
      foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
        lappend lines "REGISTER [get_name $clock] $edge [get_full_name $pin] [arrivals $pin]"
      }
    }
  }
  foreach pin [all_registers -clock_pins] {
    lappend lines "CLOCK_PIN [get_full_name $pin]"
  }
  foreach name $macro_pins {
    lappend lines "MACRO $name [arrivals [get_pins $name]]"
  }

  set inputs {}
  foreach port [all_inputs] {
    if {![regexp $unbudgeted [regsub {\[\d+\]$} [get_name $port] {}]]} { lappend inputs $port }
  }
  set outputs {}
  foreach port [all_outputs] {
    if {![regexp $unbudgeted [regsub {\[\d+\]$} [get_name $port] {}]]} { lappend outputs $port }
  }
  lappend lines "PORTS [llength $inputs] [llength $outputs]"
  set cells [concat [get_fanout -from $inputs -endpoints_only -only_cells -flat] \
                    [get_fanin -to $outputs -startpoints_only -only_cells -flat]]
  foreach cell $cells {
    # Skip the top instance, which stands for the ports of feedthrough paths.
    if {[get_full_name $cell] ne ""} { lappend lines "PORT [get_full_name $cell]" }
  }
} message]} {
  return "ERROR $message"
}
return [join $lines "\n"]
"""

failures = []
started = time.time()


def report(name, ok, message):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {message}", flush=True)
    if not ok:
        failures.append(name)


def progress(message):
    print(f"[{time.time() - started:4.0f} s] {message}", flush=True)


def finish():
    print("FAIL" if failures else "PASS", flush=True)
    return 1 if failures else 0


def plain(name):
    return name.replace("\\", "")


def tcl_pattern(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def read_limits(path):
    limits = dict(LIMITS)
    if path is None:
        return limits
    with open(path, "rb") as handle:
        given = tomllib.load(handle)
    for key, value in given.items():
        if key not in LIMITS:
            raise ValueError(f"{path}: unknown limit {key}")
        if not isinstance(value, (int, float)) or isinstance(value, bool):
            raise ValueError(f"{path}: {key} is not a number")
        limits[key] = value
    return limits


def kit_libraries(corner):
    """The corner's RVT, LVT and SLVT Liberty files, as the platform lists them."""
    variable = "WC_NLDM_LIB_FILES_T" if corner == "slow" else "BC_NLDM_LIB_FILES_T"
    with open(os.path.join(KIT, "config.mk")) as handle:
        text = handle.read()
    match = re.search(rf"^export\s+{variable}\s*=\s*((?:[^\n]*\\\n)*[^\n]*)", text, re.M)
    names = re.findall(r"\$\(LIB_DIR\)/(\S+)", match[1]) if match else []
    if not names:
        raise ValueError(f"no files in {variable} of {KIT}/config.mk")
    return [os.path.join(KIT, "lib", "NLDM", name.replace("PLACEHOLDER", tag))
            for tag in THRESHOLDS for name in names]


def read_lef_macro(path, name):
    size, pins, inside = None, set(), False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:2] == ["MACRO", name]:
                inside = True
            elif inside and words[:2] == ["END", name]:
                break
            elif inside and words[:1] == ["SIZE"]:
                size = (float(words[1]), float(words[3]))
            elif inside and words[:1] == ["PIN"]:
                pins.add(words[1])
    return size, pins


def threshold_mix(block):
    counts, unknown = collections.Counter(), collections.Counter()
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isFiller() or master.getType() in PHYSICAL_TYPES:
            continue
        if PHYSICAL_NAMES.match(master.getName()):
            continue
        tag = master.getName().rsplit("_", 1)[-1]
        if tag in THRESHOLDS:
            counts[THRESHOLDS[tag]] += 1
        else:
            unknown[master.getName()] += 1
    return counts, unknown


def clock_network(design, block, port):
    """Buffers and inverters below a clock port, and how many of them each register clock pin sits behind."""
    bterm = block.findBTerm(port)
    if bterm is None or bterm.getNet() is None:
        return None
    buffers, gates, sinks, macro_pins = 0, 0, {}, []
    seen = set()
    waiting = [(bterm.getNet(), 0)]
    while waiting:
        net, depth = waiting.pop()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            master = inst.getMaster()
            name = plain(f"{inst.getName()}/{iterm.getMTerm().getName()}")
            if master.isBlock():
                macro_pins.append(name)
                continue
            if design.isSequential(master) and not CLOCK_GATE.match(master.getName()):
                sinks[name] = depth
                continue
            step = 0
            if design.isBuffer(master) or design.isInverter(master):
                buffers += 1
                step = 1
            elif CLOCK_GATE.match(master.getName()):
                gates += 1
            for output in inst.getITerms():
                if output.isOutputSignal() and output.getNet() is not None:
                    waiting.append((output.getNet(), depth + step))
    return {"buffers": buffers, "gates": gates, "sinks": sinks, "macro_pins": sorted(macro_pins)}


def run_session(design, constraints, macro_pins):
    design.evalTclString(f"set constraints {{{constraints}}}; set kit {{{KIT}}}; set unbudgeted {{{UNBUDGETED}}}")
    design.evalTclString(f"set macro_pins {{{' '.join(tcl_pattern(name) for name in macro_pins)}}}")
    return design.evalTclString(SESSION)


def parse_session(text):
    result = {"periods": {}, "waveforms": {}, "registers": {}, "clock_pins": set(), "macros": {},
              "ports": set(), "port_count": None}
    for line in text.splitlines():
        words = line.split()
        kind = words[0] if words else ""
        if kind == "CLOCK" and len(words) == 5:
            result["periods"][words[1]] = float(words[2])
            result["waveforms"][words[1]] = (float(words[3]), float(words[4]))
        elif kind == "REGISTER" and len(words) in (8, 9):
            clocks = words[8].split(",") if len(words) == 9 else []
            result["registers"].setdefault(plain(words[3]), []).append((words[1], words[2], words[4:8], clocks))
        elif kind == "CLOCK_PIN" and len(words) == 2:
            result["clock_pins"].add(plain(words[1]))
        elif kind == "MACRO" and len(words) in (6, 7):
            clocks = words[6].split(",") if len(words) == 7 else []
            result["macros"][plain(words[1])] = (words[2:6], clocks)
        elif kind == "PORTS" and len(words) == 3:
            result["port_count"] = (int(words[1]), int(words[2]))
        elif kind == "PORT" and len(words) == 2:
            result["ports"].add(plain(words[1]))
        else:
            raise ValueError(f"unexpected line from the timing session: {line[:120]}")
    if not result["waveforms"] or result["port_count"] is None:
        raise ValueError("the timing session returned no clocks or no ports")
    return result


def number(text):
    try:
        value = float(text)
    except ValueError:
        return None
    return value if abs(value) < 1e20 else None


def latency(times, edge, waveform):
    """Insertion delay of the source edge that triggers the pin, midway between early and late."""
    values = [number(text) for text in times]
    if None in values:
        return None
    rise = (values[0] + values[1]) / 2
    fall = (values[2] + values[3]) / 2
    # Tell the source edge by the earlier of the two transitions at the pin,
    # which also covers inverting trees. This holds because the rise and fall
    # insertion delays differ by far less than the time between the edges.
    if edge == "rise":
        return min(rise, fall) - waveform[0]
    return max(rise, fall) - waveform[1]


def summarize(clock, session, network):
    waveform = session["waveforms"].get(clock)
    if waveform is None or network is None:
        return None
    registers, port_registers = {}, {}
    for pin, entries in session["registers"].items():
        if pin in network["macro_pins"] or len(entries) > 1:
            continue
        name, edge, times, clocks = entries[0]
        value = latency(times, edge, waveform) if name == clock and clocks == [clock] else None
        if value is None:
            continue
        registers[pin] = value
        if pin.rsplit("/", 1)[0] in session["ports"]:
            port_registers[pin] = value
    if not registers:
        print(f"{clock}: no register with an arrival", flush=True)
        return {"registers": {}, "ports": {}}

    # Every register
    values = sorted(registers.values())
    median = statistics.median(values)
    mean = statistics.fmean(values)
    print(f"{clock} period {session['periods'][clock]:g} ps, {len(values)} registers, insertion min {values[0]:.1f} "
          f"median {median:.1f} max {values[-1]:.1f} ps, skew {values[-1] - values[0]:.1f} ps", flush=True)

    # Port registers
    if port_registers:
        port_values = sorted(port_registers.values())
        port_mean = statistics.fmean(port_values)
        farthest = max(port_registers, key=lambda pin: abs(port_registers[pin] - port_mean))
        print(f"{clock} {len(port_values)} port registers, insertion {port_values[0]:.1f} to {port_values[-1]:.1f} ps, "
              f"skew {port_values[-1] - port_values[0]:.1f} ps, mean {port_mean:.1f} ps ({port_mean - mean:+.1f} from "
              f"all registers), farthest {port_registers[farthest] - port_mean:+.1f} ps at {farthest}", flush=True)

    # Macro clock pins
    macros = {}
    for pin in network["macro_pins"]:
        times, clocks = session["macros"].get(pin, (None, []))
        macros[pin] = latency(times, "rise", waveform) if times and clocks == [clock] else None
    reached = sorted(value for value in macros.values() if value is not None)
    if reached:
        print(f"{clock} {len(reached)} macro clock pins, {reached[0]:.1f} to {reached[-1]:.1f} ps, "
              f"{reached[0] - median:+.1f} to {reached[-1] - median:+.1f} ps from the register median", flush=True)
    for pin, value in macros.items():
        shown = f"{value:.1f} ps ({value - median:+.1f})" if value is not None else "no arrival"
        print(f"  {pin} {shown}", flush=True)
    return {"registers": registers, "ports": port_registers}


def check_views(database, views):
    path = os.path.join(views, "dcc_lane.lef")
    master = None
    for library in database.getLibs():
        master = master or library.findMaster("dcc_lane")
    size, pins = read_lef_macro(path, "dcc_lane")
    if master is None or size is None:
        report("views", False, "no dcc_lane in the database" if master is None else f"no dcc_lane macro in {path}")
        return
    scale = database.getTech().getDbUnitsPerMicron()
    stored = (master.getWidth() / scale, master.getHeight() / scale)
    stored_pins = {mterm.getName() for mterm in master.getMTerms()}
    different = []
    if any(abs(given - held) > 0.001 for given, held in zip(size, stored)):
        different.append(f"size {size[0]:g} x {size[1]:g} um in the LEF, {stored[0]:g} x {stored[1]:g} um in the database")
    if pins != stored_pins:
        different.append(f"{len(pins ^ stored_pins)} pins differ")
    report("views", not different,
           f"dcc_lane.lef matches the lane in the database ({size[0]:g} x {size[1]:g} um, {len(pins)} pins)"
           if not different else "; ".join(different))


def check_trees(networks, limits):
    for clock, network in networks.items():
        if network is None:
            report(f"clock_tree {clock}", False, f"no {clock} port or net")
            continue
        unbuffered = sum(1 for depth in network["sinks"].values() if depth == 0)
        if network["buffers"] < limits["tree_buffers"]:
            report(f"clock_tree {clock}", False,
                   f"no built tree ({network['buffers']} buffers and inverters, "
                   f"{unbuffered} register clock pins on unbuffered nets)")
        else:
            report(f"clock_tree {clock}", unbuffered == 0,
                   f"{network['buffers']} buffers and inverters, {unbuffered} of {len(network['sinks'])} "
                   f"register clock pins behind none")


def check_arrivals(session, networks):
    below = set()
    for clock, network in networks.items():
        if network is None:
            continue
        below.update(network["sinks"], network["macro_pins"])
        waveform = session["waveforms"].get(clock)
        problems = collections.Counter()
        pins = [pin for pin in network["sinks"] if pin in session["clock_pins"]]
        for pin in pins:
            entries = session["registers"].get(pin, [])
            if not entries:
                problems["unclocked"] += 1
            elif len(entries) > 1 or entries[0][3] != [clock]:
                problems["on another clock or on two"] += 1
            elif waveform is None or latency(entries[0][2], entries[0][1], waveform) is None:
                problems["without an arrival"] += 1
        for pin in network["macro_pins"]:
            times, clocks = session["macros"].get(pin, (None, []))
            if clocks != [clock] or waveform is None or latency(times, "rise", waveform) is None:
                problems["macro pins without an arrival"] += 1
        report(f"arrivals {clock}", not problems,
               f"{len(pins)} register and {len(network['macro_pins'])} macro clock pins timed on {clock}"
               if not problems else ", ".join(f"{count} {what}" for what, count in problems.items()))

    stray = sorted(session["clock_pins"] - below)
    report("register_clocks", not stray,
           f"every one of {len(session['clock_pins'])} register clock pins is below a clock port" if not stray
           else f"{len(stray)} register clock pins below no clock port, such as {stray[0]}")


def print_ports(clock, figures):
    ports = figures["ports"] if figures else {}
    if not ports:
        report(f"port_registers {clock}", False, "no port registers with an arrival")
        return
    mean = statistics.fmean(ports.values())
    farthest = max(abs(value - mean) for value in ports.values())
    print(f"FIGURE port_spread {clock} {farthest:.1f} ps from the mean of {len(ports)} port registers",
          flush=True)


def main():
    parser = argparse.ArgumentParser(description="Report insertion delay, skew and the SLVT share of one level after the clock tree.")
    parser.add_argument("database", help="database of dcc_lane or dcc_top after the clock tree stage")
    parser.add_argument("--level", required=True, choices=sorted(LEVELS))
    parser.add_argument("--corner", required=True, choices=("slow", "fast"))
    parser.add_argument("--views", default=LANE_VIEWS, help="folder of dcc_lane.lef and dcc_lane_CORNER.lib, for dcc_top")
    parser.add_argument("--limits", help="TOML file that overrides some of the limits")
    arguments = parser.parse_args()
    rules = LEVELS[arguments.level]

    # Collect the inputs
    try:
        limits = read_limits(arguments.limits)
        libraries = kit_libraries(arguments.corner)
    except (OSError, ValueError, tomllib.TOMLDecodeError) as error:
        report("inputs", False, str(error))
        return finish()
    if rules["views"]:
        libraries.append(os.path.join(arguments.views, f"dcc_lane_{arguments.corner}.lib"))
    else:
        libraries += [os.path.join(KIT, "lib", "NLDM", memory + ".lib") for memory in MEMORIES]
    constraints = os.path.join(ROOT, "constraints", f"{arguments.level}.sdc")
    needed = [arguments.database, constraints] + libraries
    if rules["views"]:
        needed.append(os.path.join(arguments.views, "dcc_lane.lef"))
    missing = [path for path in needed if not os.path.isfile(path)]
    if missing:
        report("inputs", False, "missing " + ", ".join(missing))
        return finish()
    if arguments.limits:
        progress(f"limits from {arguments.limits}: " + ", ".join(f"{key} {value:g}" for key, value in limits.items()))

    # Read the libraries and the database
    progress(f"reading {len(libraries)} Liberty files for the {arguments.corner} corner")
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.evalTclString("suppress_message STA 1212")
    try:
        for library in libraries:
            tech.readLiberty(library)
        progress(f"reading {arguments.database}")
        design.readDb(arguments.database)
    except RuntimeError as error:
        report("inputs", False, str(error))
        return finish()
    block = design.getBlock()
    if block is None or block.getName() != arguments.level:
        report("level", False, f"the database holds {block.getName() if block else 'no block'}, not {arguments.level}")
        return finish()

    # Count the threshold classes
    counts, unknown = threshold_mix(block)
    total = sum(counts.values()) + sum(unknown.values())
    shares = {vt: 100.0 * counts[vt] / total if total else 0.0 for vt in ("SLVT", "LVT", "RVT")}
    progress(f"{total} standard cells: " + ", ".join(f"{vt} {counts[vt]} ({shares[vt]:.1f}%)" for vt in shares))

    # Trace the clock networks
    networks = {}
    for clock in rules["clocks"]:
        network = networks[clock] = clock_network(design, block, clock)
        if network is None:
            progress(f"{clock}: no port or no net")
            continue
        depths = sorted(network["sinks"].values()) or [0]
        progress(f"{clock}: {network['buffers']} buffers and inverters, {network['gates']} clock gates, "
                 f"{len(network['sinks'])} register clock pins behind {depths[0]} to {depths[-1]} of them, "
                 f"{len(network['macro_pins'])} macro clock pins")
    built = all(network is not None and network["buffers"] >= limits["tree_buffers"] for network in networks.values())

    # Time the clocks
    session = None
    if built:
        macro_pins = [name for network in networks.values() for name in network["macro_pins"]]
        progress(f"timing {constraints} with propagated clocks")
        text = run_session(design, constraints, macro_pins)
        try:
            if text.startswith("ERROR"):
                raise ValueError(text[6:].strip() or "the timing session failed")
            session = parse_session(text)
        except ValueError as error:
            report("timing", False, str(error))
        if session is not None:
            inputs, outputs = session["port_count"]
            progress(f"timed, {len(session['ports'])} cells on paths of {inputs} inputs and {outputs} outputs")
    else:
        progress("no clock tree, so insertion delay and skew are not measured")

    # Summarize each clock
    figures = {}
    if session is not None:
        print(flush=True)
        for clock in rules["clocks"]:
            figures[clock] = summarize(clock, session, networks[clock])

    # Checks
    print(flush=True)
    if rules["views"]:
        check_views(block.getDataBase(), arguments.views)
    if unknown:
        report("slvt_share", False, f"{sum(unknown.values())} cells of no threshold class, such as {min(unknown)}")
    else:
        report("slvt_share", total > 0 and shares["SLVT"] <= limits["slvt_percent"],
               f"SLVT on {counts['SLVT']} of {total} standard cells ({shares['SLVT']:.1f}%, LVT {shares['LVT']:.1f}%, "
               f"RVT {shares['RVT']:.1f}%), at most {limits['slvt_percent']:g}% wanted")
    check_trees(networks, limits)
    if session is not None:
        check_arrivals(session, networks)
        for clock in rules["clocks"]:
            print_ports(clock, figures.get(clock))
    return finish()


if __name__ == "__main__":
    sys.exit(main())
