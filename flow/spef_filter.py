"""Copies a SPEF with its capacitance unit scaled and the named nets left out, and fills in the
estimate for those nets and for every net that the SPEF lacks.

Usage: spef_filter.py IN.spef OUT.spef SCALE [NETS.txt [ESTIMATE.spef]]

Each read_spef replaces every parasitic of its corner, so a net left out of the file read last has
no wire at all, not the estimate made before. ESTIMATE.spef is OpenROAD's estimate of the same
corner (estimate_parasitics -spef_file), whose D_NET sections for the left-out and missing nets are
appended with their values converted to the units of the output (the output's capacitance unit
is the input's times SCALE; the estimate already holds the corner's wire values).
"""
import re
import sys

UNIT = {"F": 1.0, "PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "UF": 1e-6,
        "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


def plain(name):
    return name.replace("\\", "")


def units(path):
    found = {}
    with open(path) as spef:
        for line in spef:
            match = re.match(r"^\*([CR])_UNIT\s+(\S+)\s+(\S+)", line)
            if match:
                found[match.group(1)] = float(match.group(2)) * UNIT[match.group(3).upper()]
            if line.startswith("*D_NET"):
                break
    if set(found) != {"C", "R"}:
        sys.exit(f"spef_filter: no C_UNIT or R_UNIT in {path}")
    return found


def sections(path):
    """Yields (plain net name, list of lines) for each D_NET of a SPEF, with name-map tokens
    replaced by the names they stand for."""
    names = {}
    lines = None
    name = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                lines = [line]
                continue
            if lines is None:
                if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                    parts = line.split()
                    if len(parts) == 2:
                        names[parts[0]] = parts[1]
                continue
            lines.append(line)
            if line.startswith("*END"):
                yield name, [re.sub(r"\*\d+", lambda m: names.get(m.group(0), m.group(0)), text)
                             for text in lines]
                lines = None


def converted(lines, c_factor, r_factor):
    out = []
    mode = None
    for line in lines:
        parts = line.split()
        if line.startswith("*D_NET"):
            parts[2] = f"{float(parts[2]) * c_factor:.6g}"
            out.append(" ".join(parts) + "\n")
            continue
        if line.startswith("*"):
            mode = parts[0]
            out.append(line)
            continue
        if mode == "*CAP" and len(parts) in (3, 4):
            parts[-1] = f"{float(parts[-1]) * c_factor:.6g}"
            out.append(" ".join(parts) + "\n")
        elif mode == "*RES" and len(parts) == 4:
            parts[-1] = f"{float(parts[-1]) * r_factor:.6g}"
            out.append(" ".join(parts) + "\n")
        elif parts:
            sys.exit(f"spef_filter: unparsed line in the estimate: {line.rstrip()}")
        else:
            out.append(line)
    return out


def main():
    source, target, scale = sys.argv[1], sys.argv[2], sys.argv[3]
    dropped = set()
    if len(sys.argv) > 4:
        with open(sys.argv[4]) as listing:
            dropped = {plain(line.strip()) for line in listing if line.strip()}
    estimate = sys.argv[5] if len(sys.argv) > 5 else None

    names = {}
    present = set()
    skipping = False
    kept = left_out = 0
    with open(source) as spef, open(target, "w") as out:
        for line in spef:
            if line.startswith("*C_UNIT"):
                out.write(f"*C_UNIT {scale} PF\n")
                continue
            if line.startswith("*D_NET"):
                token = line.split()[1]
                name = plain(names.get(token, token))
                present.add(name)
                skipping = name in dropped
                if skipping:
                    left_out += 1
                else:
                    kept += 1
            elif line.startswith("*") and len(line) > 1 and line[1].isdigit() and not skipping:
                parts = line.split()
                if len(parts) == 2:
                    names[parts[0]] = parts[1]
            if not skipping:
                out.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
        if dropped and left_out == 0:
            sys.exit(f"spef_filter: none of the {len(dropped)} listed nets is in {source}")

        estimated = 0
        if estimate:
            source_units = units(source)
            estimate_units = units(estimate)
            c_factor = estimate_units["C"] / (source_units["C"] * float(scale))
            r_factor = estimate_units["R"] / source_units["R"]
            for name, lines in sections(estimate):
                if name in dropped or name not in present:
                    out.writelines(converted(lines, c_factor, r_factor))
                    estimated += 1
    print(f"spef_filter: {kept} nets kept, {left_out} left out, {estimated} estimated")


main()
