#!/usr/bin/env python3
"""Writes the except list of the second revision's frozen table in signoff/foix_elx_eco2.toml.

Usage: write_eco2_except.py REMOVED.txt CONFIG.toml START.def FINAL.def FLOPS.txt

The list holds the new registers' name patterns, the new flops that ECO 2 put on clock leaves
outside those patterns (FLOPS.txt, the ECO's leaf report from flow/eco2.tcl, one flop a line, its
name first), the gates that ECO 2 removed (REMOVED.txt, from flow/eco2.tcl), and the start cells that stand elsewhere in the final layout: the drivers that the
ECO's sizing step resized, which the legalizer moved to fit the larger cell (compared from the two
DEF files' COMPONENTS).
"""
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    places = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("-"):
                match = COMPONENT.match(line)
                if match:
                    places[match.group(1)] = (match.group(3), match.group(4), match.group(5))
    if not places:
        sys.exit(f"no placed components read from {path}")
    return places


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def main():
    if len(sys.argv) != 6:
        sys.exit(__doc__)
    listing, config, start_def, final_def, flops_listing = sys.argv[1:]
    removed = [name.strip() for name in open(listing) if name.strip()]
    if not removed:
        sys.exit(f"no removed gates in {listing}")
    start = components(start_def)
    final = components(final_def)
    moved = sorted(plain(name) for name, place in start.items()
                   if name in final and final[name] != place)

    flops = [line.split()[0] for line in open(flops_listing) if line.strip()]
    if not flops:
        sys.exit(f"no new flops in {flops_listing}")
    other_flops = sorted(name for name in flops
                         if not name.startswith("u_errors.") and not name.startswith("u_ecc.class_"))
    names = (['"u_errors.*"', '"u_ecc.class_*"'] + [f'"{name}"' for name in other_flops] +
             [f'"{name}"' for name in removed + moved])
    lines = []
    for first in range(0, len(names), 8):
        lines.append(", ".join(names[first:first + 8]))
    entry = "except = [" + (",\n          ".join(lines)) + "]"

    text = open(config).read()
    pattern = re.compile(r"^except = \[.*?\]$", re.S | re.M)
    if len(pattern.findall(text)) != 1:
        sys.exit(f"expected exactly one except list in {config}")
    open(config, "w").write(pattern.sub(lambda match: entry, text))
    print(f"{config}: except list of {len(other_flops)} new flops outside the patterns, {len(removed)} removed gates from {listing} and {len(moved)} moved start cells: {' '.join(moved)}")


main()
