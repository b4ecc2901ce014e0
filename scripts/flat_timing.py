#!/usr/bin/env python3
# Flat timing across the lane boundary

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys
import threading
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SESSION = os.path.join(ROOT, "scripts", "flat_timing.tcl")
CONSTRAINTS = os.path.join(ROOT, "constraints", "dcc_top.sdc")
KIT = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
MEMORIES = ("fakeram7_64x256", "fakeregfile_64x64", "fakeregfile_128x64")
CORNERS = {"slow": "WC", "fast": "BC"}
THRESHOLDS = ("RVT", "LVT", "SLVT")
STARTED = time.time()


def say(text):
    print(f"[{time.time() - STARTED:6.0f} s] {text}", flush=True)


def libraries(corner):
    """The kit's NLDM files of the corner for every threshold, as config.mk lists them."""
    with open(os.path.join(KIT, "config.mk")) as makefile:
        text = makefile.read().replace("\\\n", " ")
    found = re.search(rf"^export {CORNERS[corner]}_NLDM_LIB_FILES_T\s*=(.*)$", text, re.M)
    if not found:
        raise ValueError(f"no {CORNERS[corner]}_NLDM_LIB_FILES_T in {KIT}/config.mk")
    templates = found.group(1).split()
    names = [template.replace("$(LIB_DIR)", os.path.join(KIT, "lib", "NLDM")).replace("PLACEHOLDER", vt[:-2])
             for vt in THRESHOLDS for template in templates]
    names += [os.path.join(KIT, "lib", "NLDM", macro + ".lib") for macro in MEMORIES]
    missing = [name for name in names if not os.path.exists(name)]
    if missing:
        raise ValueError(f"missing Liberty files: {' '.join(missing)}")
    return names


def corner_files(pairs, option):
    files = {}
    for pair in pairs:
        corner, _, path = pair.partition("=")
        if corner not in CORNERS or not path:
            raise ValueError(f"{option} takes CORNER=FILE with CORNER slow or fast, not {pair}")
        files[corner] = os.path.abspath(path)
    return files


def tcl_word(text):
    return "{" + text + "}"


def run_session(args, corner, mode, top_spef, lane_spef):
    """Run one corner and mode in OpenSTA; return its records and whether it finished."""
    stem = os.path.join(args.out, f"{corner}_{mode}")
    with open(stem + ".tcl", "w") as script:
        script.write(f"set libraries {tcl_word(' '.join(libraries(corner)))}\n")
        for name, value in (("top_netlist", args.top_netlist), ("lane_netlist", args.lane_netlist),
                            ("top_spef", top_spef), ("lane_spef", lane_spef), ("constraints", CONSTRAINTS)):
            script.write(f"set {name} {tcl_word(value)}\n")
        script.write(f"set path_limit {args.path_limit}\nset paths_shown {args.paths}\n")
        script.write("if {[catch {source " + tcl_word(SESSION) + "} message]} {\n"
                     "  puts \"FLAT error [string map {\\n { }} $message]\"\n"
                     "  exit 1\n}\n")

    # Leave PERIOD and BUDGET_PERIOD unset so that the sign-off period applies.
    environment = {key: value for key, value in os.environ.items() if key not in ("PERIOD", "BUDGET_PERIOD")}
    environment["DCC_MODE"] = mode
    command = [args.tool, "-no_init", "-no_splash", "-threads", str(args.threads), "-exit", stem + ".tcl"]

    say(f"{corner} {mode}: starting")
    started = time.time()
    records = []
    with open(stem + ".log", "w") as log:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                   text=True, env=environment)
        timer = threading.Timer(args.timeout, process.kill)
        timer.start()
        for line in process.stdout:
            log.write(line)
            if line.startswith("FLAT "):
                fields = line.split()[1:]
                records.append(fields)
                if fields[0] in ("step", "error", "stop"):
                    say(f"{corner} {mode}: {' '.join(fields[1:]) if fields[0] == 'step' else line[5:].strip()}")
        process.wait()
        timed_out = not timer.is_alive()
        timer.cancel()
    if timed_out:
        say(f"{corner} {mode}: killed after {args.timeout} s")
    finished = process.returncode == 0 and not timed_out and ["end"] in records
    if not finished:
        say(f"{corner} {mode}: the session stopped (exit {process.returncode}), see {stem}.log")
    say(f"{corner} {mode}: done in {time.time() - started:.0f} s")
    return records, finished


def netlist_warnings(log_path):
    """Warnings on reading the netlists or the SPEF files."""
    pattern = re.compile(r"^(Warning|Error).*(\.v|\.spef|\.v\.gz|\.spef\.gz) line \d+")
    with open(log_path) as log:
        return [line.rstrip() for line in log if pattern.match(line)]


