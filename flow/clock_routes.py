# =============================================================================
# clock_routes.py : routed clock resources, run by nextpnr after routing
# =============================================================================
# Every net that reaches a clock pin is listed with the wires on the path to
# each clock pin. A path to an I/O register or gearbox clock, or to a PLL or
# edge clock input, must not use general routing, because a fabric-routed I/O
# clock has no predictable phase. A clock net with clock pins but no routed
# wires is also a failure: nextpnr has left a user global buffer unrouted
# before without an error.
import os
import re

GENERAL_WIRE = re.compile(r"^[HV]0[0-9][NSEWTBLR]\d+$|^[HV]00[TBLR]\d+$")
CLOCK_PORTS = {"CLK", "SCLK", "ECLK", "CLKI", "ECLKI"}
STRICT_CELLS = {"IOLOGIC", "SIOLOGIC", "EHXPLLL", "ECLKSYNCB", "CLKDIVF", "DCCA", "TRELLIS_ECLKBUF"}


def leaf(wire):
    return str(wire).split("/")[-1]


report = []
failures = []

for name, net in ctx.nets:
    # The binding's iterators only work in a plain for statement
    users = []
    for user in net.users:
        if user.cell is not None and user.port in CLOCK_PORTS:
            users.append(user)
    if not users:
        continue

    # Wire to the pip that drives it
    uphill = {}
    for item in net.wires:
        uphill[str(item[0])] = item[1].pip

    driver = net.driver.cell.type if net.driver.cell is not None else "pad"
    worst_strict = 0
    worst_fabric = 0
    unrouted = 0
    strict_kinds = set()
    for user in users:
        wire = ctx.getBelPinWire(user.cell.bel, user.port)
        if str(wire) not in uphill:
            unrouted += 1
            continue
        general = 0
        steps = 0
        while steps < 10000:
            pip = uphill.get(str(wire))
            if pip is None:
                break
            wire = ctx.getPipSrcWire(pip)
            if GENERAL_WIRE.match(leaf(wire)):
                general += 1
            steps += 1
        if user.cell.type in STRICT_CELLS:
            strict_kinds.add(f"{user.cell.type}.{user.port}")
            worst_strict = max(worst_strict, general)
        else:
            worst_fabric = max(worst_fabric, general)

    report.append(f"{name:<44} {driver:<15} {len(users):>5} {worst_strict:>7} {worst_fabric:>7} {unrouted:>9}  "
                  f"{' '.join(sorted(strict_kinds))}")
    if worst_strict:
        failures.append(f"{name}: {worst_strict} general routing wires on the path to {', '.join(sorted(strict_kinds))}")
    if unrouted:
        failures.append(f"{name}: {unrouted} of {len(users)} clock pins have no routed wire")

out_path = os.environ.get("CLOCK_ROUTES_OUT", "clock_routes.txt")
with open(out_path, "w") as handle:
    handle.write(f"{'net':<44} {'driver':<15} {'pins':>5} {'io/pll':>7} {'fabric':>7} {'unrouted':>9}  clock pins of I/O, PLL and edge cells\n")
    for line in sorted(report):
        handle.write(line + "\n")
    for failure in failures:
        handle.write("FAIL " + failure + "\n")
    handle.write(f"{len(report)} clock nets, {len(failures)} failures\n")

# The verdict is taken from the summary line after nextpnr has written its
# report and netlist, so that a failing design can still be examined.
