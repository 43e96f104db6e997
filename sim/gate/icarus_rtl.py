#!/usr/bin/env python3
# =============================================================================
# icarus_rtl.py : RTL copy that Icarus Verilog can elaborate
# =============================================================================
"""Copy the RTL, compile it with iverilog and rewrite the lines it refuses.

Icarus asks for an explicit cast when a conditional expression of enum
constants is assigned to an enum variable. Each such line gets the cast to
the declared type of its target in the copy, which keeps an unknown
condition unknown and the line numbers those of the source. Every rewrite
is listed in the report, and any other compile error fails the run.
"""

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

CAST_ERROR = re.compile(r"^(?P<file>[^:\s]+):(?P<line>\d+): error: This assignment requires an explicit cast\.")
ERROR = re.compile(r"^[^:\s]+:\d+: (error|internal error):|^\d+ error\(s\)")
ASSIGNMENT = re.compile(r"^(?P<indent>\s*)(?P<target>[\w.\[\]:+ ]+?)\s*(?P<operator><=|=)\s*(?P<value>.+?);\s*(?P<comment>//.*)?$")
KEYWORDS = {"assign", "always", "always_comb", "always_ff", "if", "else", "begin", "end", "return", "case"}


def declared_type(lines, before, target):
    """Type name in the nearest declaration of target above the line."""
    name = re.match(r"\w+", target)[0]
    declaration = re.compile(r"^\s*(?P<type>\w+)\s+(?:[\w\s,]*,\s*)?" + re.escape(name) + r"\b[^=]*;")
    for line in reversed(lines[:before]):
        match = declaration.match(line)
        if match and match["type"] not in KEYWORDS:
            return match["type"]
    return None


def rewrite(lines, index):
    match = ASSIGNMENT.match(lines[index].rstrip("\n"))
    if not match or "?" not in match["value"]:
        return None
    type_name = declared_type(lines, index, match["target"].strip())
    if type_name is None:
        return None
    comment = f" {match['comment']}" if match["comment"] else ""
    return f"{match['indent']}{match['target'].strip()} {match['operator']} {type_name}'({match['value']});{comment}\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--out", required=True, help="folder for the copy")
    parser.add_argument("--report", required=True, help="list of rewritten lines")
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, copied")
    parser.add_argument("--other", nargs="*", default=[], help="models and testbench, not copied")
    args = parser.parse_args()

    out = Path(args.out)
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    copies = {}
    for source in args.rtl:
        copy = out / Path(source).name
        shutil.copyfile(source, copy)
        copies[str(copy)] = source

    rewrites = []
    for attempt in range(4):
        command = ["iverilog", "-g2012", "-o", str(out / f"{args.top}.vvp"), "-s", args.top,
                   f"-I{out}"] + list(copies) + args.other
        result = subprocess.run(command, capture_output=True, text=True)
        messages = (result.stdout + result.stderr).splitlines()
        casts = [CAST_ERROR.match(message) for message in messages]
        casts = sorted({(m["file"], int(m["line"])) for m in casts if m})
        others = [m for m in messages if ERROR.search(m) and not CAST_ERROR.match(m)
                  and not re.match(r"^\d+ error\(s\) during elaboration", m)]
        if result.returncode == 0 and not casts:
            break
        if others or not casts:
            print("icarus_rtl: iverilog failed")
            print("\n".join(m for m in messages if "sorry: constant selects" not in m))
            return 1
        for file_name, line_number in casts:
            if file_name not in copies:
                print(f"icarus_rtl: cast error outside the RTL copy at {file_name}:{line_number}")
                return 1
            lines = Path(file_name).read_text().splitlines(keepends=True)
            original = lines[line_number - 1]
            replaced = rewrite(lines, line_number - 1)
            if replaced is None:
                print(f"icarus_rtl: cannot rewrite {copies[file_name]}:{line_number}: {original.strip()}")
                return 1
            lines[line_number - 1] = replaced
            Path(file_name).write_text("".join(lines))
            rewrites.append(f"{copies[file_name]}:{line_number}: {original.strip()}")
    else:
        print("icarus_rtl: still refused after four passes")
        return 1

    Path(args.report).write_text("".join(f"{entry}\n" for entry in rewrites))
    for entry in rewrites:
        print(f"icarus_rtl: rewritten {entry}")
    print(f"icarus_rtl: {len(rewrites)} line(s) rewritten")
    return 0


if __name__ == "__main__":
    sys.exit(main())
