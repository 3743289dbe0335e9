#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import signal
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
TOP = ROOT / "rtl/pic.sv"
CLOCK_GATE_MODEL = ROOT / "tests/reset_x/ICGx1_ASAP7_75t_L.v"
PORT = re.compile(r"^\s*(input|output)\s+logic\s*(?:signed\s*)?((?:\[[^\]]+\]\s*)*)(\w+)\s*,?\s*(//.*)?$")
DECLARATION = re.compile(r"^\s*logic\s*(\[[^\]]+\])?\s*(\w+)\s*;")
MODULE = re.compile(r"^\s*module\s+(\w+)", re.M)
INSTANCE = re.compile(r"^  (\w+)(?:\s*#\(.*\))?\s+(\w+)\s*\($")
LOOP = re.compile(r"^  for \(genvar .*begin : (\w+)$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\),?\s*$")
WORD = re.compile(r"\b[A-Za-z_]\w*\b")


def fail(message):
    print(f"prove_mutant: FAIL {message}")
    sys.exit(1)


def run(command, log, cwd, limit):
    # The tool runs in its own process group, so that a time-out also stops the solvers it started.
    with open(log, "w") as handle:
        process = subprocess.Popen(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT,
                                   start_new_session=True)
        try:
            return process.wait(timeout=limit)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGTERM)
            process.wait()
            fail(f"time-out after {limit} s, see {log}")


def rename_modules(text, names):
    for name in names:
        text = re.sub(rf"\b{name}\b", f"{name}_mutant", text)
    return text


def module_ports(files):
    ports = {}
    for path in files:
        current = None
        for line in path.read_text().splitlines():
            header = MODULE.match(line)
            if header:
                current = ports.setdefault(header.group(1), {})
                continue
            match = PORT.match(line)
            if current is not None and match:
                current[match.group(3)] = match.group(1)
            if line.startswith(");"):
                current = None
    return ports


def blocks_of_top(lines):
    # Every instance of pic and the lane loop, by name, with its lines.
    blocks = {}
    index = 0
    while index < len(lines):
        instance = INSTANCE.match(lines[index])
        loop = LOOP.match(lines[index])
        if instance or loop:
            end = index
            closing = "  );" if instance else "  end"
            while lines[end].rstrip() != closing:
                end += 1
            name = instance.group(2) if instance else loop.group(1)
            blocks[name] = lines[index:end + 1]
            index = end
        index += 1
    return blocks


def connections(block, ports):
    # Signals read and driven by a block, from its port connections.
    module = None
    read, driven = set(), set()
    for line in block:
        instance = INSTANCE.match(line) or re.match(r"^\s+(\w+)(?:\s*#\(.*\))?\s+(\w+)\s*\($", line)
        if instance and instance.group(1) in ports:
            module = instance.group(1)
            continue
        match = CONNECTION.match(line)
        if match and module:
            names = set(WORD.findall(match.group(2)))
            direction = ports[module].get(match.group(1))
            if direction is None:
                fail(f"no port {match.group(1)} on {module}")
            (driven if direction == "output" else read).update(names)
    return read, driven


