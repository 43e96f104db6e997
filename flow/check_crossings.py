#!/usr/bin/env python3
# =============================================================================
# check_crossings.py : routed clock crossing delays against clock periods
# =============================================================================
"""Bound every routed clock crossing by the period of the faster clock.

nextpnr reports the worst path for each pair of clocks, so a pair whose worst
path fits bounds all of its paths. Paths to or from <async> are reset and
pin paths and are not crossings.
"""
import json
import sys


def main(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
        fmax = report["fmax"]
        paths = report["critical_paths"]
    except (OSError, ValueError, KeyError) as error:
        print(f"check_crossings: error: cannot read {path}: {error}")
        return 2

    periods = {name: 1000.0 / value["constraint"] for name, value in fmax.items()}
    failures = 0
    crossings = 0
    print(f"{'from':<42} {'to':<42} {'delay ns':>9} {'limit ns':>9}")
    for item in paths:
        source = item["from"].split(" ", 1)[-1]
        target = item["to"].split(" ", 1)[-1]
        if source == target or "<async>" in (item["from"], item["to"]):
            continue
        if source not in periods or target not in periods:
            print(f"check_crossings: FAIL: no clock constraint for {source} or {target}")
            failures += 1
            continue
        crossings += 1
        delay = sum(step["delay"] for step in item["path"])
        limit = min(periods[source], periods[target])
        verdict = "" if delay <= limit else "  FAIL"
        print(f"{source:<42} {target:<42} {delay:>9.2f} {limit:>9.2f}{verdict}")
        if delay > limit:
            failures += 1
    print(f"check_crossings: {crossings} clock pairs, {failures} failures")
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: check_crossings.py REPORT_JSON")
        sys.exit(2)
    sys.exit(main(sys.argv[1]))
