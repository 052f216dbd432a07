#!/usr/bin/env python3
"""Write the bump sources printed by bumps_top.tcl into the sign-off configuration, or check them."""
import re
import sys

BEGIN = "# BUMPS, written by make bumps from flow/scripts/bumps_top.tcl\n"
END = "# END OF BUMPS\n"


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        sys.exit("usage: update_bumps.py write|check BUMPS_OUTPUT CONFIG")
    action, output, config = sys.argv[1:]
    lines = open(output).read().splitlines(keepends=True)
    start = [i for i, line in enumerate(lines) if line.startswith("sources.VDD = [")]
    if len(start) != 1:
        sys.exit(f"FAIL: {output} holds no single VDD source list")
    pattern = [line for line in lines[:start[0]] if line.startswith("# ")]
    block = "".join(pattern[-1:] + lines[start[0]:])
    if not re.search(r"^sources\.VSS = \[$", block, re.M) or block.count("]\n") < 2:
        sys.exit(f"FAIL: {output} does not end with both source lists")

    text = open(config).read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit(f"FAIL: {config} has no single bump section")
    head, rest = text.split(BEGIN)
    old, tail = rest.split(END)
    if action == "check":
        if old != block:
            sys.exit(f"FAIL: the bumps in {config} are not those of the die; run make bumps")
        print(f"PASS: the bumps in {config} are those of the die")
        return
    open(config, "w").write(head + BEGIN + block + END + tail)
    print(f"{config}: bumps written")


if __name__ == "__main__":
    main()
