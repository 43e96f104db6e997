#!/usr/bin/env python3
# =============================================================================
# check_pins.py : LPF and top-level ports against the package
# =============================================================================
"""Check the pin constraints of rnic_top against the ECP5 package database.

Any problem, a file that cannot be read or a line that cannot be parsed
included, is reported and gives a non-zero exit status.
"""
import argparse
import json
import os
import re
import shutil
import sys

DEVICE = "LFE5U-85F"
PACKAGE = "CABGA756"

# -----------------------------------------------------------------------------
# Board and pin plan
# -----------------------------------------------------------------------------
# Bank supply voltages are fixed by the board (pin and bank plan). Bank 8 is
# the configuration bank and carries no user signal.
BANK_VCCIO = {0: 3.3, 1: 3.3, 2: 2.5, 3: 2.5, 4: 2.5, 6: 2.5, 7: 2.5}
SIDE_BANKS = {2, 3, 6, 7}

IO_TYPE_VCCIO = {
    "LVCMOS33": 3.3,
    "LVCMOS25": 2.5,
    "LVDS": 2.5,
}

# Port groups of the plan: pattern on the bit name, bank, I/O standard and,
# for clock inputs, the pin function that the port must sit on.
PLAN = [
    (r"ref_clk",                     6, "LVCMOS25", "LLC_GPLL0T_IN"),
    (r"board_reset_n",               4, "LVCMOS25", None),
    (r"sram_clk_out",               (0, 1), "LVCMOS33", None),
    (r"sram_addr\[\d+\]",           (0, 1), "LVCMOS33", None),
    (r"sram_dq\[\d+\]",             (0, 1), "LVCMOS33", None),
    (r"sram_bw_n\[\d+\]",           (0, 1), "LVCMOS33", None),
    (r"sram_(we|ce|oe|adv)_n",      (0, 1), "LVCMOS33", None),
    (r"htx_data\[\d+\]",             2, "LVDS", None),
    (r"htx_clk",                     2, "LVDS", None),
    (r"hrx_data\[\d+\]",             7, "LVDS", None),
    (r"hrx_clk",                     7, "LVDS", "PCLKT7_1"),
    (r"rgmii_rxc\[0\]",              6, "LVCMOS25", "PCLKT6_0"),
    (r"rgmii_rxc\[1\]",              6, "LVCMOS25", "PCLKT6_1"),
    (r"rgmii_rxc\[2\]",              3, "LVCMOS25", "PCLKT3_0"),
    (r"rgmii_rxc\[3\]",              3, "LVCMOS25", "PCLKT3_1"),
    (r"rgmii_(txd|rxd)\[([0-7])\]",  6, "LVCMOS25", None),
    (r"rgmii_(txd|rxd)\[([89]|1[0-5])\]", 3, "LVCMOS25", None),
    (r"rgmii_(tx_ctl|rx_ctl|txc)\[[01]\]", 6, "LVCMOS25", None),
    (r"rgmii_(tx_ctl|rx_ctl|txc)\[[23]\]", 3, "LVCMOS25", None),
    (r"mdc|mdio",                    4, "LVCMOS25", None),
    (r"phy_reset_n\[\d+\]",          4, "LVCMOS25", None),
    (r"phy_int_n\[\d+\]",            4, "LVCMOS25", None),
    (r"led\[\d+\]",                  4, "LVCMOS25", None),
]

# Clock plan: every clock needs a FREQUENCY constraint with this value (MHz).
# The edge and divided clocks of the host link are derived by nextpnr from
# hrx_clk and htx_pll_clk through ECLKSYNCB and CLKDIVF.
CLOCK_PLAN = {
    ("PORT", "ref_clk"): 25.0,
    ("PORT", "rgmii_rxc[0]"): 125.0,
    ("PORT", "rgmii_rxc[1]"): 125.0,
    ("PORT", "rgmii_rxc[2]"): 125.0,
    ("PORT", "rgmii_rxc[3]"): 125.0,
    ("PORT", "hrx_clk"): 250.0,
    ("NET", "core_clk"): 80.0,
    ("NET", "gtx_clk"): 125.0,
    ("NET", "sram_clk"): 100.0,
    ("NET", "sram_clk_shift"): 100.0,
    ("NET", "htx_pll_clk"): 250.0,
}


class CheckError(Exception):
    pass


# -----------------------------------------------------------------------------
# Package database
# -----------------------------------------------------------------------------
def find_database():
    """Locate iodb.json of the device from the installed Trellis tools."""
    candidates = []
    if os.environ.get("TRELLIS_DB"):
        candidates.append(os.environ["TRELLIS_DB"])
    ecppack = shutil.which("ecppack")
    if ecppack:
        prefix = os.path.dirname(os.path.dirname(os.path.realpath(ecppack)))
        candidates.append(os.path.join(prefix, "share", "trellis", "database"))
    for base in candidates:
        path = os.path.join(base, "ECP5", DEVICE, "iodb.json")
        if os.path.isfile(path):
            return path
    raise CheckError("package database not found (set TRELLIS_DB or install prjtrellis)")


