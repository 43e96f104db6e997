#!/usr/bin/env python3
# =============================================================================
# plant_faults.py : draws, plants and checks seeded design faults
# =============================================================================
import argparse
import csv
import difflib
import fnmatch
import os
import random
import re
import shutil
import signal
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TABLE = os.path.join(ROOT, "tests", "faults.tsv")
FIELDS = ["id", "file", "anchor", "occurrence", "operator", "check", "status", "note", "draw"]

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------
# Module files of each unit, as name patterns under rtl/. The shared modules
# (FIFOs, synchronizers, RAM wrappers, stream slices) belong to no unit.
UNITS = {
    "rgmii_mac":           ["rgmii_*", "mac_*"],
    "transport_engine":    ["transport_*"],
    "dma_mover":           ["dma_mover", "mover_*"],
    "xlate_slice":         ["xlate_slice"],
    "key_table":           ["key_table"],
    "registration_engine": ["registration_engine"],
    "fence_engine":        ["fence_engine"],
    "host_link":           ["host_link", "hlink_*", "host_rx_router", "reg_bridge"],
    "sram_ctrl":           ["sram_ctrl"],
    "host_arbiter":        ["host_arbiter"],
}


def unit_files(unit):
    names = sorted(name for name in os.listdir(os.path.join(ROOT, "rtl")) if name.endswith(".sv"))
    return ["rtl/" + name for name in names
            if any(fnmatch.fnmatch(name[:-3], pattern) for pattern in UNITS[unit])]


def unit_of(path):
    module = os.path.splitext(os.path.basename(path))[0]
    for unit, patterns in UNITS.items():
        if any(fnmatch.fnmatch(module, pattern) for pattern in patterns):
            return unit
    return "constraints" if path.endswith(".lpf") else "shared"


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
    for row in rows:
        row["draw"] = row.get("draw") or ""
    return rows


def save(rows):
    with open(TABLE, "w", newline="") as handle:
        writer = csv.DictWriter(handle, FIELDS, delimiter="\t", lineterminator="\n")
        writer.writeheader()
        for row in rows:
            writer.writerow(row)


# A module with a unit testbench of its own is checked there, every other
# module by the CI scenario of the top-level testbench.
def check_for(path):
    if path.endswith(".lpf"):
        return "pins"
    module = os.path.splitext(os.path.basename(path))[0]
    if os.path.exists(os.path.join(ROOT, "tests", "unit", module + "_tb.sv")):
        return "unit"
    return "tb"


# A draw depends on the text of the files, so the commit is recorded with it
def source_version():
    try:
        commit = subprocess.run(["git", "-C", ROOT, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", ROOT, "status", "--porcelain", "rtl", "constraints"],
                                 capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "an unknown commit"
    return commit + (" with local changes" if changed else "")


# Assertions and messages are checks, not design logic. --skip-checks leaves
# them out of a draw, and the rows drawn before it existed keep their draws.
CHECKER_LINE = re.compile(r"^\s*(assert|assume|cover|\$(display|error|fatal|warning|info))\b")


def draw(args):
    rows = load()
    rng = random.Random(args.seed)
    taken = {(row["file"], row["anchor"]) for row in rows}
    files = unit_files(args.unit) if args.unit else args.files
    if not files:
        sys.exit("draw: no files to draw from")
    command = "draw --count %d --seed %d " % (args.count, args.seed)
    command += "--unit " + args.unit if args.unit else "--files " + " ".join(args.files)
    command += " --skip-checks" if args.skip_checks else ""
    command += " on " + source_version()
    candidates = []
    for path in files:
        with open(os.path.join(ROOT, path)) as handle:
            lines = handle.read().splitlines()
        for line in lines:
            if args.skip_checks and CHECKER_LINE.match(line):
                continue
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
                     "operator": operator, "check": check_for(path), "status": "active", "note": "",
                     "draw": command})
        taken.add((path, anchor))
        next_id += 1
        added += 1
    if added < args.count:
        sys.exit("draw: only %d of %d faults found" % (added, args.count))
    save(rows)
    for row in rows[-added:]:
        print("%s %s %s %s check=%s: %s" % (row["id"], unit_of(row["file"]), row["file"], row["operator"],
                                            row["check"], row["anchor"]))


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


