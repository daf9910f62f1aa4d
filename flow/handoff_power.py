#!/usr/bin/env python3
"""Power reports and activity files of the hand-off, from the sign-off command's power runs."""
import argparse
import hashlib
import json
import os
import re
import sys

POINTS = {"workload": "full load", "idle": "idle", "onecarrier": "one carrier, five 16QAM codes"}
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns", "workload_energy_nj")
ACTIVITY = re.compile(r'^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')


def fail(message):
    sys.exit(f"handoff_power: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# SIGN-OFF REPORT
def read_report(folder, def_key, def_sum):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        report = json.load(handle)
    check = report.get("checks", {}).get("power")
    if not check or check.get("status") != "pass":
        fail(f"{path} has no passed power check")
    if report.get("inputs", {}).get(def_key) != def_sum:
        fail(f"{path} was made from another layout than {def_key}: run make power-points on it")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if name not in figures]
    if missing:
        fail(f"{path} lacks the figures {missing}")
    span = None
    for note in check.get("notes", []):
        found = re.match(r"activity is counted from (\S+) to (\S+) ns", note)
        if found:
            span = (float(found.group(1)), float(found.group(2)))
    if span is None:
        fail(f"{path} gives no span for its activity")
    return report, check, figures, span


def read_bench_span(folder):
    """The exact span that the bench printed, which the report rounds."""
    path = os.path.join(folder, "activity", "run.log")
    values = {}
    with open(path) as handle:
        for line in handle:
            found = re.match(r"FIGURE (power_from_ns|power_to_ns) (\d+)$", line.strip())
            if found:
                values[found.group(1)] = int(found.group(2))
    if set(values) != {"power_from_ns", "power_to_ns"}:
        fail(f"{path} gives no power_from_ns and power_to_ns")
    return values["power_from_ns"], values["power_to_ns"]


# MEMORIES
def read_macros(folder):
    path = os.path.join(folder, "power", "instances.tsv")
    macros = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path}: unexpected header {header}")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}: unread line {line.strip()}")
            if fields[1].startswith("RM_IHPSG13"):
                macros.append((fields[0], fields[1]) + tuple(float(value) * 1e3 for value in fields[2:6]))
    if not macros:
        fail(f"{path} lists no memory")
    return sorted(macros)


# ACTIVITY
# Sign-off's file gives each pin and port its transitions per second and the share of time at 1.
# SAIF wants counts over the span, so both are multiplied by its length.
def write_saif(source, target, design, span_ns):
    ports, pins = [], {}
    with open(source) as handle:
        for line in handle:
            line = line.rstrip("\n")
            found = ACTIVITY.match(line)
            if not found:
                if line.startswith("foreach "):
                    break
                fail(f"{source}: unread line {line[:80]}")
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            rate, duty = float(found.group(2)), float(found.group(3))
            if "." in name:
                instance, pin = name.rsplit(".", 1)
                pins.setdefault(instance, []).append((pin, rate, duty))
            else:
                ports.append((name, rate, duty))
    if not ports or not pins:
        fail(f"{source} holds no port or no pin")
    duration = int(round(span_ns))
    seconds = span_ns * 1e-9

    def entry(name, rate, duty):
        high = int(round(duty * duration))
        return f"({escape(name)} (T0 {duration - high}) (T1 {high}) (TC {int(round(rate * seconds))}))"

    with open(target, "w") as handle:
        handle.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n')
        handle.write(f'(DESIGN "{design}")\n(PROGRAM_NAME "flow/handoff_power.py")\n(DIVIDER / )\n')
        handle.write(f"(TIMESCALE 1 ns)\n(DURATION {duration})\n(INSTANCE {design}\n  (NET\n")
        for name, rate, duty in ports:
            handle.write("    " + entry(name, rate, duty) + "\n")
        handle.write("  )\n")
        for instance in sorted(pins):
            handle.write(f"  (INSTANCE {instance}\n    (NET\n")
            for pin, rate, duty in pins[instance]:
                handle.write("      " + entry(pin, rate, duty) + "\n")
            handle.write("    )\n  )\n")
        handle.write(")\n)\n")
    return len(ports), sum(len(entries) for entries in pins.values())


# Instance names stay as the flat netlist spells them, because the timer matches them unescaped.
# A cell's pins stand as NET entries under its instance, the only entries that the timer's SAIF
# reader annotates. Port and pin names escape their bus brackets.
def escape(name):
    return name.replace("[", "\\[").replace("]", "\\]")


