#!/usr/bin/env python3
"""The hand-off views loaded as the chip would load them, each part judged."""
import argparse
import concurrent.futures
import os
import re
import shlex
import subprocess
import sys

CORNERS = ["slow", "typ", "fast"]
MODES = ["func", "shift"]
POINTS = ["workload", "idle", "onecarrier"]
# The model against the flat netlist, and the numbered SDC against the one with reference pins.
MODEL_TOLERANCE_NS = 0.05
SDC_TOLERANCE_NS = 0.005
# The kit's Liberty is a later revision than the one that sign-off's power check reads.
POWER_TOLERANCE = 0.02


class Results:
    def __init__(self, path):
        self.rows = []
        self.path = path

    def add(self, part, passed, text):
        self.rows.append((part, "PASS" if passed else "FAIL", text))
        print(f"{'PASS' if passed else 'FAIL'}  {part:<14} {text}", flush=True)

    def write(self):
        with open(self.path, "w") as handle:
            for part, status, text in self.rows:
                handle.write(f"{status}\t{part}\t{text}\n")
        return all(status == "PASS" for _, status, _ in self.rows)


def run(command, log, env=None):
    with open(log, "w") as handle:
        done = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    with open(log) as handle:
        return done.returncode, handle.read()


# SMALL TOP IN THE ROUTER
def router_part(args, results):
    top_def = os.path.join(args.work, "chip.def")
    status, text = run([sys.executable, "flow/handoff_top.py", "top", "--lef", lef(args), "--macro", args.top,
                        "--out", top_def], os.path.join(args.work, "top_def.log"))
    if status:
        results.add("router", False, f"no top DEF: {text.strip()}")
        return
    env = dict(os.environ, CHECK_LEF=lef(args), CHECK_TOP_DEF=top_def, CHECK_WORK=args.work,
               THREADS=str(args.router_threads))
    log = os.path.join(args.work, "top.log")
    status, text = run(shlex.split(args.pnr) + ["-log", log + ".tool", "flow/handoff_top.tcl"], log, env)
    checked = subprocess.run([args.pnr_check, log + ".tool"], capture_output=True, text=True)
    routed = re.search(r"handoff-check: detailed route of (\d+) nets left (\d+) violations", text)
    antenna = re.search(r"handoff-check: antenna violations (\d+)", text)
    if status or checked.returncode or not routed or not antenna:
        results.add("router", False, f"the router session failed (exit {status}), see {log}")
        return
    nets, violations, antennas = int(routed.group(1)), int(routed.group(2)), int(antenna.group(1))
    results.add("router", violations == 0 and antennas == 0,
                f"LEF and top DEF read, {nets} nets routed to the macro's pins, {violations} routing and "
                f"{antennas} antenna violations")
    status, text = run([sys.executable, "flow/handoff_top.py", "pins", "--block-def", args.block_def,
                        "--placed", os.path.join(args.work, "placed_pins.tsv")], os.path.join(args.work, "pins.log"))
    results.add("pins", status == 0, text.strip().splitlines()[-1] if text.strip() else "no output")


def lef(args):
    return os.path.abspath(os.path.join(args.handoff, f"{args.top}.lef"))


# GDS MERGE IN KLAYOUT
def gds_part(args, results):
    routed = os.path.join(args.work, "chip_routed.def")
    if not os.path.isfile(routed):
        results.add("gds", False, "no routed top to stream")
        return
    size = read_lef_size(lef(args))
    command = ["klayout", "-zz", "-r", "flow/handoff_gds.py", "-rd", f"def_file={routed}",
               "-rd", f"out={os.path.join(args.work, 'chip.gds')}", "-rd", "top=chip", "-rd", f"block={args.top}",
               "-rd", f"block_gds={os.path.join(args.handoff, args.top + '.gds')}", "-rd", f"layer_map={args.layer_map}",
               "-rd", f"lefs={os.path.abspath(args.gds_tech_lef)} {lef(args)}", "-rd", "origin_x=40.32",
               "-rd", "origin_y=40.32", "-rd", f"size={size[0]} {size[1]}"]
    status, text = run(command, os.path.join(args.work, "gds.log"))
    lines = [line for line in text.splitlines() if line.startswith("handoff_gds:")]
    results.add("gds", status == 0, "; ".join(lines) if lines else f"no result (exit {status})")