def plant(row, tree, shared=False):
    path = os.path.join(tree, row["file"])
    with open(path) as handle:
        lines = handle.read().splitlines()
    index, how = locate(lines, row["anchor"], row["file"], row["operator"])
    if index is None:
        raise RuntimeError("%s: anchor not found in %s" % (row["id"], row["file"]))
    mutated = mutate(row["operator"], lines[index])
    if mutated == lines[index]:
        raise RuntimeError("%s: operator %s does not apply to line %d" % (row["id"], row["operator"], index + 1))
    if shared:
        last = statement_end(lines, index)
        lines[index] = selected(row, joined(lines, index, last), joined([mutated] + lines[index + 1:], 0, last - index))
        for follow in range(index + 1, last + 1):
            lines[follow] = ""
    else:
        lines[index] = mutated
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return index + 1, how, mutated.strip()


# -----------------------------------------------------------------------------
# Shared testbench build
# -----------------------------------------------------------------------------
# Rows checked by the top-level testbench share one build when their line
# starts a whole statement. Each such statement becomes a choice between its
# planted and its own expression, made by the run-time fault number, so one
# build serves every row and each run plants exactly one fault. A statement
# continued on the next lines is joined onto the anchor line, and its other
# lines are left blank so that no line number moves. A row on any other line
# gets a build of its own.
SELECT = "fault_select::active == %d"
SELECT_PACKAGE = """package fault_select;
  int active = 0;
endpackage
"""
SELECT_INIT = """  initial void'($value$plusargs("fault=%d", fault_select::active));
"""


# A declaration keeps its own expression, because a parameter must stay constant
DECLARATION = re.compile(r"^\s*(localparam|parameter|typedef|logic|wire|reg|bit|byte|int|integer|longint|genvar|"
                         r"const|var|input|output|inout)\b")


def closing(text, start):
    """Index of the bracket that closes the one at start."""
    pairs = {"(": ")", "[": "]", "{": "}"}
    stack = []
    for index in range(start, len(text)):
        char = text[index]
        if char in pairs:
            stack.append(pairs[char])
        elif stack and char == stack[-1]:
            stack.pop()
            if not stack:
                return index
    return None


def assignment(text):
    """Index and length of the assignment operator at bracket depth zero."""
    depth = 0
    for index, char in enumerate(text):
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        elif depth == 0 and char == "<" and text[index + 1:index + 2] == "=":
            return index, 2
        elif depth == 0 and char == "=" and text[index - 1:index] not in ("=", "!", "<", ">") \
                and text[index + 1:index + 2] != "=":
            return index, 1
    return None


def split_statement(line):
    """(head, expression, tail) of an if condition or a one-line assignment."""
    match = re.match(r"^(\s*(?:end\s+)?(?:else\s+)?if\s*)\(", line)
    if match:
        start = match.end() - 1
        end = closing(line, start)
        if end is None:
            return None
        return line[:start + 1], line[start + 1:end], line[end:]
    code = line.partition("//")[0]
    if not code.rstrip().endswith(";") or code.count(";") != 1 or DECLARATION.match(code):
        return None
    found = assignment(code)
    if found is None:
        return None
    index, width = found
    end = code.rindex(";")
    return line[:index + width] + " ", code[index + width:end].strip(), line[end:]


STATEMENT_LINES = 8


def opens_statement(code):
    """True when a line starts an if condition or an assignment that goes on below."""
    match = re.match(r"^\s*(?:end\s+)?(?:else\s+)?if\s*\(", code)
    if match:
        return closing(code, match.end() - 1) is None
    return ";" not in code and not DECLARATION.match(code) and assignment(code) is not None


def statement_end(lines, index):
    """Index of the last line of the statement that starts on line index."""
    if not opens_statement(lines[index].partition("//")[0]):
        return index
    for last in range(index + 1, min(index + STATEMENT_LINES, len(lines))):
        if split_statement(joined(lines, index, last)) is not None:
            return last
    return index


def joined(lines, first, last):
    """Lines first to last as one line, comments dropped from all but the last."""
    parts = [lines[first].partition("//")[0].rstrip() if first < last else lines[first]]
    for index in range(first + 1, last + 1):
        code = lines[index] if index == last else lines[index].partition("//")[0]
        parts.append(code.strip())
    return " ".join(parts)


