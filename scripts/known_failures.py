#!/usr/bin/env python3
# =============================================================================
# known_failures.py : judges a test log against the known-failure list
# =============================================================================
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
LIST = os.path.join(ROOT, "tests", "known_failures.txt")


def known(kind, name):
    entries = set()
    with open(LIST) as handle:
        for line in handle:
            line = line.split("#", 1)[0].rstrip()
            if not line:
                continue
            fields = line.split(None, 2)
            if len(fields) != 3:
                sys.exit("known_failures.py: bad line in tests/known_failures.txt: " + line)
            if fields[0] == kind and fields[1] == name:
                entries.add(fields[2].strip())
    return entries


def unit_failures(log):
    """Checks with failures or never run, from the summary table of a unit log."""
    failed = set()
    in_table = False
    for line in log.splitlines():
        if re.match(r"^check\s+passed\s+failed", line):
            in_table = True
            continue
        if line.startswith("RESULT"):
            break
        if not in_table or not line.strip():
            continue
        tokens = line.split()
        if tokens[-3:] == ["not", "run", "-"]:
            failed.add(" ".join(tokens[:-3]))
        elif len(tokens) >= 3 and tokens[-1].isdigit() and tokens[-2].isdigit():
            if tokens[-1] != "0":
                failed.add(" ".join(tokens[:-2]))
        else:
            sys.exit("known_failures.py: unparsed line in the check table: " + line)
    return failed


def bench(name, log):
    """Top-level testbench: every FAIL line must match a listed pattern."""
    if not re.search(r"^\d+ passed, \d+ failed", log, re.M):
        print("tb: FAIL %s, the run ended without its closing line" % name)
        return 1
    messages = [re.sub(r"^FAIL\s+\d+:\s*", "", line).strip()
                for line in log.splitlines() if line.startswith("FAIL ")]
    patterns = sorted(known("tb", name))
    status = 0
    for message in messages:
        match = [pattern for pattern in patterns if re.search(pattern, message)]
        if match:
            print("tb: known failure %s: %s" % (name, message))
        else:
            print("tb: FAIL %s: %s" % (name, message))
            status = 1
    for pattern in patterns:
        if not any(re.search(pattern, message) for message in messages):
            print("tb: FAIL %s, listed failure \"%s\" now passes, so remove it from the list" % (name, pattern))
            status = 1
    return status


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("unit", "tb"):
        sys.exit("usage: known_failures.py unit|tb NAME LOG")
    kind, name, path = sys.argv[1:]
    with open(path) as handle:
        log = handle.read()
    if kind == "tb":
        return bench(name, log)
    if not re.search(r"^check\s+passed\s+failed", log, re.M):
        print("%s: FAIL %s, no check table in its log" % (kind, name))
        return 1
    failed = unit_failures(log)
    expected = known(kind, name)
    unknown = sorted(failed - expected)
    fixed = sorted(expected - failed)
    for check in sorted(failed & expected):
        print("%s: known failure %s: %s" % (kind, name, check))
    for check in fixed:
        print("%s: FAIL %s, listed failure \"%s\" now passes, so remove it from the list" % (kind, name, check))
    for check in unknown:
        print("%s: FAIL %s: %s" % (kind, name, check))
    return 1 if unknown or fixed else 0


if __name__ == "__main__":
    sys.exit(main())