def read_lef_size(path):
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["SIZE"]:
                return float(words[1]), float(words[3])
    raise SystemExit(f"handoff_check: {path} has no SIZE")


# TIMING SESSIONS
def sta_job(args, name, libs, netlist, top, spef, mode, sdc, saif=""):
    out = os.path.join(args.work, f"{name}.tsv")
    env = dict(os.environ, CHECK_LIBS=" ".join(libs), CHECK_NETLIST=netlist, CHECK_TOP=top, CHECK_SPEF=spef,
               CHECK_MODE=mode, CHECK_SDC=sdc, CHECK_OUT=out, CHECK_SAIF=saif)
    status, text = run(["sta", "-no_splash", "-exit", "flow/handoff_sta.tcl"], os.path.join(args.work, f"{name}.log"), env)
    if status or "handoff-check:" not in text or re.search(r"^Error", text, re.M):
        return name, None, text
    slack = {}
    with open(out) as handle:
        for line in handle:
            port, direction, setup, hold = line.rstrip("\n").split("\t")
            slack[port] = (direction, number(setup), number(hold))
    return name, slack, text


def number(text):
    return None if text in ("INF", "-INF", "") else float(text)


def corner_libs(corner):
    name = corner.upper()
    return [os.environ[f"STD_LIB_{name}"]] + os.environ[f"MACRO_LIBS_{name}"].split()


def timing_parts(args, results):
    handoff = args.handoff
    netlist = os.path.join(handoff, f"{args.top}.v")
    wrapper = os.path.join(args.work, "chip.v")
    write_wrapper(netlist, args.top, wrapper)
    shift = shift_corners(args, results)
    jobs = []
    for corner in CORNERS:
        spef = os.path.join(handoff, f"{args.top}_{corner}.spef")
        jobs.append((f"model_{corner}", [os.environ[f"STD_LIB_{corner.upper()}"], os.path.join(handoff, f"{args.top}_{corner}.lib")],
                     wrapper, "chip", "", "func", sdc_path(args, "func", corner)))
        if corner in shift:
            jobs.append((f"model_shift_{corner}", [os.environ[f"STD_LIB_{corner.upper()}"], shift_lib(args, corner)],
                         wrapper, "chip", "", "shift", sdc_path(args, "shift", corner)))
        for mode in MODES:
            jobs.append((f"flat_{mode}_{corner}_handoff", corner_libs(corner), netlist, args.top, spef, mode,
                         sdc_path(args, mode, corner)))
            jobs.append((f"flat_{mode}_{corner}_project", corner_libs(corner), netlist, args.top, spef, mode, args.sdc))
    for point in POINTS:
        jobs.append((f"power_{point}", corner_libs("typ"), netlist, args.top, os.path.join(handoff, f"{args.top}_typ.spef"),
                     "func", sdc_path(args, "func", "typ"), os.path.join(handoff, "power", f"{point}.saif")))
    done = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
        for name, slack, text in pool.map(lambda job: sta_job(args, *job), jobs):
            done[name] = (slack, text)
    failed = [name for name, (slack, _) in done.items() if slack is None]
    if failed:
        results.add("timing", False, f"sessions failed: {', '.join(sorted(failed))} (logs in {args.work})")

    budgets_part(args, results)
    for corner in CORNERS:
        model = done[f"model_{corner}"][0]
        flat = done[f"flat_func_{corner}_handoff"][0]
        if model is None or flat is None:
            continue
        model_part(args, results, "func", corner, model, flat)
    for corner in shift:
        model = done[f"model_shift_{corner}"][0]
        flat = done[f"flat_shift_{corner}_handoff"][0]
        if model is None or flat is None:
            continue
        model_part(args, results, "shift", corner, model, flat)
    for mode in MODES:
        for corner in CORNERS:
            numbered, referenced = done[f"flat_{mode}_{corner}_handoff"][0], done[f"flat_{mode}_{corner}_project"][0]
            if numbered is None or referenced is None:
                continue
            skip = clock_ports(args, mode, corner) | constant_ports(args, mode, corner)
            worst, port = largest_difference(numbered, referenced, skip=skip)
            results.add("sdc", worst <= SDC_TOLERANCE_NS,
                        f"{mode} {corner}: numbered against referenced SDC on the flat netlist, largest port slack "
                        f"difference {worst * 1000:.1f} ps ({port})")
    for point in POINTS:
        slack, text = done[f"power_{point}"]
        if slack is None:
            continue
        power_part(args, results, point, text)
    insertion_part(args, results)
    if shift:
        shift_insertion_part(args, results, shift)