def selected(row, line, mutated):
    number = int(row["id"][1:])
    original = split_statement(line)
    planted = split_statement(mutated)
    if original is None or planted is None or original[0] != planted[0] or original[2] != planted[2]:
        raise RuntimeError("%s: line is not a whole statement" % row["id"])
    head, expression, tail = original
    return "%s(%s) ? (%s) : (%s)%s" % (head, SELECT % number, planted[1], expression, tail)


def shareable(row):
    if row["check"] != "tb":
        return False
    with open(os.path.join(ROOT, row["file"])) as handle:
        lines = handle.read().splitlines()
    index, _ = locate(lines, row["anchor"], row["file"], row["operator"])
    if index is None:
        return False
    last = statement_end(lines, index)
    planted = [mutate(row["operator"], lines[index])] + lines[index + 1:]
    try:
        selected(row, joined(lines, index, last), joined(planted, 0, last - index))
    except RuntimeError:
        return False
    return True


# A copy of the top-level testbench for one row is built without C++
# optimization. That build takes about two thirds of the CPU time of the
# -O1 build, and the CI scenario then runs about four times slower, which is
# the better trade for a single run. The shared build serves many runs and
# is built at -O1, the level of the bench itself. Each build uses one compile
# job, because two rows run at a time. A bench build takes longer than any
# check run, so a job that builds one is given BUILD_TIMEOUT on top of the
# check's time-out. The scenario ends at 450 us of simulated time on seed 1,
# so its watchdog is cut from 6,000 to 1,500 us to end a hung copy sooner.
# Exit status 90 marks a copy that does not build, so that it is not counted
# as caught.
NOT_BUILT = 90
TB_OPTIONS = "CXX_OPT=-O0 BUILD_JOBS=1 TIMEOUT=600 TIMEOUT_US=1500 SEED=1"
SHARED_OPTIONS = "CXX_OPT=-O1 BUILD_JOBS=1 TIMEOUT=600 TIMEOUT_US=1500 SEED=1"


def time_limit(kind, row, args):
    if kind == "build":
        return args.build_timeout
    if kind == "row" and row["check"] == "tb":
        return args.build_timeout + args.timeout
    return args.timeout


def check_command(row):
    if row["check"] == "unit":
        module = os.path.splitext(os.path.basename(row["file"]))[0]
        script = "make -s -C tests/unit %s" % module
        script += "; status=$?; grep -q '^unit: FAIL .* does not build' {log} && exit %d; exit $status" % NOT_BUILT
        return script
    if row["check"] == "tb":
        return ("make -s -C tb build %s || exit %d; make -s -C tb ci-scenario %s"
                % (TB_OPTIONS, NOT_BUILT, TB_OPTIONS))
    if row["check"] == "pins":
        return "make -s pins"
    raise RuntimeError("%s: unknown check %s" % (row["id"], row["check"]))


# First line of a check log that names the failure, a design assertion first
REASON = re.compile(r"^(FAIL\b|ERROR\b|%Error|%Fatal|unit: FAIL|pins?:|check_pins|.*FAIL)")


def reason(log):
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    found = [line for line in lines if re.search(r"%Error: .*Assertion failed", line)] or \
        [line for line in lines if REASON.match(line)]
    return found[0].strip()[:160] if found else "no failure line"


def copy_tree(tree):
    shutil.rmtree(tree, ignore_errors=True)
    shutil.copytree(ROOT, tree, ignore=shutil.ignore_patterns("build", ".git"), symlinks=True)
    os.makedirs(os.path.join(tree, "build"), exist_ok=True)


def start(script, tree, log):
    with open(log, "w") as handle:
        return subprocess.Popen(["bash", "-c", script.replace("{log}", log)], cwd=tree, stdout=handle,
                                stderr=subprocess.STDOUT, start_new_session=True)


def own_copy(row, base):
    tree = os.path.join(base, row["id"])
    copy_tree(tree)
    line, how, text = plant(row, tree)
    return tree, check_command(row), "%s:%d [%s]: %s" % (row["file"], line, how, text)


