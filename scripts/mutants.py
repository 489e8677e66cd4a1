#!/usr/bin/env python3
"""Planted-bug check: draws faults into copies of the design and shows that CI catches each.

`draw` appends rows to the mutant table, choosing lines at random and each line's fault
from the fixed operator list below. `run` applies every row to its own copy of the tree,
runs the check that covers the file, and fails unless each live row is caught.
"""

import argparse
import concurrent.futures
import csv
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "cases", "mutants.tsv")
FIELDS = ["id", "seed", "file", "line", "operator", "original", "mutant", "check", "status"]
TREE = ["Makefile", "rtl", "model", "tests", "mk", "scripts", "constraints", "doc", "flow"]

# files under test and the make target that must catch a fault in them
CHECKS = [
    ("rtl/reduce/", "test-reduce-lane REDUCE_TB_BEATS=200000"),
    ("model/ref/ar_ref.cc", "test-model"),
    ("constraints/", "test-pins"),
    ("rtl/link/link_mac", "test-link-mac"),
    ("rtl/ring/", "test-ring"),
    ("rtl/ctrl/", "test-ctrl"),
    ("rtl/host/", "test-host"),
]

# fault operators: name, pattern, replacement (Python regex on one line)
SV_OPERATORS = [
    ("arith-swap", r"(?<=[\w\)\]]) \+ (?=[\w\(])", " - "),
    ("arith-swap", r"(?<=[\w\)\]]) - (?=[\w\(])", " + "),
    ("relation-flip", r" == ", " != "),
    ("relation-flip", r" != ", " == "),
    ("boundary-shift", r"(?<=[\w\)\]]) < (?=[\w\(])", " <= "),
    ("boundary-shift", r"(?<=[\w\)\]]) > (?=[\w\(])", " >= "),
    ("logic-swap", r" && ", " || "),
    ("logic-swap", r" \|\| ", " && "),
    ("bit-flip", r"1'b0", "1'b1"),
    ("bit-flip", r"1'b1", "1'b0"),
    ("constant-bump", r"(?<![\w'.])([1-9][0-9]*)(?![\w'.])", None),
]
LPF_OPERATORS = [
    ("io-type-swap", r"IO_TYPE=LVDS;", "IO_TYPE=LVCMOS25;"),
    ("io-type-swap", r"IO_TYPE=LVCMOS18;", "IO_TYPE=LVCMOS33;"),
    ("io-type-swap", r"IO_TYPE=LVCMOS33;", "IO_TYPE=LVCMOS18;"),
    ("site-move", r'SITE "([A-Z]+)([0-9]+)"', None),
    ("frequency-halve", r"(\d+) MHz;", None),
]


def operators_for(path):
    return LPF_OPERATORS if path.endswith(".lpf") else SV_OPERATORS


def apply_operator(operator, line, marker):
    """Returns the mutated line, or None when the operator does not apply."""
    name, pattern, replacement = operator
    match = re.search(pattern, line)
    if not match:
        return None
    # no faults in comments
    comment = line.find(marker)
    if comment >= 0 and match.start() >= comment:
        return None
    if name == "constant-bump":
        value = int(match.group(1))
        return line[:match.start(1)] + str(value + 1) + line[match.end(1):]
    if name == "site-move":
        row = int(match.group(2))
        return line[:match.start(2)] + str(row + 1) + line[match.end(2):]
    if name == "frequency-halve":
        value = int(match.group(1))
        return line[:match.start(1)] + str(value // 2) + line[match.end(1):]
    return line[:match.start()] + replacement + line[match.end():]


def read_table():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader((l for l in handle if not l.startswith("#")),
                                               delimiter="\t")]
    return rows


def write_table(rows):
    with open(TABLE, "w", newline="") as handle:
        handle.write("# Planted faults, drawn by scripts/mutants.py draw; rows are only added.\n")
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        writer.writerows(rows)


def source_files(prefix):
    path = os.path.join(ROOT, prefix)
    if os.path.isfile(path):
        return [prefix]
    if not os.path.isdir(path):
        folder, start = os.path.split(prefix)
        names = sorted(os.listdir(os.path.join(ROOT, folder)))
        return [os.path.join(folder, n) for n in names
                if n.startswith(start) and n.endswith((".sv", ".lpf", ".cc"))]
    found = []
    for folder, _, names in os.walk(path):
        for name in sorted(names):
            if name.endswith((".sv", ".lpf", ".cc")):
                found.append(os.path.relpath(os.path.join(folder, name), ROOT))
    return sorted(found)