# SHIFT MODELS
# A derivative may carry models of mode shift. Each corner asked for must have one, and any other
# found in the folder is timed as well.
def shift_lib(args, corner):
    return os.path.join(args.handoff, f"{args.top}_shift_{corner}.lib")


def shift_corners(args, results):
    found = set()
    for name in os.listdir(args.handoff):
        match = re.fullmatch(rf"{re.escape(args.top)}_shift_(\w+)\.lib", name)
        if match:
            found.add(match.group(1))
    for corner in sorted(found - set(CORNERS)):
        results.add("liberty", False, f"shift: {args.top}_shift_{corner}.lib has no corner of the flow")
    for corner in args.shift_corners:
        if corner not in found:
            results.add("liberty", False, f"shift {corner}: {shift_lib(args, corner)} is missing, run make handoff")
    return [corner for corner in CORNERS if corner in found]


def write_wrapper(netlist, top, path):
    with open(netlist) as handle:
        head = handle.read(400000)
    declarations = re.findall(r"^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+);", head, re.M)
    if not declarations:
        raise SystemExit(f"handoff_check: no port declarations in {netlist}")
    names = [name for _, _, name in declarations]
    with open(path, "w") as handle:
        handle.write(f"module chip ({', '.join(names)});\n")
        for kind, width, name in declarations:
            handle.write(f"  {kind} {width + ' ' if width else ''}{name};\n")
        handle.write(f"  {top} u_block ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def sdc_path(args, mode, corner):
    return os.path.join(args.handoff, f"{args.top}_{mode}_{corner}.sdc")


def sdc_lines(args, mode, corner):
    with open(sdc_path(args, mode, corner)) as handle:
        return handle.read().splitlines()


def clock_ports(args, mode, corner):
    ports = set()
    for line in sdc_lines(args, mode, corner):
        if line.startswith("create_clock"):
            ports |= set(patterns(line))
    return ports


def patterns(line):
    found = re.search(r"\[get_ports (\{[^}]*\}|\S+)\]", line)
    if not found:
        return []
    return found.group(1).strip("{}").split()


def matches(pattern, port):
    """SDC name matching, in which brackets are bus brackets and only * and ? are wild."""
    expression = "".join(".*" if char == "*" else "." if char == "?" else re.escape(char) for char in pattern)
    return re.fullmatch(expression, port) is not None


def constant_ports(args, mode, corner):
    ports = set()
    for line in sdc_lines(args, mode, corner):
        if line.startswith("set_case_analysis"):
            ports |= set(patterns(line))
    return ports


def largest_difference(one, other, skip=(), only=None):
    worst, where = 0.0, "none"
    for port, (direction, setup, hold) in one.items():
        if port in skip or (only is not None and port not in only):
            continue
        _, setup_other, hold_other = other[port]
        for mine, theirs in ((setup, setup_other), (hold, hold_other)):
            if mine is None and theirs is None:
                continue
            if mine is None or theirs is None:
                return float("inf"), port
            if abs(mine - theirs) > worst:
                worst, where = abs(mine - theirs), port
    return worst, where


# BUDGETS OF THE INTERFACE NOTE
def read_note(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    start = next((index for index, line in enumerate(lines) if line.strip() == "Port timing"), None)
    if start is None:
        raise SystemExit(f"handoff_check: {path} has no section Port timing")
    rows, rules = [], 0
    for line in lines[start + 2:]:
        if line.startswith("===="):
            rules += 1
            if rules == 3:
                break
            continue
        if rules == 2 and line.strip():
            columns = re.split(r"\s{2,}", line.strip())
            if len(columns) != 5:
                raise SystemExit(f"handoff_check: unread row of Port timing: {line}")
            rows.append(columns)
    if not rows:
        raise SystemExit(f"handoff_check: the table of Port timing is empty")
    return rows


def expand(item, ports):
    found = re.match(r"^(\w+)\[(\d+):(\d+)\]$", item)
    if found:
        low, high = sorted((int(found.group(2)), int(found.group(3))))
        return [f"{found.group(1)}[{index}]" for index in range(low, high + 1)]
    if item in ports:
        return [item]
    bits = [port for port in ports if re.match(rf"^{re.escape(item)}\[\d+\]$", port)]
    if not bits:
        raise SystemExit(f"handoff_check: the note names {item}, which is no port")
    return bits


def budgets_part(args, results):
    model = None
    for corner in CORNERS:
        path = os.path.join(args.work, f"flat_func_{corner}_handoff.tsv")
        if os.path.isfile(path):
            with open(path) as handle:
                model = [line.split("\t")[0] for line in handle]
            break
    if model is None:
        results.add("budgets", False, "no port list")
        return
    expected = {}
    for ports, clock, direction, largest, smallest in read_note(args.note):
        for item in [part.strip() for part in ports.split(",")]:
            for port in expand(item, model):
                expected[(port, clock)] = (direction, float(largest), float(smallest))
    for corner in CORNERS:
        lines = sdc_lines(args, "func", corner)
        references = {}
        for line in lines:
            found = re.match(r"^#\s+(\w+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+\S+/\S+$", line)
            if found:
                references[found.group(1)] = (float(found.group(2)), float(found.group(3)))
        given = {}
        for line in lines:
            found = re.match(r"^set_(input|output)_delay -clock (\w+)( -add_delay)? -(max|min) (-?[\d.]+) (.+)$", line)
            if not found:
                continue
            kind, clock, side, value = found.group(1), found.group(2), found.group(4), float(found.group(5))
            late, early = references[clock]
            arrival = late if side == "max" else early
            budget = value - arrival if kind == "input" else value + arrival
            for pattern in patterns(line):
                for port in [port for port in model if matches(pattern, port)]:
                    entry = given.setdefault((port, clock), ["in" if kind == "input" else "out", None, None])
                    entry[1 if side == "max" else 2] = budget
        problems = []
        for key, (direction, largest, smallest) in sorted(expected.items()):
            if key not in given:
                problems.append(f"{key[0]} on {key[1]} has no delay")
                continue
            got = given[key]
            if got[0] != direction or abs(got[1] - largest) > 1e-3 or abs(got[2] - smallest) > 1e-3:
                problems.append(f"{key[0]} on {key[1]}: {got[0]} {got[1]:.4f}/{got[2]:.4f} against {direction} {largest}/{smallest}")
        for key in sorted(set(given) - set(expected)):
            problems.append(f"{key[0]} on {key[1]} has a delay that the note does not give")
        text = f"func {corner}: {len(expected)} port budgets of the interface note"
        results.add("budgets", not problems, text + (", all in the SDC" if not problems else ": " + "; ".join(problems[:4])))


# LIBERTY MODELS
def model_part(args, results, mode, corner, model, flat):
    lines = sdc_lines(args, mode, corner)
    constants = constant_ports(args, mode, corner)
    bounded = set()
    for line in lines:
        if line.startswith("set_max_delay") and "-ignore_clock_latency" in line and "get_ports" in line:
            bounded |= set(patterns(line))
    skip = clock_ports(args, mode, corner) | constants
    label = corner if mode == "func" else f"{mode} {corner}"
    data = {port for port in model if port not in skip and port not in bounded}
    negative = [port for port in data if any(value is not None and value < 0 for value in model[port][1:])]
    timed = [port for port in data if model[port][1] is not None]
    least = min((value, port) for port in data for value in model[port][1:] if value is not None)
    results.add("liberty", not negative and len(timed) == len(data),
                f"{label}: {len(timed)} of {len(data)} data ports timed against the budgets on the model, "
                f"worst slack {least[0]:+.3f} ns ({least[1]}), {len(negative)} negative")
    worst, port = largest_difference(model, flat, only=data)
    results.add("liberty", worst <= MODEL_TOLERANCE_NS,
                f"{label}: model against flat netlist with the same SDC, largest port slack difference "
                f"{worst * 1000:.1f} ps ({port})")
    for port in sorted(bounded):
        model_setup, flat_setup = model[port][1], flat[port][1]
        print(f"NOTE  liberty        {label}: {port} is bounded by set_max_delay -ignore_clock_latency, which the "
              f"model does not carry: slack {model_setup:+.3f} ns on the model, {flat_setup:+.3f} ns flat")


def insertion_part(args, results):
    rows = []
    for corner in CORNERS:
        path = os.path.join(args.handoff, f"{args.top}_{corner}.lib")
        for clock, kind, value in clock_tree_paths(path, args.slew):
            rows.append(f"{corner} {clock} {kind} {value:.3f}")
    ok = len(rows) == 2 * 2 * len(CORNERS)
    results.add("insertion", ok, f"clock tree paths at {args.slew} ns input slew, rise: " + ", ".join(rows))


# The shift SDC has one clock on both clock pins, and each pin must have its tree's paths.
def shift_insertion_part(args, results, corners):
    rows, missing = [], []
    for corner in corners:
        found = clock_tree_paths(shift_lib(args, corner), args.slew)
        rows += [f"{corner} {clock} {kind} {value:.3f}" for clock, kind, value in found]
        if len(found) != 2 * len(clock_ports(args, "shift", corner)):
            missing.append(corner)
    results.add("insertion", bool(rows) and not missing,
                f"shift: clock tree paths at {args.slew} ns input slew, rise: " + ", ".join(rows)
                + (f"; wrong count at {', '.join(missing)}" if missing else ""))


def clock_tree_paths(path, slew):
    """Rising insertion delay of each clock pin, read from the model's clock tree path tables."""
    with open(path) as handle:
        text = handle.read()
    templates = {name: [float(value) for value in index.split(",")]
                 for name, index in re.findall(r"lu_table_template\((\w+)\)\s*\{[^}]*?index_1\(\"([^\"]+)\"\)", text)}
    found = []
    for pin, body in re.findall(r'pin\("(\w+)"\)\s*\{(.*?)\n    \}', text, re.S):
        if "clock : true" not in body:
            continue
        for kind, template, values in re.findall(
                r"timing_type : (min_clock_tree_path|max_clock_tree_path);\s*cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)",
                body):
            table = [float(value) for value in values.split(",")]
            found.append((pin, kind.split("_")[0], table[0] if template == "scalar" else interpolate(templates[template], table, slew)))
    return found


def interpolate(index, values, at):
    for left in range(len(index) - 1):
        if index[left] <= at <= index[left + 1]:
            share = (at - index[left]) / (index[left + 1] - index[left])
            return values[left] + share * (values[left + 1] - values[left])
    raise SystemExit(f"handoff_check: {at} lies outside the table index")


# POWER
def power_part(args, results, point, text):
    report = os.path.join(args.handoff, "power", f"{point}.rpt")
    with open(report) as handle:
        given = re.search(r"^total\s+([\d.]+)", handle.read(), re.M)
    total = re.search(r"^Total\s+\S+\s+\S+\s+\S+\s+(\S+)", text, re.M)
    unannotated = re.search(r"^unannotated\s+(\d+)", text, re.M)
    listed = re.search(r"^unannotated_listed\s+(\d+)", text, re.M)
    open_pins = re.search(r"^unannotated_open\s+(\d+)", text, re.M)
    if not given or not total or not unannotated or not listed or not open_pins:
        results.add("power", False, f"{point}: no total or annotation count")
        return
    given_mw, read_mw = float(given.group(1)), float(total.group(1)) * 1e3
    # Pins on no net carry no activity and are counted apart; every listed pin must have been read.
    left = int(unannotated.group(1)) - int(open_pins.group(1))
    if int(listed.group(1)) != int(unannotated.group(1)):
        results.add("power", False, f"{point}: {listed.group(1)} of {unannotated.group(1)} unannotated pins listed")
        return
    share = abs(read_mw - given_mw) / given_mw
    results.add("power", share <= POWER_TOLERANCE and left == 0,
                f"{point}: {read_mw:.3f} mW from the SAIF against {given_mw:.3f} mW reported ({share:.2%}), "
                f"{left} pins unannotated, {open_pins.group(1)} on no net")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--pnr", required=True, help="the router's command line, without log and script")
    parser.add_argument("--pnr-check", required=True)
    parser.add_argument("--router-threads", type=int, default=4)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--block-def", required=True)
    parser.add_argument("--gds-tech-lef", required=True)
    parser.add_argument("--layer-map", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--note", required=True)
    parser.add_argument("--slew", type=float, default=0.1)
    parser.add_argument("--shift-corners", nargs="*", choices=CORNERS, default=[],
                        help="corners whose shift model must exist")
    args = parser.parse_args()
    os.makedirs(args.work, exist_ok=True)
    results = Results(os.path.join(args.work, "results.tsv"))
    router_part(args, results)
    gds_part(args, results)
    timing_parts(args, results)
    passed = results.write()
    failed = sum(1 for _, status, _ in results.rows if status != "PASS")
    print(f"handoff-check: {len(results.rows) - failed} passed, {failed} failed")
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