def shared_copy(rows, base):
    tree = os.path.join(base, "shared")
    copy_tree(tree)
    planted = {}
    for row in rows:
        line, how, text = plant(row, tree, shared=True)
        planted[row["id"]] = "%s:%d [%s]: %s" % (row["file"], line, how, text)
    package = os.path.join(tree, "rtl", "rnic_pkg.sv")
    with open(package) as handle:
        text = handle.read()
    with open(package, "w") as handle:
        handle.write(SELECT_PACKAGE + text)
    bench = os.path.join(tree, "tb", "tb_top.sv")
    with open(bench) as handle:
        text = handle.read()
    cut = text.rindex("endmodule")
    with open(bench, "w") as handle:
        handle.write(text[:cut] + SELECT_INIT + text[cut:])
    return tree, planted


# The bench build writes the tool output to its own log and only the make
# status to the job log
def build_errors(tree):
    log = os.path.join(tree, "build", "tb", "rtl", "build.log")
    if not os.path.exists(log):
        return ["no build log " + os.path.relpath(log, ROOT)]
    with open(log, errors="replace") as handle:
        lines = handle.read().splitlines()
    errors = [line for line in lines if re.match(r"^(%Error|.*error:|make: \*\*\*)", line)]
    return (errors or lines)[-5:] + ["build log " + os.path.relpath(log, ROOT)]


def alive(pid):
    try:
        os.kill(pid, 0)
    except OSError:
        return False
    return True


