#!/usr/bin/env python3
"""Parasitics for a timing ECO session: routed nets from extraction, the rest
from an estimate.

Usage: spef_merge.py ROUTED.spef ESTIMATE.spef NETS.txt OUT.spef

ROUTED.spef is the extraction of the routed database before the ECO
(flow/eco_extract.tcl), ESTIMATE.spef the placement estimate of the
current database (estimate_parasitics -placement -spef_file), and
NETS.txt the nets that have lost or never had detailed wires since then,
one name a line, as the database spells them. OUT.spef is the routed file
without those nets' sections, followed by the estimate's sections for them,
in the routed file's units. A net of NETS.txt that the estimate lacks, an
unparsed unit line or a section without *END stops the script with an error.
"""
import sys

SCALE = {"NS": 1e-9, "PS": 1e-12, "PF": 1e-12, "FF": 1e-15, "OHM": 1.0, "KOHM": 1e3}


def plain(name):
    """A name without its escapes: the extraction writes g\\[0\\]\\.x, the
    estimate and the database g\\[0\\].x."""
    return name.replace("\\", "")


def units(lines):
    found = {}
    for line in lines:
        if line.startswith("*D_NET") or line.startswith("*NAME_MAP"):
            break
        for key in ("*T_UNIT", "*C_UNIT", "*R_UNIT"):
            if line.startswith(key):
                parts = line.split()
                if len(parts) != 3 or parts[2] not in SCALE:
                    sys.exit(f"spef_merge: unparsed unit line: {line.strip()}")
                found[key] = float(parts[1]) * SCALE[parts[2]]
    for key in ("*C_UNIT", "*R_UNIT"):
        if key not in found:
            sys.exit(f"spef_merge: no {key} line")
    return found


def name_map(lines):
    names = {}
    inside = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            inside = True
            continue
        if inside:
            if line.startswith("*") and len(line) > 1 and line[1].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif line.strip() == "":
                continue
            else:
                break
    return names


def sections(lines):
    """Yield (net name as written, first line index, last line index)."""
    start = None
    for i, line in enumerate(lines):
        if line.startswith("*D_NET"):
            if start is not None:
                sys.exit(f"spef_merge: section at line {start + 1} has no *END")
            start = i
        elif line.startswith("*END") and start is not None:
            yield lines[start].split()[1], start, i
            start = None
    if start is not None:
        sys.exit(f"spef_merge: section at line {start + 1} has no *END")


def main():
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    routed_path, est_path, nets_path, out_path = sys.argv[1:]
    with open(nets_path) as f:
        dirty = {plain(line.strip()) for line in f if line.strip()}
    with open(routed_path) as f:
        routed = f.readlines()
    with open(est_path) as f:
        est = f.readlines()
    ru, eu = units(routed), units(est)
    c_scale = eu["*C_UNIT"] / ru["*C_UNIT"]
    r_scale = eu["*R_UNIT"] / ru["*R_UNIT"]
    names = name_map(routed)

    drop = set()
    for token, first, last in sections(routed):
        if plain(names.get(token, token)) in dirty:
            drop.update(range(first, last + 1))

    added = []
    seen = set()
    for token, first, last in sections(est):
        if plain(token) not in dirty:
            continue
        seen.add(plain(token))
        mode = None
        for line in est[first:last + 1]:
            parts = line.split()
            if line.startswith("*D_NET"):
                line = f"*D_NET {parts[1]} {float(parts[2]) * c_scale:.6g}\n"
            elif line.startswith("*CAP"):
                mode = "cap"
            elif line.startswith("*RES"):
                mode = "res"
            elif line.startswith("*") or not parts:
                mode = None if line.startswith("*CONN") or line.startswith("*END") else mode
            elif mode == "cap":
                parts[-1] = f"{float(parts[-1]) * c_scale:.6g}"
                line = " ".join(parts) + "\n"
            elif mode == "res":
                parts[-1] = f"{float(parts[-1]) * r_scale:.6g}"
                line = " ".join(parts) + "\n"
            added.append(line)
    missing = sorted(dirty - seen)
    if missing:
        sys.exit(f"spef_merge: {len(missing)} nets without an estimate, first {missing[0]}")

    with open(out_path, "w") as f:
        f.write(f"// Written by flow/spef_merge.py: {routed_path} without {len(dirty)} nets,\n")
        f.write(f"// which come from {est_path}\n")
        for i, line in enumerate(routed):
            if i not in drop:
                f.write(line)
        f.write("\n")
        f.writelines(added)
    print(f"spef_merge: {len(dirty)} nets from the estimate, {len(drop)} routed lines dropped")


if __name__ == "__main__":
    main()
