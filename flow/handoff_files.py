#!/usr/bin/env python3
"""Inputs and contents of the hand-off folder."""
import argparse
import hashlib
import json
import os
import subprocess
import sys


def fail(message):
    sys.exit(f"handoff_files: {message}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# INPUTS
# Sign-off's parasitics are used only if its run read this very DEF and extracted every corner.
def parasitics_problem(args):
    report_path = os.path.join(args.signoff, "report.json")
    if not os.path.isfile(report_path):
        return f"{report_path} is missing", None
    with open(report_path) as handle:
        report = json.load(handle)
    def_sum = sha256(args.def_file)
    if report.get("inputs", {}).get(args.def_key) != def_sum:
        return f"{report_path} was not made from {args.def_file} as it is now", report
    parasitics = report.get("checks", {}).get("parasitics", {}).get("status")
    if parasitics != "pass":
        return f"{report_path} has no passed parasitics check ({parasitics})", report
    for corner in args.corners:
        spef = os.path.join(args.signoff, "parasitics", corner + ".spef")
        if not os.path.isfile(spef):
            return f"{spef} is missing", report
    return None, report


def fresh(args):
    problem, _ = parasitics_problem(args)
    if problem:
        print(f"handoff: {problem}, so sign-off extracts the parasitics again")
        sys.exit(1)


def inputs(args):
    for path in args.files:
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            fail(f"{path} is missing or empty")
    problem, report = parasitics_problem(args)
    if problem:
        fail(problem)
    def_sum = sha256(args.def_file)
    commit = subprocess.run(["git", "rev-parse", "--short=7", "HEAD"], capture_output=True, text=True)
    if commit.returncode != 0:
        fail("the checkout's commit is unknown")
    dirty = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"], capture_output=True, text=True)
    state = " with changes" if dirty.stdout.strip() else ""
    print(f"checkout {commit.stdout.strip()}{state},\n#   DEF sha256 {def_sum[:16]}, "
          f"parasitics of sign-off's run in {args.signoff}")


# CONTENTS
VIEWS = [
    ("hstx.gds", "layout, merged stream", "-"),
    ("hstx.lef", "abstract with antenna figures", "-"),
    ("hstx.v", "netlist without supply pins", "-"),
    ("hstx.pg.v", "netlist with supply pins", "-"),
]


def describe(name):
    for view, what, corner in VIEWS:
        if name == view:
            return what, corner
    stem, extension = os.path.splitext(name)
    parts = stem.split("_")
    if extension == ".lib" and len(parts) == 2:
        return "timing model, mode func", parts[1]
    if extension == ".lib" and len(parts) == 3 and parts[1] == "shift":
        return "timing model, mode shift", parts[2]
    if extension == ".spef" and len(parts) == 2:
        return "parasitics of sign-off's extraction", parts[1]
    if extension == ".sdc" and len(parts) == 3:
        return f"constraints, mode {parts[1]}", parts[2]
    if name.startswith("power/") and extension == ".rpt":
        return "power report", "typ"
    if name.startswith("power/") and extension == ".saif":
        return "activity over the report's span", "-"
    fail(f"no description for {name}")


def manifest(args):
    rows = []
    for root, _, files in os.walk(args.folder):
        for file in files:
            path = os.path.join(root, file)
            name = os.path.relpath(path, args.folder)
            if name == "manifest.tsv":
                continue
            what, corner = describe(name)
            rows.append((name, what, corner, os.path.getsize(path), sha256(path)))
    if not rows:
        fail(f"{args.folder} is empty")
    rows.sort()
    with open(os.path.join(args.folder, "manifest.tsv"), "w") as handle:
        handle.write("file\tview\tcorner\tbytes\tsha256\n")
        for row in rows:
            handle.write("\t".join(str(value) for value in row) + "\n")
    for name, what, corner, size, _ in rows:
        print(f"handoff: {name:<26} {corner:<5} {size:>11,} bytes  {what}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    for name in ("inputs", "fresh"):
        check = commands.add_parser(name)
        check.add_argument("--signoff", required=True)
        check.add_argument("--def", dest="def_file", required=True)
        check.add_argument("--def-key", required=True)
        check.add_argument("--corners", nargs="+", required=True)
        check.add_argument("--files", nargs="+", default=[])
    listing = commands.add_parser("manifest")
    listing.add_argument("folder")
    args = parser.parse_args()
    if args.command == "inputs":
        inputs(args)
    elif args.command == "fresh":
        fresh(args)
    else:
        manifest(args)


if __name__ == "__main__":
    main()