def build_unit(blocks_wanted, ties, rtl, out):
    # The unit is pic cut down to the named blocks, wired as pic wires them. A signal that the blocks read
    # and do not drive becomes an input, and one that they drive and pic reads elsewhere an output.
    lines = TOP.read_text().splitlines()
    ports = module_ports(rtl)
    widths = {}
    for line in lines:
        match = PORT.match(line) or DECLARATION.match(line)
        if match:
            name = match.group(3) if match.re is PORT else match.group(2)
            width = match.group(2) if match.re is PORT else match.group(1)
            widths[name] = width or ""
    lanes = re.search(r"parameter int LANES = (\d+)", TOP.read_text()).group(1)
    blocks = blocks_of_top(lines)
    missing = [name for name in blocks_wanted if name not in blocks]
    if missing:
        fail(f"no block {', '.join(missing)} in {TOP}")
    read, driven = set(), set()
    for name in blocks_wanted:
        block_read, block_driven = connections(blocks[name], ports)
        read |= block_read
        driven |= block_driven
    outside = set()
    for name, block in blocks.items():
        if name not in blocks_wanted:
            outside |= connections(block, ports)[0]
    for line in lines:
        assignment = re.match(r"^\s*assign\s+(\w+)\s*=\s*(.*);", line)
        if assignment:
            outside |= set(WORD.findall(assignment.group(2)))
    top_outputs = {name for name, direction in ports["pic"].items() if direction == "output"}
    signals = set(widths)
    inputs = sorted((read - driven - set(ties)) & signals)
    outputs = sorted(driven & (outside | top_outputs) & signals)
    internal = sorted(((read | driven) & signals) - set(inputs) - set(outputs) - set(ties))
    if "rst" in inputs:
        inputs[inputs.index("rst")] = "reset"
        internal.append("rst")
    port_lines = ["    input  logic clk"] if "clk" in inputs else []
    port_lines += [f"    input  logic {widths[name]} {name}" for name in inputs if name not in ("clk", "reset")]
    port_lines += ["    input  logic reset"] if "reset" in inputs else []
    port_lines += [f"    output logic {widths[name]} {name}" for name in outputs]
    text = ["// Part of pic for the mutant proofs, generated by tests/mutants/prove_mutant.py from rtl/pic.sv.",
            "module pic_unit #(", f"  parameter int LANES = {lanes}", ") (", ",\n".join(port_lines), ");", ""]
    text += [f"  logic {widths[name]} {name};" for name in internal if name != "clk"]
    for name, value in ties.items():
        text.append(f"  logic {name};")
        text.append(f"  assign {name} = {value};")
    if "reset" in inputs:
        text += ["", "  // The first cycle is in reset, so every proof starts from the reset state.",
                 "  logic started_q = 1'b0;", "", "  always_ff @(posedge clk)", "    started_q <= 1'b1;", "",
                 "  assign rst = reset | ~started_q;"]
    for name in blocks_wanted:
        text += [""] + blocks[name]
    text += ["", "endmodule"]
    unit = out / "pic_unit.sv"
    unit.write_text("\n".join(text) + "\n")
    return unit, outputs