# REPORT
def write_report(path, point, folder, report, check, figures, span, macros, saif, counts):
    total = figures["power_mw"]
    memories = figures["macro_power_mw"]
    listed = sum(macro[5] for macro in macros)
    if abs(listed - memories) > 1e-3 * max(memories, 1e-9):
        fail(f"{folder}: the memories add up to {listed:.4f} mW, the report gives {memories:.4f} mW")
    corner = mode = "?"
    for item in check["items"]:
        found = re.search(r"mode (\S+), corner (\S+)$", item.get("text", ""))
        if found:
            mode, corner = found.group(1), found.group(2)
    annotated = next((item["text"] for item in check["items"] if item["name"] == "annotated"), "not given")
    rows = [
        ("total", total), ("  internal", figures["internal_power_mw"]),
        ("  switching", figures["switching_power_mw"]), ("  leakage", figures["leakage_power_mw"]),
        ("clock network", figures["clock_power_mw"]), ("sequential", figures["sequential_power_mw"]),
        ("combinational", figures["combinational_power_mw"]), ("memories (estimate)", memories),
        ("standard cells", total - memories),
    ]
    with open(path, "w") as handle:
        handle.write(f"{report['top']} power at {POINTS[point]} (bench run {point}), corner {corner}, mode {mode}\n")
        handle.write(f"Generated by make handoff (flow/handoff_power.py) from the sign-off power check in {folder}.\n\n")
        handle.write(f"Activity:   {saif}, {counts[0]} ports and {counts[1]} pins\n")
        handle.write(f"Span:       {span[0]} ns to {span[1]} ns of the bench run, {span[1] - span[0]} ns "
                     f"(the report gives {figures['workload_ns']:.0f} ns)\n")
        handle.write(f"Annotated:  {annotated}\n")
        for note in check.get("notes", []):
            handle.write(f"Note:       {note}\n")
        handle.write("\n")
        handle.write(f"{'group':<24}{'power (mW)':>12}{'share':>9}\n")
        for name, value in rows:
            share = f"{value / total:8.1%}" if name in ("total", "memories (estimate)", "standard cells") else ""
            handle.write(f"{name:<24}{value:>12.4f} {share}\n")
        handle.write(f"\nEnergy over the span: {figures['workload_energy_nj']:.1f} nJ\n\n")
        handle.write("Memories. Their figures come from the kit's Liberty power tables of each macro, which the\n")
        handle.write("layout's parasitics and activity do not reach inside, so they are estimates.\n\n")
        handle.write(f"{'instance':<16}{'macro':<36}{'internal':>10}{'switching':>11}{'leakage':>10}{'total (mW)':>12}\n")
        for name, cell, internal, switching, leakage, macro_total in macros:
            handle.write(f"{name:<16}{cell:<36}{internal:>10.4f}{switching:>11.4f}{leakage:>10.4f}{macro_total:>12.4f}\n")
    return total, memories


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power-dir", required=True, help="folder of the power runs, one subfolder a run")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--def-key", required=True, help="the DEF's path as sign-off's report names it")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    def_sum = sha256(args.def_file)
    os.makedirs(args.out, exist_ok=True)
    summary = []
    for point in POINTS:
        folder = os.path.join(args.power_dir, point)
        report, check, figures, rounded = read_report(folder, args.def_key, def_sum)
        span = read_bench_span(folder)
        rounding = [abs(exact - given) / exact for exact, given in zip(span, rounded)]
        if abs((span[1] - span[0]) - figures["workload_ns"]) > 1 or max(rounding) > 1e-5:
            fail(f"{folder}: the bench's span {span} does not match the report's")
        macros = read_macros(folder)
        saif = f"{point}.saif"
        counts = write_saif(os.path.join(folder, "activity", "activity.tcl"), os.path.join(args.out, saif),
                            report["top"], span[1] - span[0])
        total, memories = write_report(os.path.join(args.out, f"{point}.rpt"), point, folder, report, check,
                                       figures, span, macros, saif, counts)
        summary.append((point, total, memories))
    full = summary[0][1] - summary[0][2]
    for point, total, memories in summary:
        cells = total - memories
        print(f"handoff_power: {POINTS[point]:<30} {total:7.3f} mW, memories {memories:6.3f} mW (estimate), "
              f"standard cells {cells:6.3f} mW ({cells / full:.1%} of full load)")


if __name__ == "__main__":
    main()
