#!/usr/bin/env python3
"""Check that the M7 stripes kept for the chip are free of the top's wiring."""
import re
import sys

VIAS_ON_M7 = re.compile(r"^(VIA67|VIA78|via6_7|via7_8)")


def read_def(path):
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    return text, units, die


def section(text, name):
    match = re.search(r"^%s\b.*?^END %s" % (name, name), text, re.S | re.M)
    return match.group(0) if match else ""


def stripes_of(text):
    stripes = []
    for layer, rect in re.findall(r"- LAYER (\S+)[^;]*?RECT \( ([^)]*\) \( [^)]*) \)", section(text, "BLOCKAGES")):
        if layer == "M7":
            x1, y1, x2, y2 = [int(value) for value in rect.replace(") (", "").split()]
            stripes.append((min(x1, x2), max(x1, x2)))
    return sorted(stripes)


def m7_shapes(text):
    """x ranges of M7 wires and of vias with an M7 pad, in regular and special nets"""
    shapes = []
    for name in ("SPECIALNETS", "NETS"):
        for line in section(text, name).splitlines():
            match = re.match(r"\s*(?:\+ ROUTED|\+ FIXED|NEW)\s+(\S+)(?:\s+(\d+))?(.*)", line)
            if not match:
                continue
            layer, width, rest = match.groups()
            points = re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", rest)
            via = rest.split(")")[-1].split()
            xs = []
            last = None
            for x, _ in points:
                last = last if x == "*" else int(x)
                xs.append(last)
            # Signal wires are 32 nm wide and VIA67 and VIA78 pads 32 nm
            # across; the supply stacks' generated vias are taken at 0.1 um
            # each side.
            special = name == "SPECIALNETS"
            half = int(width) // 2 if width and special else 16
            if layer == "M7" and len(xs) >= 2:
                shapes.append((min(xs) - half, max(xs) + half))
            if via and VIAS_ON_M7.match(via[0]) and xs:
                pad = 100 if special else 16
                shapes.append((xs[-1] - pad, xs[-1] + pad))
    return shapes


def abstract_obstructions(path):
    """x ranges of the M7 obstruction in the OBS section of an abstract"""
    with open(path) as file:
        text = file.read()
    match = re.search(r"^  OBS\b(.*?)^  END\b", text, re.S | re.M)
    if not match:
        return None
    ranges = []
    layer = None
    for line in match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"] and layer == "M7":
            x1, _, x2, _ = (float(value) for value in words[1:5])
            ranges.append((min(x1, x2), max(x1, x2)))
    return ranges


def main(path, stripe_file=None, abstract=None):
    text, units, die = read_def(path)
    if stripe_file:
        with open(stripe_file) as file:
            stripes = sorted(tuple(int(value) for value in line.split()) for line in file if line.strip())
    else:
        stripes = stripes_of(text)
    width = die[2] - die[0]
    if not stripes:
        print("FAIL: no M7 stripes kept for the chip in %s" % path)
        return 1
    share = sum(high - low for low, high in stripes) / width
    hits = []
    for low, high in m7_shapes(text):
        for stripe_low, stripe_high in stripes:
            if low < stripe_high and high > stripe_low:
                hits.append((low / units, high / units))
                break
    status = 0
    print("M7 stripes: %d, %.1f%% of the width" % (len(stripes), 100 * share))
    if share < 1 / 3 - 1e-6:
        print("FAIL: the stripes take %.1f%% of the width, less than a third" % (100 * share))
        status = 1
    if hits:
        print("FAIL: %d M7 wires or via pads lie in the stripes, such as x %.3f to %.3f um" % (len(hits), *hits[0]))
        status = 1
    if abstract:
        obstructions = abstract_obstructions(abstract)
        if not obstructions:
            print("FAIL: no M7 obstruction in the abstract %s" % abstract)
            status = 1
        else:
            covered = sum(high - low for low, high in obstructions)
            closed = [(low, high) for low, high in stripes
                      if any(x1 < high / units - 1e-3 and x2 > low / units + 1e-3 for x1, x2 in obstructions)]
            print("abstract: M7 obstructed over %.1f%% of the width" % (100 * covered / (width / units)))
            if closed:
                print("FAIL: the abstract obstructs %d of the stripes, such as x %.3f to %.3f um" %
                      (len(closed), closed[0][0] / units, closed[0][1] / units))
                status = 1
            if covered + share * width / units < width / units - 0.01:
                print("FAIL: the abstract leaves M7 open outside the stripes")
                status = 1
    if status == 0:
        print("PASS: the M7 stripes kept for the chip take a third of the width, hold no wire of the top"
              + (" and are open in the abstract" if abstract else ""))
    return status


if __name__ == "__main__":
    # The flow's final DEF drops routing blockages, so the stripes can come
    # from the database instead (checks/own_m7_stripes.tcl).
    sys.exit(main(sys.argv[1], sys.argv[2] if len(sys.argv) > 2 else None, sys.argv[3] if len(sys.argv) > 3 else None))
