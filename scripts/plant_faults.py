#!/usr/bin/env python3
# =============================================================================
# plant_faults.py : draws, plants and checks seeded design faults
# =============================================================================
import argparse
import csv
import difflib
import os
import random
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults.tsv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note"]

# -----------------------------------------------------------------------------
# Operators
# -----------------------------------------------------------------------------
RTL_OPERATORS = {
    "eq_to_ne":      (r"==", "!="),
    "ne_to_eq":      (r"!=", "=="),
    "land_to_lor":   (r"&&", "||"),
    "lor_to_land":   (r"\|\|", "&&"),
    "plus_to_minus": (r"(?<![+\-'])\+(?![+:=])", "-"),
    "lt_to_le":      (r"(?<![<])<(?![<=])", "<="),
    "negate_if":     (r"\bif \((.*)\)", None),
}

LPF_OPERATORS = {
    "lpf_io_type":   (r"IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33"),
    "lpf_frequency": (r"FREQUENCY\s+(PORT|NET)\s+(\"[^\"]+\"|\S+)\s+([0-9.]+) MHz", None),
    "lpf_site":      (r"LOCATE COMP\s+(\"[^\"]+\"|\S+)\s+SITE \"([A-Z]+)([0-9]+)\"", None),
}


def applicable(path, line):
    ops = LPF_OPERATORS if path.endswith(".lpf") else RTL_OPERATORS
    stripped = line.strip()
    if not stripped or stripped.startswith("//") or stripped.startswith("#"):
        return []
    return [name for name, (pattern, _) in ops.items() if re.search(pattern, line)]


def mutate(operator, line):
    if operator in RTL_OPERATORS:
        pattern, replacement = RTL_OPERATORS[operator]
        if operator == "negate_if":
            return re.sub(pattern, lambda m: "if (!(" + m.group(1) + "))", line, count=1)
        return re.sub(pattern, replacement, line, count=1)
    if operator == "lpf_io_type":
        return line.replace("IO_TYPE=LVCMOS25", "IO_TYPE=LVCMOS33", 1)
    if operator == "lpf_frequency":
        pattern = LPF_OPERATORS[operator][0]
        return re.sub(pattern, lambda m: "FREQUENCY %s %s %s MHz" % (
            m.group(1), m.group(2), "%g" % (float(m.group(3)) / 2)), line, count=1)
    if operator == "lpf_site":
        pattern = LPF_OPERATORS[operator][0]
        return re.sub(pattern, lambda m: 'LOCATE COMP %s SITE "%s%d"' % (
            m.group(1), m.group(2), int(m.group(3)) + 1), line, count=1)
    raise ValueError("unknown operator " + operator)


# -----------------------------------------------------------------------------
# Table
# -----------------------------------------------------------------------------
def load():
    if not os.path.exists(TABLE):
        return []
    with open(TABLE, newline="") as handle:
        rows = [row for row in csv.DictReader(handle, delimiter="\t") if not row["id"].startswith("#")]
    return rows


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


def check_for(path):
    return "pins" if path.endswith(".lpf") else "unit"


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    candidates = []
    for path in args.files:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            for operator in applicable(path, line):
                candidates.append((path, line, operator))
    rng.shuffle(candidates)
    next_id = 1 + max([int(row["id"][1:]) for row in rows] or [0])
    added = 0
    for path, line, operator in candidates:
        if added == args.count:
            break
        anchor = line.strip()
        if (path, anchor) in taken:
            continue
        with open(os.path.join(ROOT, path)) as handle:
            occurrence = [l.strip() for l in handle.read().splitlines()].count(anchor)
        if occurrence != 1:
            continue
        rows.append({"id": "F%02d" % next_id, "file": path, "anchor": anchor, "occurrence": "1",
                     "operator": operator, "check": check_for(path), "status": "active", "note": ""})
        taken.add((path, anchor))
        next_id += 1
        added += 1
    if added < args.count:
        sys.exit("draw: only %d of %d faults found" % (added, args.count))
    save(rows)
    for row in rows[-added:]:
        print("%s %s %s: %s" % (row["id"], row["file"], row["operator"], row["anchor"]))


