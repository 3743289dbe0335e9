#!/usr/bin/env python3

import argparse
import filecmp
import re
import sys
from pathlib import Path

STAGES = ["synth", "floorplan", "pdn", "global", "place", "tree", "cts", "route", "eco", "eco_apply", "eco_route_1", "eco2",
          "eco2_apply", "eco2_route_1", "finish"]
OUTPUTS = ["synth.v", "floorplan.odb", "pdn.odb", "global.odb", "placed.odb", "tree.odb", "cts.odb", "route.odb",
           "eco.odb", "eco2.odb", "final.odb", "final.v", "final.def", "eco_before.spef", "eco_after.spef", "eco2_before.spef", "eco2_after.spef", "final.gds"]
# Written only when the second ECO round repairs something; absent from both builds it agrees.
OPTIONAL = ["eco2_after.spef"]

# GDS records whose payload is a time stamp (BGNLIB, BGNSTR), and the SPEF header's date.
GDS_DATED = {0x0102, 0x0502}
SPEF_DATE = re.compile(rb"^\*DATE .*$", re.MULTILINE)

def undated(path):
    data = path.read_bytes()
    if path.suffix == ".spef":
        return SPEF_DATE.sub(b"*DATE", data)
    if path.suffix != ".gds":
        return data
    records = bytearray()
    position = 0
    while position + 4 <= len(data):
        length = int.from_bytes(data[position:position + 2], "big")
        kind = int.from_bytes(data[position + 2:position + 4], "big")
        if length < 4:
            break
        record = data[position:position + length]
        records += record[:4] + bytes(length - 4) if kind in GDS_DATED else record
        position += length
    return bytes(records)


# Lines that carry run times, memory, process numbers or folder names, which differ between any two runs.
VOLATILE = re.compile(
    r"elapsed|runtime|run time|cpu time|wall|memory|peak|\bmem\b|[0-9.]+\s*(s|sec|seconds|min|MB|GB|KB)\b|"
    r"time:|Time spent|Logfile hash|hash:|pid|/tmp/|/var/|abc-temp|yosys-abc-|End of script|"
    r"[0-9]{2}:[0-9]{2}:[0-9]{2}|^\s*$|"
    # insbuf's own lines give its buffers in visiting order, which synthesis then renames away.
    r"insbuf\.cc", re.IGNORECASE)


def stable_lines(path):
    lines = []
    for line in path.read_text(errors="replace").splitlines():
        if not VOLATILE.search(line):
            lines.append(line.rstrip())
    return lines


def first_difference(left, right):
    for index, (one, two) in enumerate(zip(left, right)):
        if one != two:
            return index, one, two
    if len(left) != len(right):
        index = min(len(left), len(right))
        return index, left[index] if index < len(left) else "(end)", right[index] if index < len(right) else "(end)"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("first", type=Path, help="first build folder, such as runA/build/pic")
    parser.add_argument("second", type=Path, help="second build folder")
    arguments = parser.parse_args()

    differ = 0
    missing = 0

    # OUTPUT FILES
    for name in OUTPUTS:
        one, two = arguments.first / name, arguments.second / name
        if name in OPTIONAL and not one.exists() and not two.exists():
            print(f"ABSENT  {name} (in both builds)")
        elif not one.exists() or not two.exists():
            print(f"MISSING {name}")
            missing += 1
        elif filecmp.cmp(one, two, shallow=False):
            print(f"EQUAL   {name} ({one.stat().st_size} bytes)")
        elif one.suffix in (".gds", ".spef") and undated(one) == undated(two):
            print(f"EQUAL   {name} ({one.stat().st_size} bytes, time stamps aside)")
        else:
            print(f"DIFFER  {name}")
            differ += 1

    # STAGE LOGS
    for stage in STAGES:
        one, two = arguments.first / "logs" / f"{stage}.log", arguments.second / "logs" / f"{stage}.log"
        if not one.exists() or not two.exists():
            print(f"MISSING logs/{stage}.log")
            missing += 1
            continue
        left, right = stable_lines(one), stable_lines(two)
        found = first_difference(left, right)
        if found is None:
            print(f"EQUAL   logs/{stage}.log ({len(left)} lines compared)")
        else:
            index, line_one, line_two = found
            print(f"DIFFER  logs/{stage}.log from compared line {index + 1}")
            print(f"        < {line_one}")
            print(f"        > {line_two}")
            differ += 1

    if missing:
        print(f"compare_builds: FAIL ({missing} files missing, {differ} differ)")
        return 1
    if differ:
        print(f"compare_builds: DIFFER ({differ} items)")
        return 2
    print("compare_builds: EQUAL")
    return 0


if __name__ == "__main__":
    sys.exit(main())
