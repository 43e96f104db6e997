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


def main():
    if len(sys.argv) != 4 or sys.argv[1] != "unit":
        sys.exit("usage: known_failures.py unit NAME LOG")
    kind, name, path = sys.argv[1:]
    with open(path) as handle:
        log = handle.read()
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