# -----------------------------------------------------------------------------
# Planting
# -----------------------------------------------------------------------------
def locate(lines, anchor, path="", operator=None):
    """Index of the anchor line, or of the closest line when it was rewritten."""
    stripped = [line.strip() for line in lines]
    if anchor in stripped:
        return stripped.index(anchor), "exact"
    scores = [(difflib.SequenceMatcher(None, anchor, line).ratio(), index)
              for index, line in enumerate(stripped)
              if operator is None or operator in applicable(path, lines[index])]
    if not scores:
        return None, "lost"
    best, index = max(scores)
    if best < 0.6:
        return None, "lost"
    return index, "followed (%.2f)" % best


def plant(row, tree):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().splitlines()
    index, how = locate(lines, row["anchor"], row["file"], row["operator"])
    if index is None:
        raise RuntimeError("%s: anchor not found in %s" % (row["id"], row["file"]))
    mutated = mutate(row["operator"], lines[index])
    if mutated == lines[index]:
        raise RuntimeError("%s: operator %s does not apply to line %d" % (row["id"], row["operator"], index + 1))
    lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return index + 1, how, mutated.strip()


CHECKS = {
    "tb":   ["make", "-s", "-C", "tb", "ci"],
    "unit": ["make", "-s", "-C", "tests/unit", "all"],
    "pins": ["make", "-s", "pins"],
}


def check_command(row):
    if row["check"] == "unit":
        module = os.path.splitext(os.path.basename(row["file"]))[0]
        return ["make", "-s", "-C", "tests/unit", module]
    return CHECKS[row["check"]]


def run_one(row, base):
    tree = os.path.join(base, row["id"])
    shutil.rmtree(tree, ignore_errors=True)
    ignore = shutil.ignore_patterns("build", ".git")
    shutil.copytree(ROOT, tree, ignore=ignore, symlinks=True)
    os.makedirs(os.path.join(tree, "build"), exist_ok=True)
    line, how, text = plant(row, tree)
    log = os.path.join(base, row["id"] + ".log")
    with open(log, "w") as handle:
        process = subprocess.Popen(check_command(row), cwd=tree, stdout=handle, stderr=subprocess.STDOUT)
    return process, line, how, text, log


def run(args):
    rows = [row for row in load() if row["status"] == "active" and (not args.id or row["id"] in args.id)]
    if not rows:
        sys.exit("run: no active faults in the table")
    base = os.path.join(ROOT, "build", "faults")
    os.makedirs(base, exist_ok=True)
    caught = missed = 0
    pending = list(rows)
    running = []
    while pending or running:
        while pending and len(running) < args.jobs:
            row = pending.pop(0)
            try:
                running.append((row,) + run_one(row, base) + (time.time(),))
            except RuntimeError as error:
                print("MISSED %s: cannot plant: %s" % (row["id"], error))
                missed += 1
        for entry in list(running):
            row, process, line, how, text, log, start = entry
            if process.poll() is None:
                if time.time() - start > args.timeout:
                    process.kill()
                    process.wait()
                    print("MISSED %s: check timed out" % row["id"])
                    missed += 1
                    running.remove(entry)
                continue
            running.remove(entry)
            verdict = "CAUGHT" if process.returncode != 0 else "MISSED"
            if process.returncode == 0:
                missed += 1
            else:
                caught += 1
            print("%s %s %s:%d %s [%s] check=%s: %s" % (verdict, row["id"], row["file"], line,
                                                       row["operator"], how, row["check"], text))
        time.sleep(1)
    print("faults: %d caught, %d missed" % (caught, missed))
    sys.exit(1 if missed else 0)


def show(args):
    for row in load():
        if row["id"] == args.id:
            with open(os.path.join(ROOT, row["file"])) as handle:
                lines = handle.read().splitlines()
            index, how = locate(lines, row["anchor"], row["file"], row["operator"])
            print("line %s (%s)" % (None if index is None else index + 1, how))
            if index is not None:
                print("- " + lines[index].strip())
                print("+ " + mutate(row["operator"], lines[index]).strip())


def main():
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--seed", type=int, required=True)
    p_draw.add_argument("--files", nargs="+", required=True)
    p_run = sub.add_parser("run")
    p_run.add_argument("--jobs", type=int, default=3)
    p_run.add_argument("--timeout", type=int, default=1500)
    p_run.add_argument("--id", nargs="*")
    p_show = sub.add_parser("show")
    p_show.add_argument("id")
    args = parser.parse_args()
    {"draw": draw, "run": run, "show": show}[args.command](args)


if __name__ == "__main__":
    main()