def load_pins(path):
    """Return {pin: {bank, row, col, pio, function}} for the package."""
    with open(path) as handle:
        database = json.load(handle)
    if PACKAGE not in database.get("packages", {}):
        raise CheckError(f"{PACKAGE} not in {path}")
    metadata = {(m["row"], m["col"], m["pio"]): m for m in database["pio_metadata"]}
    pins = {}
    for name, location in database["packages"][PACKAGE].items():
        key = (location["row"], location["col"], location["pio"])
        meta = metadata.get(key)
        if meta is None:
            raise CheckError(f"pin {name} has no metadata in {path}")
        pins[name] = {
            "bank": meta["bank"],
            "row": location["row"],
            "col": location["col"],
            "pio": location["pio"],
            "function": meta.get("function", ""),
        }
    return pins


def pair_partner(pins, pin):
    """The other pin of the A/B or C/D pair, or None."""
    info = pins[pin]
    partner_pio = {"A": "B", "B": "A", "C": "D", "D": "C"}.get(info["pio"])
    for name, other in pins.items():
        if (other["row"], other["col"], other["pio"]) == (info["row"], info["col"], partner_pio):
            return name
    return None


# -----------------------------------------------------------------------------
# Top-level ports
# -----------------------------------------------------------------------------
PORT_RE = re.compile(
    r"^\s*(input|output|inout)\s+(?:wire|logic|reg)?\s*(?:\[(\d+):(\d+)\])?\s*(\w+)\s*,?\s*(//.*)?$")