def draw(count, seed, only):
    rows = read_table()
    rng = random.Random(seed)
    next_id = max([int(r["id"]) for r in rows], default=0) + 1
    taken = {(r["file"], r["line"]) for r in rows}
    checks = [c for c in CHECKS if not only or c[0].startswith(only)]
    added = 0
    attempts = 0
    while added < count and attempts < 10000:
        attempts += 1
        prefix, check = checks[added % len(checks)] if added < len(checks) else rng.choice(checks)
        files = source_files(prefix)
        if not files:
            continue
        path = rng.choice(files)
        lines = open(os.path.join(ROOT, path)).read().split("\n")
        number = rng.randrange(len(lines)) + 1
        if (path, str(number)) in taken:
            continue
        operator = rng.choice(operators_for(path))
        marker = "#" if path.endswith(".lpf") else "//"
        mutant = apply_operator(operator, lines[number - 1], marker)
        if mutant is None:
            continue
        rows.append({"id": str(next_id), "seed": str(seed), "file": path, "line": str(number),
                     "operator": operator[0], "original": lines[number - 1].strip(),
                     "mutant": mutant.strip(), "check": check, "status": "drawn"})
        taken.add((path, str(number)))
        next_id += 1
        added += 1
    if added < count:
        sys.exit(f"mutants: drew only {added} of {count} rows")
    write_table(rows)
    print(f"mutants: {added} rows added with seed {seed}")


def run_row(row, work):
    folder = os.path.join(work, f"mutant{row['id']}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    for entry in TREE:
        source = os.path.join(ROOT, entry)
        if os.path.isdir(source):
            shutil.copytree(source, os.path.join(folder, entry), symlinks=True)
        elif os.path.exists(source):
            shutil.copy2(source, os.path.join(folder, entry))
    path = os.path.join(folder, row["file"])
    if not os.path.exists(path):
        return row, "gone", "file no longer exists"
    lines = open(path).read().split("\n")
    number = int(row["line"])
    if number > len(lines) or lines[number - 1].strip() != row["original"]:
        return row, "gone", "line no longer matches the table"
    indent = lines[number - 1][: len(lines[number - 1]) - len(lines[number - 1].lstrip())]
    lines[number - 1] = indent + row["mutant"]
    open(path, "w").write("\n".join(lines))
    log = os.path.join(folder, "check.log")
    command = f"make -C {folder} BUILD={folder}/build {row['check']}"
    try:
        result = subprocess.run(command, shell=True, stdout=open(log, "w"),
                                stderr=subprocess.STDOUT, timeout=1200)
    except subprocess.TimeoutExpired:
        return row, "caught", "check timed out"
    text = open(log, errors="replace").read()
    if result.returncode == 0:
        return row, "missed", "check passed on the faulty copy"
    if re.search(r"^%Error(?!.*Assertion)", text, re.M) and "passed," not in text:
        return row, "no-build", "faulty copy does not build"
    last = [l for l in text.split("\n") if l.strip()][-3:]
    return row, "caught", " | ".join(last)[-160:]


def run(jobs, work, keep):
    rows = read_table()
    if len(rows) < 3:
        sys.exit("mutants: fewer than three rows in the table")
    os.makedirs(work, exist_ok=True)
    results = []
    with concurrent.futures.ThreadPoolExecutor(jobs) as pool:
        for row, outcome, detail in pool.map(lambda r: run_row(r, work), rows):
            shown = outcome
            if row["status"].startswith("equivalent"):
                shown = f"{outcome}, listed as equivalent and not counted"
            print(f"mutant {row['id']:>3} {row['file']}:{row['line']} {row['operator']}: {shown} ({detail})")
            results.append((row, outcome))
    if not keep:
        shutil.rmtree(work, ignore_errors=True)
    live = [(r, o) for r, o in results if not r["status"].startswith("equivalent") and o not in ("gone", "no-build")]
    missed = [r for r, o in live if o != "caught"]
    caught = [r for r, o in live if o == "caught"]
    constraint = [r for r in caught if r["file"].startswith(("constraints/", "flow/"))]
    print(f"mutants: {len(caught)} caught, {len(missed)} missed, "
          f"{len(results) - len(live)} gone, not building or equivalent")
    if missed:
        sys.exit("mutants: planted faults went unnoticed")
    if len(caught) < 3 or not constraint:
        sys.exit("mutants: need three caught faults, one of them in constraints or flow settings")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    sub = parser.add_subparsers(dest="command", required=True)
    draw_parser = sub.add_parser("draw")
    draw_parser.add_argument("--count", type=int, default=3)
    draw_parser.add_argument("--seed", type=int, default=int(time.time()))
    draw_parser.add_argument("--only", default="")
    run_parser = sub.add_parser("run")
    run_parser.add_argument("--jobs", type=int, default=4)
    run_parser.add_argument("--work", default=os.path.join(ROOT, "build", "mutants"))
    run_parser.add_argument("--keep", action="store_true")
    arguments = parser.parse_args()
    if arguments.command == "draw":
        draw(arguments.count, arguments.seed, arguments.only)
    else:
        run(arguments.jobs, arguments.work, arguments.keep)


if __name__ == "__main__":
    main()