def share(path, unit_text, rtl, mutant_rtl, ports):
    # The mutant's copy of a combinational block gives the original's output whenever its inputs match the
    # original's, and any value otherwise. Every real block does so, so a proof with the shared block holds
    # for the real one, and the solver never compares two multipliers gate by gate. A block with register
    # stages (PATH:STAGES) gives the original's output only when its inputs matched at each of the last
    # STAGES edges of its own clock.
    path, _, stages = path.partition(":")
    stages = int(stages or 0)
    *parents, name = path.split(".")
    declaring = re.compile(r"^\s+(\w+)(?:\s*#\(.*\))?\s+(\w+)\s*\($")
    text = unit_text
    parent_type = None
    outer = None
    if parents and any((m := LOOP.match(line)) and m.group(1) == parents[0] for line in unit_text.splitlines()):
        # A block in a loop of pic reaches its own original through the loop index, which its module
        # then takes as a parameter.
        line = next(line for line in unit_text.splitlines() if (m := LOOP.match(line)) and m.group(1) == parents[0])
        outer = (parents.pop(0), re.search(r"genvar (\w+)", line).group(1))
        if not parents:
            fail(f"no block inside the loop {outer[0]} in {path}")
    for parent in parents:
        parent_type = next((m.group(1) for m in map(declaring.match, text.splitlines()) if m and m.group(2) == parent),
                           None)
        if parent_type is None:
            fail(f"cannot find the block {parent} of {path}")
        source = next((m for r, m in zip(rtl, mutant_rtl)
                       if re.search(rf"^\s*module\s+{parent_type}\b", r.read_text(), re.M)), None)
        if source is None:
            fail(f"no module {parent_type}")
        text = next(r for r in rtl if re.search(rf"^\s*module\s+{parent_type}\b", r.read_text(), re.M)).read_text()
    lines = source.read_text().splitlines()
    start = next((i for i, line in enumerate(lines) if re.search(rf"\)\s+{name}\s*\($|^\s+\w+\s+{name}\s*\($", line)), None)
    if start is None:
        fail(f"no instance {name} in {parent_type}")
    while not re.match(r"^\s+\w+(\s*#\(|\s+\w+\s*\()", lines[start]):
        start -= 1
    end = start
    while lines[end].strip() != ");":
        end += 1
    module = re.match(r"^\s+(\w+)", lines[start]).group(1).removesuffix("_mutant")
    original = f"mutant_miter.original.{path}"
    if outer:
        original = f"mutant_miter.original.{outer[0]}[SHARE_INDEX].{'.'.join(parents + [name])}"
    for line in reversed(lines[:start]):
        loop = re.match(r"^\s+for \(genvar (\w+) .*begin : (\w+)$", line)
        if loop:
            original = f"mutant_miter.original.{'.'.join(parents)}.{loop.group(2)}[{loop.group(1)}].{name}"
            break
        if re.match(r"^\s+end\b", line) or re.match(r"^\s+always", line):
            break
    inputs, outputs = [], []
    for line in lines[start:end + 1]:
        match = CONNECTION.match(line)
        if match and match.group(1) in ports[module]:
            direction = ports[module][match.group(1)]
            (outputs if direction == "output" else inputs).append((match.group(1), match.group(2)))
    if not inputs or not outputs:
        fail(f"cannot read the ports of {path}")
    clock = dict(inputs).get("clk")
    if stages and (clock is None or len(inputs) < 2):
        fail(f"cannot read the clock and data inputs of {path}")
    same = " && ".join(f"(({expr}) == {original}.{port})" for port, expr in inputs if not (stages and port == "clk"))
    block = [f"  // {name}: shared with the original for the proof"]
    if stages:
        block.append(f"  logic [{stages - 1}:0] {name}_same_q = '0;")
        block.append(f"  always_ff @(posedge {clock})")
        block.append(f"    {name}_same_q <= " + (f"{{{name}_same_q[{stages - 2}:0], {same}}};" if stages > 1 else f"{same};"))
        same = f"{name}_same_q[{stages - 1}]"
    for port, expr in outputs:
        block.append(f"  (* anyseq *) logic [$bits({expr})-1:0] {name}_{port}_free;")
        block.append(f"  assign {expr} = ({same}) ? {original}.{port} : {name}_{port}_free;")
    lines = lines[:start] + block + lines[end + 1:]
    if outer:
        header = next(i for i, line in enumerate(lines) if MODULE.match(line))
        if "#(" in lines[header] and "SHARE_INDEX" not in lines[header]:
            fail(f"the module of {parents[0]} has parameters, which a shared block in a loop cannot take")
        lines[header] = lines[header].replace(" (", " #(parameter int SHARE_INDEX = 0) (", 1) \
            if "SHARE_INDEX" not in lines[header] else lines[header]
    source.write_text("\n".join(lines) + "\n")
    return (outer[0], outer[1], parents[0]) if outer else None


def registers(unit, rtl, out):
    # Every register and latch of the unit, by its name after flattening, from a Yosys pass.
    listing = out / "registers.txt"
    script = out / "registers.ys"
    script.write_text("\n".join([
        f"read_slang --top pic_unit --ignore-assertions {unit} {CLOCK_GATE_MODEL} " + " ".join(map(str, rtl)),
        "proc", "flatten", "memory_collect", "opt_clean",
        f"tee -q -o {listing} select -list t:$*dff* %x:+[Q] t:$*dff* %d",
        f"tee -q -a {listing} select -list t:$mem_v2",
        f"tee -q -a {listing} select -list t:$*dlatch* %x:+[Q] t:$*dlatch* %d",
    ]) + "\n")
    if run(["yosys", "-q", str(script)], out / "registers.log", out, 600) != 0:
        fail(f"the unit does not elaborate, see {out / 'registers.log'}")
    names = set()
    for line in listing.read_text().splitlines():
        name = line.split("/", 1)[-1].strip()
        if name and not name.startswith("$"):
            names.add(name)
    return sorted(names)