def run(args):
    table = load()
    rows = [row for row in table if row["status"] == "active" and (not args.id or row["id"] in args.id)]
    for row in table:
        if row["status"] != "active" and (not args.id or row["id"] in args.id):
            print("%-9s %s %s %s: %s" % (row["status"].upper(), row["id"], unit_of(row["file"]),
                                         row["operator"], row["note"]))
    if not rows:
        sys.exit("run: no active faults in the table")
    base = os.path.join(ROOT, "build", "faults")
    os.makedirs(base, exist_ok=True)
    results = []
    begin = time.time()

    # Jobs are (kind, row, tree, script, where); the shared build goes first
    jobs = []
    shared = [row for row in rows if shareable(row)] if not args.separate else []
    if shared:
        tree, planted = shared_copy(shared, base)
        jobs.append(("build", None, tree, "make -s -C tb build %s" % SHARED_OPTIONS, "shared build"))

    # Rows with a testbench build of their own take longest, so they start first
    for row in sorted(rows, key=lambda item: item["check"] != "tb"):
        if row in shared:
            continue
        try:
            tree, script, where = own_copy(row, base)
            jobs.append(("row", row, tree, script, where))
        except RuntimeError as error:
            print("MISSED %s: cannot plant: %s" % (row["id"], error))
            results.append((row, "MISSED", 0, "cannot plant"))

    running = []
    while jobs or running:
        slots = args.jobs - 1 if args.beside and alive(args.beside) else args.jobs
        while jobs and len(running) < max(slots, 1):
            kind, row, tree, script, where = jobs.pop(0)
            name = row["id"] if row else "shared-" + kind
            log = os.path.join(base, name + ".log")
            running.append((kind, row, tree, where, log, start(script, tree, log), time.time(),
                            time_limit(kind, row, args)))
        for entry in list(running):
            kind, row, tree, where, log, process, started, limit = entry
            seconds = time.time() - started
            if process.poll() is None:
                if seconds <= limit:
                    continue
                os.killpg(process.pid, signal.SIGKILL)
                process.wait()
            running.remove(entry)
            status = process.returncode if seconds <= limit else None

            # The shared build is followed by a run without a fault, then one run per row
            if kind == "build":
                if status == 0:
                    print("shared build of %d rows done, %.0f s" % (len(shared), seconds))
                    scenario = "make -s -C tb ci-scenario %s CI_ARGS=+fault=%%d" % SHARED_OPTIONS
                    jobs[0:0] = [("control", None, tree, scenario % 0, "no fault")] + \
                                [("shared", row, tree, scenario % int(row["id"][1:]), planted[row["id"]])
                                 for row in shared]
                elif status is None:
                    # Builds of their own for every shared row would take far longer still
                    print("faults: FAIL shared build timed out after %d s" % limit)
                    for row in shared:
                        results.append((row, "NOT-BUILT", seconds, "shared build timed out"))
                else:
                    print("faults: shared build failed (exit status %d), so each of its rows is built on its own"
                          % status)
                    for line in build_errors(tree):
                        print("    " + line)
                    for row in shared:
                        copy, script, where = own_copy(row, base)
                        jobs.append(("row", row, copy, script, where))
                continue
            if kind == "control":
                if status != 0:
                    print("faults: FAIL the shared build fails the scenario with no fault planted: %s" % reason(log))
                    results.append(({"id": "F00", "file": "", "operator": "none", "check": "tb"}, "CONTROL",
                                    seconds, reason(log)))
                else:
                    print("shared build passes with no fault planted, %.0f s" % seconds)
                continue

            if status is None:
                verdict, why = "MISSED", "check timed out after %d s" % limit
            elif status == NOT_BUILT:
                verdict, why = "NOT-BUILT", reason(log)
            elif status != 0:
                verdict, why = "CAUGHT", reason(log)
            else:
                verdict, why = "MISSED", "check passed"
            results.append((row, verdict, seconds, why))
            print("%s %s %s %s check=%s%s %.0f s: %s" % (verdict, row["id"], unit_of(row["file"]), row["operator"],
                                                        row["check"], " (shared)" if kind == "shared" else "",
                                                        seconds, where))
            print("    %s" % why)
        time.sleep(1)

    with open(os.path.join(base, "summary.tsv"), "w") as handle:
        handle.write("id\tunit\toperator\tcheck\tverdict\tseconds\treason\n")
        for row, verdict, seconds, why in sorted(results, key=lambda item: item[0]["id"]):
            handle.write("%s\t%s\t%s\t%s\t%s\t%.0f\t%s\n" % (row["id"], unit_of(row["file"]), row["operator"],
                                                              row["check"], verdict, seconds, why))

    # A miss listed in the known failures is a known gap of its check and
    # does not fail the run, but a listed fault that is now caught does.
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    import known_failures
    status = 0
    for row, verdict, seconds, why in results:
        listed = row["check"] in known_failures.known("fault", row["id"])
        if verdict == "MISSED" and listed:
            print("faults: known miss %s, %s does not catch it" % (row["id"], row["check"]))
        elif verdict == "CAUGHT" and listed:
            print("faults: FAIL %s is listed as a known miss and is now caught, so remove it from the list" % row["id"])
            status = 1
        elif verdict != "CAUGHT":
            status = 1
    verdicts = [result[1] for result in results]
    print("faults: %d caught, %d missed, %d not built, %.0f s" % (verdicts.count("CAUGHT"), verdicts.count("MISSED"),
                                                               verdicts.count("NOT-BUILT"), time.time() - begin))
    sys.exit(status)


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
    sys.stdout.reconfigure(line_buffering=True)
    parser = argparse.ArgumentParser()
    sub = parser.add_subparsers(dest="command", required=True)
    p_draw = sub.add_parser("draw")
    p_draw.add_argument("--count", type=int, required=True)
    p_draw.add_argument("--seed", type=int, required=True)
    scope = p_draw.add_mutually_exclusive_group(required=True)
    scope.add_argument("--files", nargs="+")
    scope.add_argument("--unit", choices=sorted(UNITS))
    p_draw.add_argument("--skip-checks", action="store_true", help="leave assertion and message lines out")
    p_run = sub.add_parser("run")
    p_run.add_argument("--jobs", type=int, default=2)
    p_run.add_argument("--timeout", type=int, default=1500, help="seconds for the check of one row")
    p_run.add_argument("--build-timeout", type=int, default=5400, help="seconds allowed for a testbench build")
    p_run.add_argument("--id", nargs="*")
    p_run.add_argument("--separate", action="store_true", help="one build for every row, none shared")
    p_run.add_argument("--beside", type=int, help="process that takes one of the jobs while it runs")
    p_show = sub.add_parser("show")
    p_show.add_argument("id")
    args = parser.parse_args()
    {"draw": draw, "run": run, "show": show}[args.command](args)


if __name__ == "__main__":
    main()