def load_ports(path, module="rnic_top"):
    """Return {bit name: direction} from the ANSI header of the module."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(r"\bmodule\s+" + module + r"\b.*?\)\s*\(\s*(.*?)\);", text, re.S)
    if not match:
        match = re.search(r"\bmodule\s+" + module + r"\s*\(\s*(.*?)\);", text, re.S)
    if not match:
        raise CheckError(f"module {module} header not found in {path}")
    ports = {}
    for line in match.group(1).splitlines():
        stripped = line.strip()
        if not stripped or stripped.startswith("//"):
            continue
        found = PORT_RE.match(line)
        if not found:
            raise CheckError(f"{path}: cannot parse port line: {stripped}")
        direction, msb, lsb, name = found.group(1), found.group(2), found.group(3), found.group(4)
        if msb is None:
            ports[name] = direction
        else:
            high, low = int(msb), int(lsb)
            for index in range(min(high, low), max(high, low) + 1):
                ports[f"{name}[{index}]"] = direction
    if not ports:
        raise CheckError(f"{path}: no ports found in {module}")
    return ports


# -----------------------------------------------------------------------------
# LPF
# -----------------------------------------------------------------------------
LPF_RULES = [
    ("locate", re.compile(r'^LOCATE\s+COMP\s+"([^"]+)"\s+SITE\s+"([^"]+)"\s*;$')),
    ("iobuf", re.compile(r'^IOBUF\s+PORT\s+"([^"]+)"\s+((?:\w+=\w+\s*)+);$')),
    ("frequency", re.compile(r'^FREQUENCY\s+(PORT|NET)\s+"([^"]+)"\s+([0-9.]+)\s*MHz\s*;$')),
    ("bank", re.compile(r'^BANK\s+(\d+)\s+VCCIO\s+([0-9.]+)\s*V\s*;$')),
    ("sysconfig", re.compile(r'^SYSCONFIG\s+.*;$')),
    ("block", re.compile(r'^BLOCK\s+.*;$')),
]


def load_lpf(path):
    locate, iobuf, frequency, banks = {}, {}, {}, {}
    problems = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            for kind, rule in LPF_RULES:
                found = rule.match(line)
                if found:
                    break
            else:
                problems.append(f"{path}:{number}: cannot parse: {line}")
                continue
            if kind == "locate":
                name, site = found.groups()
                if name in locate:
                    problems.append(f"{path}:{number}: second LOCATE for {name}")
                locate[name] = site
            elif kind == "iobuf":
                name = found.group(1)
                attributes = dict(item.split("=") for item in found.group(2).split())
                iobuf.setdefault(name, {}).update(attributes)
            elif kind == "frequency":
                frequency[(found.group(1), found.group(2))] = float(found.group(3))
            elif kind == "bank":
                banks[int(found.group(1))] = float(found.group(2))
    return locate, iobuf, frequency, banks, problems


# -----------------------------------------------------------------------------
# Rules
# -----------------------------------------------------------------------------
def plan_entry(name):
    for pattern, bank, io_type, function in PLAN:
        if re.fullmatch(pattern, name):
            return bank, io_type, function
    return None


def check(lpf_path, top_path, database_path):
    pins = load_pins(database_path)
    ports = load_ports(top_path)
    locate, iobuf, frequency, banks, problems = load_lpf(lpf_path)

    # Constraints for ports that do not exist
    for name in sorted(set(locate) | set(iobuf)):
        if name not in ports:
            problems.append(f"constraint for unknown port {name}")

    used = {}
    for name, direction in sorted(ports.items()):
        entry = plan_entry(name)
        if entry is None:
            problems.append(f"port {name} is not in the pin plan")
            continue
        plan_bank, plan_type, plan_function = entry

        site = locate.get(name)
        if site is None:
            problems.append(f"port {name} has no LOCATE")
            continue
        io_type = iobuf.get(name, {}).get("IO_TYPE")
        if io_type is None:
            problems.append(f"port {name} has no IOBUF IO_TYPE")
            continue
        if site not in pins:
            problems.append(f"port {name}: pin {site} does not exist in {PACKAGE}")
            continue
        info = pins[site]
        bank = info["bank"]

        if site in used:
            problems.append(f"pin {site} used by {used[site]} and {name}")
        used[site] = name

        if bank not in BANK_VCCIO:
            problems.append(f"port {name}: pin {site} is in bank {bank}, which has no user I/O")
            continue
        allowed_banks = plan_bank if isinstance(plan_bank, tuple) else (plan_bank,)
        if bank not in allowed_banks:
            problems.append(f"port {name}: pin {site} is in bank {bank}, plan says {allowed_banks}")
        if io_type != plan_type:
            problems.append(f"port {name}: IO_TYPE {io_type}, plan says {plan_type}")
        if io_type not in IO_TYPE_VCCIO:
            problems.append(f"port {name}: IO_TYPE {io_type} is not known to this check")
        elif IO_TYPE_VCCIO[io_type] != BANK_VCCIO[bank]:
            problems.append(f"port {name}: {io_type} needs {IO_TYPE_VCCIO[io_type]} V, "
                            f"bank {bank} is at {BANK_VCCIO[bank]} V")
        if plan_function and info["function"] != plan_function:
            problems.append(f"port {name}: pin {site} is {info['function'] or 'a plain I/O'}, "
                            f"plan says {plan_function}")

        if io_type == "LVDS":
            partner = pair_partner(pins, site)
            if direction == "output":
                if info["pio"] != "A" or bank not in SIDE_BANKS:
                    problems.append(f"port {name}: LVDS output on pin {site} (PIO {info['pio']}, bank {bank}); "
                                    f"true LVDS drivers exist only on the A pin of an A/B pair on a side bank")
            elif info["pio"] not in ("A", "C"):
                problems.append(f"port {name}: LVDS input on the complement pin {site} (PIO {info['pio']})")
            if partner is None:
                problems.append(f"port {name}: pin {site} has no pair partner")
            elif partner in used or partner in locate.values():
                owner = used.get(partner) or [p for p, s in locate.items() if s == partner][0]
                problems.append(f"port {name}: complement pin {partner} of {site} is taken by {owner}")
            else:
                used[partner] = f"{name} (complement)"

    # Bank voltages written in the LPF must match the board
    for bank, volts in banks.items():
        if BANK_VCCIO.get(bank) != volts:
            problems.append(f"BANK {bank} VCCIO {volts} V, board has {BANK_VCCIO.get(bank)} V")

    # Clock plan
    for key, mhz in CLOCK_PLAN.items():
        if key not in frequency:
            problems.append(f"no FREQUENCY {key[0]} \"{key[1]}\" ({mhz} MHz)")
        elif abs(frequency[key] - mhz) > 1e-6:
            problems.append(f"FREQUENCY {key[0]} \"{key[1]}\" is {frequency[key]} MHz, clock plan says {mhz} MHz")
    for key in frequency:
        if key[0] == "PORT" and key[1] not in ports:
            problems.append(f"FREQUENCY for unknown port {key[1]}")

    return problems, used, pins


def bank_counts(used, pins):
    counts = {}
    for site, owner in used.items():
        counts.setdefault(pins[site]["bank"], 0)
        counts[pins[site]["bank"]] += 1
    totals = {}
    for info in pins.values():
        totals[info["bank"]] = totals.get(info["bank"], 0) + 1
    return counts, totals


def main():
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lpf", default=os.path.join(root, "constraints", "rnic_top.lpf"))
    parser.add_argument("--top", default=os.path.join(root, "rtl", "rnic_top.sv"))
    parser.add_argument("--database", default=None)
    parser.add_argument("--counts", action="store_true", help="print pins per bank")
    args = parser.parse_args()

    try:
        database = args.database or find_database()
        problems, used, pins = check(args.lpf, args.top, database)
    except (CheckError, OSError, ValueError, KeyError) as error:
        print(f"check_pins: error: {error}")
        return 2

    if args.counts:
        counts, totals = bank_counts(used, pins)
        print("bank  used  pins")
        for bank in sorted(counts):
            print(f"{bank:>4}  {counts[bank]:>4}  {totals[bank]:>4}")
        print(f" all  {sum(counts.values()):>4}  {len(pins):>4}")

    if problems:
        for problem in problems:
            print(f"check_pins: FAIL: {problem}")
        print(f"check_pins: {len(problems)} problem(s) in {args.lpf}")
        return 1
    print(f"check_pins: ok, {len(used)} pins checked in {args.lpf}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