def pairs(text):
    return dict(item.split("=", 1) for item in text.split(",") if item)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--blocks", required=True, help="instances of pic that form the unit, comma separated")
    parser.add_argument("--patch", type=Path, help="the mutant, as a patch of the RTL; not with --pdr")
    parser.add_argument("--tie", default="scan_en=1'b0", help="inputs held at a value, NAME=VALUE comma separated")
    parser.add_argument("--qualify", default="",
                        help="outputs compared only when a valid holds, DATA=VALID with VALID an expression of outputs")
    parser.add_argument("--differ", default="", help="registers that may differ, comma separated")
    parser.add_argument("--ignore", default="", help="outputs left out of the comparison, comma separated")
    parser.add_argument("--share", default="",
                        help="blocks shared with the original, PATH or PATH:STAGES for registered ones, comma separated")
    parser.add_argument("--invariants", type=Path)
    parser.add_argument("--depth", type=int, default=16)
    parser.add_argument("--limit", type=int, default=1800)
    parser.add_argument("--search", action="store_true",
                        help="look for a difference of the outputs up to --depth cycles, and prove nothing")
    parser.add_argument("--pdr", action="store_true",
                        help="prove the invariants on the original alone, by PDR, with no mutant")
    parser.add_argument("out", type=Path)
    args = parser.parse_args()

    if (args.patch is None) != args.pdr:
        fail("give a --patch, or --pdr with --invariants")
    if args.pdr and args.invariants is None:
        fail("--pdr needs --invariants")
    for path in (TOP, CLOCK_GATE_MODEL) + ((args.patch,) if args.patch else ()):
        if not path.is_file():
            fail(f"missing {path}")
    if args.invariants and not args.invariants.is_file():
        fail(f"missing {args.invariants}")
    for tool in ("yosys", "sby", "patch"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found")

    # SOURCES
    # The mutant is a patched copy whose modules carry a suffix, so both sides elaborate together.
    out = args.out.resolve()
    shutil.rmtree(out, ignore_errors=True)
    (out / "mutant").mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    rtl = [ROOT / name for name in design["files"]]
    for path in rtl:
        if not path.is_file():
            fail(f"missing {path}")
        target = out / "mutant" / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copy(path, target)
    patch_log = out / "patch.log"
    mutant_rtl = [out / "mutant" / path.relative_to(ROOT) for path in rtl]
    if args.patch:
        if run(["patch", "-p1", "--no-backup-if-mismatch", "-i", str(args.patch.resolve())], patch_log,
               out / "mutant", 60) != 0:
            fail(f"the patch does not apply, see {patch_log}")
        if all(a.read_text() == b.read_text() for a, b in zip(rtl, mutant_rtl)):
            fail("the patch changes nothing")
    unit, outputs = build_unit(args.blocks.split(","), pairs(args.tie), rtl, out)
    names = sorted(set(MODULE.findall("\n".join(p.read_text() for p in rtl + [unit]))), key=len, reverse=True)
    for path in mutant_rtl:
        path.write_text(rename_modules(path.read_text(), names))
    shared = [item for item in args.share.split(",") if item]
    loops = {share(path, unit.read_text(), rtl, mutant_rtl, module_ports(rtl)) for path in shared} - {None}
    mutant_text = rename_modules(unit.read_text(), names)
    for _, genvar, instance in loops:
        mutant_text = re.sub(rf"^(\s+\w+)(\s+{instance}\s*\()$", rf"\1 #(.SHARE_INDEX({genvar}))\2", mutant_text,
                             flags=re.M)
    mutant_unit = out / "pic_unit_mutant.sv"
    mutant_unit.write_text(mutant_text)

    # MITER
    # Both sides take the same inputs. Every output is compared in every cycle, and every register
    # outside the --differ list is held equal, so that the check is inductive.
    qualify = pairs(args.qualify)
    differ = {name for name in args.differ.split(",") if name}
    unit_registers = registers(unit, rtl, out)

    # The mutant's copy of a shared block with register stages has none of them to compare.
    prefixes = tuple(path.partition(":")[0] + "." for path in shared)
    unit_registers = [name for name in unit_registers if not re.sub(r"\[\d+\]", "", name).startswith(prefixes)]
    missing = differ - set(unit_registers)
    if missing:
        fail(f"no register {', '.join(sorted(missing))} in the unit")
    missing = (set(qualify) | {word for valid in qualify.values() for word in WORD.findall(valid)}) - set(outputs)
    if missing:
        fail(f"no output {', '.join(sorted(missing))} of the unit")
    unit_ports = [PORT.match(line) for line in unit.read_text().splitlines()]
    unit_ports = [(match.group(1), match.group(2) or "", match.group(3)) for match in unit_ports if match]
    lanes = re.search(r"parameter int LANES = (\d+)", TOP.read_text()).group(1)
    lines = ["module mutant_miter #(", f"  parameter int LANES = {lanes}", ") ("]
    lines.append(",\n".join(f"  input logic {width} {name}" for kind, width, name in unit_ports if kind == "input"))
    lines.append(");")
    lines.append("")
    for kind, width, name in unit_ports:
        if kind == "output":
            lines.append(f"  logic {width} original_{name};")
            lines.append(f"  logic {width} mutant_{name};")
    for side, module in (("original", "pic_unit"),) + (() if args.pdr else (("mutant", "pic_unit_mutant"),)):
        wiring = [f"    .{name}({name if kind == 'input' else side + '_' + name})" for kind, _, name in unit_ports]
        lines.append(f"\n  {module} {side} (\n" + ",\n".join(wiring) + "\n  );")
    lines.append("\n  // OUTPUTS AND REGISTERS")
    lines.append("  always_comb begin")
    if args.pdr:
        outputs, unit_registers = [], []
    for name in outputs:
        if name in args.ignore.split(","):
            continue
        if name in qualify:
            valid = WORD.sub(lambda word: f"original_{word.group(0)}", qualify[name])
            lines.append(f"    if ({valid}) assert (original_{name} == mutant_{name});")
        else:
            lines.append(f"    assert (original_{name} == mutant_{name});")
    for name in [] if args.search else unit_registers:
        if name not in differ:
            lines.append(f"    assert (original.{name} == mutant.{name});")
    lines.append("  end")
    if args.invariants:
        lines.append("\n  // INVARIANTS")
        lines.append(f"  `include \"{args.invariants.resolve()}\"")
    lines.append("\nendmodule")
    (out / "mutant_miter.sv").write_text("\n".join(lines) + "\n")

    # PROOF
    # k-induction from the reset state: the base case runs from the unit's first cycle, which is in reset,
    # with the registers that have no reset at zero on both sides. Behind a clock gate the registers
    # become logic on a free clock (multiclock), which allows every waveform that the real clock has.
    sources = [unit, CLOCK_GATE_MODEL, out / "mutant_miter.sv"] + rtl
    if not args.pdr:
        sources += [mutant_unit] + mutant_rtl
    clocking = "multiclock on\n" if "pic_clock_gate" in unit.read_text() else ""
    (out / "proof.sby").write_text(
        "[options]\nmode %s\ndepth %d\n%s\n[engines]\n%s\n\n[script]\n"
        "read_slang --top mutant_miter -I %s %s\nprep -top mutant_miter\nmemory_map\nsetundef -undriven -anyseq\nsetundef -zero -init\n"
        % ("bmc" if args.search else "prove", args.depth, clocking, "abc pdr" if args.pdr else "abc bmc3" if args.search else "smtbmc yices",
           ROOT / "tests/mutants", " ".join(str(path) for path in sources)))
    subject = args.patch.stem if args.patch else args.invariants.stem
    status = run(["sby", "-f", "proof.sby"], out / "proof.log", out, args.limit)
    summary = (out / "proof.log").read_text()
    verdict = re.findall(r"DONE \((\w+), rc=", summary)
    if args.search and status == 0 and verdict == ["PASS"]:
        print(f"prove_mutant: no output differs in {args.depth} cycles from reset (a search, no proof)")
        return 1
    if args.pdr and status == 0 and verdict == ["PASS"]:
        print(f"prove_mutant: PROVED {args.invariants.name} holds on {args.blocks} in every cycle")
        return 0
    if status == 0 and verdict == ["PASS"]:
        print(f"prove_mutant: PROVED {args.patch.stem} changes no output of {args.blocks} in any cycle")
        return 0
    if verdict == ["FAIL"]:
        miter = (out / "mutant_miter.sv").read_text().splitlines()
        for number, step in sorted(set(re.findall(r"mutant_miter\.sv:(\d+)\.\d+-\S+ step (\d+)", summary))):
            print(f"prove_mutant: step {step}: {miter[int(number) - 1].strip()}")
        print(f"prove_mutant: DIFFERENT {subject}: an assertion fails, see {out / 'proof.log'}")
        return 2
    fail(f"undecided ({', '.join(verdict) or 'no verdict'}), see {out / 'proof.log'}")


if __name__ == "__main__":
    sys.exit(main())
