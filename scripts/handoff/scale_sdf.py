#!/usr/bin/env python3

import re
import sys

TRIPLE = re.compile(r"\((-?[\d.]+):(-?[\d.]*):(-?[\d.]+)\)")


# Only delays are scaled, and timing checks are left out. Written to SDF, a
# check keeps one value for all slews at its pins, which was up to 0.11 ns off
# the Liberty table at the slew of the path, so the checks stay with the delay
# calculator.
def main():
    source, target, early, late, view = sys.argv[1:6]
    early, late = float(early), float(late)
    if view not in ("late", "early"):
        sys.exit(f"unknown view {view}")

    def scale(found):
        low, high = float(found.group(1)), float(found.group(3))
        if view == "early":
            high = low
        return "(%.6f::%.6f)" % (low * early, high * late)

    scaled = 0
    depth = 0
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if depth == 0 and line.strip() == "(TIMINGCHECK":
                depth = 1
                continue
            if depth > 0:
                depth += line.count("(") - line.count(")")
                continue
            if "(IOPATH " in line or "(INTERCONNECT " in line:
                line, count = TRIPLE.subn(scale, line)
                scaled += count
            writer.write(line)
    if depth != 0:
        sys.exit(f"unbalanced TIMINGCHECK block in {source}")
    if scaled == 0:
        sys.exit(f"no delay in {source}")


if __name__ == "__main__":
    main()
