#!/usr/bin/env python3
# =============================================================================
# check_crossings.py : routed clock crossing delays against clock periods
# =============================================================================
import json
import sys

# Read data is captured on sram_clk_shift, 5 ns after sram_clk, and moves to
# sram_clk on the next edge. The two clocks come from one PLL, so this is a
# synchronous transfer whose limit is the phase gap less the skew between the
# two global networks (assumed 0.5 ns), not the period. Hold is met by the
# same gap, because each launch edge is 5 ns after the previous capture edge.
PHASE_GAP_NS = {
    ("sram_clk_shift", "sram_clk"): 5.0,
    ("sram_clk", "sram_clk_shift"): 5.0,
}
SKEW_ASSUMED_NS = 0.5


def clock_name(net):
    return net.replace("$glbnet$", "").split("$")[0]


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
        gap = PHASE_GAP_NS.get((clock_name(source), clock_name(target)))
        if gap is not None:
            limit = gap - SKEW_ASSUMED_NS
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