def judge(args, corner, mode, records, finished, results):
    """Print the figures of one session and add its checks to results."""
    label = f"{corner} {mode}"
    found = {}
    for fields in records:
        found.setdefault(fields[0], []).append(fields[1:])

    def check(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {label}: {text}")

    def single(key, size):
        entries = found.get(key, [])
        if len(entries) != 1 or len(entries[0]) != size:
            check(False, f"no readable '{key}' record in the session log")
            return None
        return entries[0]

    if "error" in found:
        check(False, "the session failed: " + " ".join(found["error"][0]))
    warnings = netlist_warnings(os.path.join(args.out, f"{corner}_{mode}.log"))
    check(not warnings, f"netlists and SPEF files read with {len(warnings)} warnings")
    for line in warnings[:5]:
        print(f"    {line}")

    link = single("link", 3)
    if link:
        leaves, unlinked, lanes = (int(value) for value in link)
        for name, cell in found.get("black_box", []):
            print(f"    black box {name} ({cell})")
        check(unlinked == 0 and lanes == 8,
              f"{leaves} leaf instances, {unlinked} without a timing model, {lanes} lane copies of 8")

    annotation = single("annotation", 4)
    if annotation:
        ports, constants, opened, missing = (int(value) for value in annotation)
        for (name,) in found.get("unannotated", []):
            print(f"    no parasitics: {name}")
        check(missing == 0, f"{missing} driven nets without parasitics "
                            f"(not counted: {ports} ports, {constants} tie cells, {opened} open outputs)")

    setup = single("setup", 2)
    hold = single("hold", 2)

    # Print the worst endpoints of one side
    def worst_paths(side):
        entries = [entry for entry in found.get("worst", []) if entry[0] == side]
        if not entries or any(len(entry) != 4 for entry in entries):
            check(False, f"no readable worst {'setup' if side == 'max' else 'hold'} paths in the session log")
        for entry in entries[:args.paths]:
            if len(entry) == 4:
                print(f"    {float(entry[1]):8.1f}  {entry[2]} -> {entry[3]}")

    # Whole design, port paths included, printed only
    if setup and corner == "slow":
        worst, total = (float(value) for value in setup)
        print(f"  {label} setup, ports included (not judged): WNS {worst:.1f} ps, TNS {total:.1f} ps")
        worst_paths("max")
    if hold:
        worst, total = (float(value) for value in hold)
        print(f"  {label} hold, ports included (not judged): WNS {worst:.1f} ps, TNS {total:.1f} ps")
        worst_paths("min")

    # Paths between registers and memories, judged
    internal = {fields[0]: fields[1:] for fields in found.get("internal", [])}
    for side, check_name in (("max", "setup"), ("min", "hold")):
        if side == "max" and corner != "slow":
            continue
        if side not in internal or len(internal[side]) != 3:
            check(False, f"no readable {check_name} figures between registers")
            continue
        violations, worst, total = internal[side]
        capped = "at least " if int(violations) >= args.path_limit else ""
        worst_text = "none failing" if worst == "-" else f"WNS {float(worst):.1f} ps"
        judged = " (not judged in shift mode)" if side == "max" and mode != "func" else ""
        print(f"  {label} {check_name} between registers: {worst_text}, "
              f"TNS {capped}{float(total):.1f} ps over {violations} endpoints{judged}")
        for entry in found.get("internal_path", []):
            if entry[0] == side and len(entry) == 4:
                print(f"    {float(entry[1]):8.1f}  {entry[2]} -> {entry[3]}")
        if judged:
            continue
        check(worst == "-", f"{check_name} slack between registers "
                            f"{'met' if worst == '-' else format(float(worst), '.1f') + ' ps'}")

    boundary = {fields[0]: fields[1:] for fields in found.get("boundary", [])}
    for side, check_name in (("max", "setup"), ("min", "hold")):
        if side == "max" and corner != "slow":
            continue
        if side not in boundary or len(boundary[side]) != 4:
            check(False, f"no readable {check_name} figures across the lane boundary")
            continue
        paths, violations, worst, total = boundary[side]
        capped = "at least " if int(paths) >= args.path_limit else ""
        worst_text = f"{float(worst):.1f} ps" if worst else "no paths"
        print(f"  {label} {check_name} across the lane boundary: WNS {worst_text}, "
              f"TNS {capped}{float(total):.1f} ps over {violations} endpoints")
        for entry in found.get("path", []):
            if entry[0] == side:
                slack, start, end = entry[1:]
                print(f"    {float(slack):8.1f}  {start} -> {end}")

    clocks = {fields[0]: fields[1:] for fields in found.get("clock", []) if len(fields) == 5}
    lanes = [name for name in clocks if name != "top"]
    if "top" not in clocks or len(lanes) != 8:
        check(False, f"clock arrivals read at {len(lanes)} lanes of 8")
    else:
        print(f"  {label} core_clk late rise arrival (ps): clock input, register median, difference")
        readable = True
        unclocked = 0
        for name in ["top"] + lanes:
            entry, median, count, total = clocks[name]
            unclocked += int(total) - int(count)
            registers = f"({count} of {total} registers)"
            if median == "-" or (name != "top" and entry == "-"):
                readable = False
                print(f"    {name:18} no arrival {registers}")
            elif name == "top":
                print(f"    {'top registers':18} {'':8} {float(median):8.1f} {'':8}  {registers}")
            else:
                print(f"    {name:18} {float(entry):8.1f} {float(median):8.1f} {float(median) - float(entry):8.1f}"
                      f"  {registers}")
        check(readable, "clock arrival read at every lane and its registers")
        check(unclocked == 0, f"{unclocked} core_clk registers without a rising clock edge")

    unconstrained = single("unconstrained", 1)
    if unconstrained:
        for (name,) in found.get("unconstrained_endpoint", []):
            print(f"    unconstrained: {name}")
        kinds = sorted(found.get("unconstrained_kind", []), key=lambda entry: -int(entry[1]))
        if kinds:
            print("    by pin: " + ", ".join(f"{kind} {count}" for kind, count in kinds))
        check(int(unconstrained[0]) == 0, f"{unconstrained[0]} unconstrained endpoints")

    check(finished, "session ran to its end" if finished else "session stopped before its end")


def main():
    parser = argparse.ArgumentParser(description="Time dcc_top flat with the lane netlist in every lane copy.")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--lane-netlist", required=True)
    parser.add_argument("--top-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--lane-spef", action="append", default=[], metavar="CORNER=FILE")
    parser.add_argument("--corner", action="append", choices=sorted(CORNERS))
    parser.add_argument("--mode", action="append", choices=("func", "shift"))
    parser.add_argument("--out", required=True, help="folder for the session scripts and logs")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for one session")
    parser.add_argument("--jobs", type=int, default=2, help="sessions run at once, one per mode")
    parser.add_argument("--threads", type=int, default=1, help="threads of each session")
    parser.add_argument("--paths", type=int, default=10, help="crossing paths printed per check")
    parser.add_argument("--path-limit", type=int, default=20000, help="crossing endpoints counted per group")
    args = parser.parse_args()
    corners = args.corner or ["slow", "fast"]
    modes = args.mode or ["func", "shift"]
    args.top_netlist = os.path.abspath(args.top_netlist)
    args.lane_netlist = os.path.abspath(args.lane_netlist)
    os.makedirs(args.out, exist_ok=True)

    results = []
    try:
        top_spefs = corner_files(args.top_spef, "--top-spef")
        lane_spefs = corner_files(args.lane_spef, "--lane-spef")
        inputs = [args.top_netlist, args.lane_netlist, CONSTRAINTS, SESSION]
        inputs += [files[corner] for files in (top_spefs, lane_spefs) for corner in corners if corner in files]
        missing = [path for path in inputs if not os.path.isfile(path)]
        missing += [f"{option} for {corner}" for option, files in (("--top-spef", top_spefs),
                    ("--lane-spef", lane_spefs)) for corner in corners if corner not in files]
        if missing:
            raise FileNotFoundError("missing " + ", ".join(missing))
        for corner in corners:
            libraries(corner)
        args.tool = shutil.which("sta") or shutil.which("openroad")
        if args.tool is None:
            raise FileNotFoundError("neither sta nor openroad is installed")
    except (OSError, ValueError) as error:
        print(f"FAIL inputs: {error}")
        print("FAIL")
        sys.exit(1)

    for corner in corners:
        corner_start = time.time()
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
            sessions = {mode: pool.submit(run_session, args, corner, mode, top_spefs[corner], lane_spefs[corner])
                        for mode in modes}
        say(f"{corner}: {time.time() - corner_start:.0f} s for {' and '.join(modes)}")
        for mode in modes:
            try:
                records, finished = sessions[mode].result()
            except (OSError, ValueError) as error:
                print(f"FAIL {corner} {mode}: {error}")
                results.append(False)
                continue
            try:
                judge(args, corner, mode, records, finished, results)
            except (ValueError, IndexError) as error:
                print(f"FAIL {corner} {mode}: unreadable record in the session log ({error})")
                results.append(False)

    passed = bool(results) and all(results)
    print("PASS" if passed else "FAIL")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
