#!/usr/bin/env python3
import glob
import gzip
import json
import re
import sys
from collections import defaultdict

netlist_path, liberty_dir = sys.argv[1], sys.argv[2]

# CELL AREAS
areas = {}
for path in glob.glob(f"{liberty_dir}/asap7sc7p5t_*_LVT_SS_*.lib*"):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        name = None
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                name = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([0-9.]+)", line)
            if match and name and name not in areas:
                areas[name] = float(match.group(1))

modules = json.load(open(netlist_path))["modules"]


def is_flop(kind):
    return kind.startswith("DFF")


def is_module(kind):
    return "$" in kind and kind in modules


def group_name(name):
    name = name.lstrip("\\")
    name = re.sub(r"\[\d+\]", "", name)
    return name


def totals(module_name):
    """Cells, flops and area of a module with everything below it."""
    cells = flops = 0
    area = 0.0
    for cell in modules[module_name]["cells"].values():
        kind = cell["type"]
        if is_module(kind):
            below = totals(kind)
            cells += below[0]
            flops += below[1]
            area += below[2]
        else:
            cells += 1
            flops += is_flop(kind)
            area += areas.get(kind, 0.0)
    return cells, flops, area


# A kept submodule is counted whole. A cell of the unit's own logic goes to the register group, submodule
# input or output port whose input cone holds it, and to "shared" when it feeds more than one.
def breakdown(module_name):
    module = modules[module_name]
    ports = module["ports"]
    cells = module["cells"]
    driver = {}
    for name, cell in cells.items():
        for pin, bits in cell["connections"].items():
            if cell.get("port_directions", {}).get(pin) == "output":
                for bit in bits:
                    driver[bit] = name
    rows = defaultdict(lambda: [0, 0, 0.0])
    labels = defaultdict(set)

    def trace(bits, label):
        stack = list(bits)
        while stack:
            bit = stack.pop()
            name = driver.get(bit)
            if name is None:
                continue
            cell = cells[name]
            kind = cell["type"]
            if is_flop(kind) or is_module(kind) or label in labels[name]:
                continue
            labels[name].add(label)
            for pin, pin_bits in cell["connections"].items():
                if cell.get("port_directions", {}).get(pin) == "input":
                    stack.extend(pin_bits)

    for name, cell in cells.items():
        kind = cell["type"]
        inputs = [bit for pin, bits in cell["connections"].items()
                  if cell.get("port_directions", {}).get(pin) == "input" for bit in bits]
        if is_flop(kind):
            trace(inputs, "regs " + group_name(name))
        elif is_module(kind):
            trace(inputs, "into " + kind.split("$")[0])
    for port, info in ports.items():
        if info["direction"] == "output":
            trace(info["bits"], "port " + port)

    for name, cell in cells.items():
        kind = cell["type"]
        if is_module(kind):
            cells_below, flops_below, area_below = totals(kind)
            row = rows["sub  " + kind.split("$")[0]]
            row[0] += cells_below
            row[1] += flops_below
            row[2] += area_below
            continue
        if is_flop(kind):
            key = "regs " + group_name(name)
        elif len(labels[name]) == 1:
            key = next(iter(labels[name]))
        elif labels[name]:
            key = "shared"
        else:
            key = "unreached"
        row = rows[key]
        row[0] += 1
        row[1] += is_flop(kind)
        row[2] += areas.get(kind, 0.0)
    return rows


units = sorted(name for name in modules if name.split("$")[0] not in
               ("pic", "pic_booth_mult", "pic_multiplier", "pic_adder", "pic_carry_save", "pic_square",
                "pic_recip") and "$" in name)
selected = sys.argv[3:] or None
for unit in units:
    path = unit.split("$", 1)[1]
    if selected and not any(word in path for word in selected):
        continue
    cells, flops, area = totals(unit)
    print(f"{path:40s} {cells:8d} {flops:8d} {area:10.1f}")
    for key, (c, f, a) in sorted(breakdown(unit).items(), key=lambda item: -item[1][0]):
        print(f"  {key:38s} {c:8d} {f:8d} {a:10.1f}")
