#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CLOCK_GATE_MODEL = "tests/reset_x/ICGx1_ASAP7_75t_L.v"
TONE_LINK_PATCH = ROOT / "tests" / "late_window" / "tone_link_bench.patch"
PREFETCH_CHECK = "tests/late_window/prefetch_check.sv"
CASES = ["pass1", "late_window_pass1", "workload", "late_window_pass2", "pass3", "late_window_pass3", "pass4"]
LINKS = {"channel": "C", "tone": "T", "rb0": "b"}
HELD = {"channel": "last channel beat", "tone": "last tone beat", "rb0": "RB 0 fourth row"}
FIRST_BEAT = -150
LAST_BEAT = 52
BUILD_JOBS = 4
RUN_SECONDS = 120

FIGURES = re.compile(r"^late window: held (channel|tone|rb0) beat (-?\d+), gap (-?\d+), latency (-?\d+), rule \((a|b)\) "
                     r"gap (-?\d+) latency (-?\d+), channel beat (-?\d+), tone beat (-?\d+) "
                     r"\(edges C (\d+), T (\d+), R (\d+), N (\d+)\)")
FIGURE_NAMES = ["link", "beat", "gap", "latency", "rule", "rule_gap", "rule_latency", "channel", "tone",
                "channel_edge", "tone_edge", "reference_edge", "next_edge"]
PREFETCH_READ = re.compile(r"^prefetch check: slot (\d) RB 0 read at edge (\d+), write at (\d+) in frame cycle (\w+), "
                           r"staging register free from (\d+), set by the (write|last boundary load)$")


class Report:
    def __init__(self, path):
        self.file = open(path, "w")

    def line(self, text=""):
        print(text, flush=True)
        self.file.write(text + "\n")
        self.file.flush()


def sha(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()[:12]


def checkout_commit():
    try:
        head = subprocess.run(["git", "-C", str(ROOT), "rev-parse", "--short", "HEAD"], capture_output=True,
                              text=True, check=True).stdout.strip()
        dirty = subprocess.run(["git", "-C", str(ROOT), "status", "--porcelain", "--", "rtl", "tb", "tests",
                                "design.json"], capture_output=True, text=True, check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown"
    return head + (" with uncommitted changes" if dirty else "")


# SCRATCH COPY
# The tone link patch goes in first. It leaves the lines of ID_VALUE and TONE_LEAD alone, so a bench patch
# written over tb/ still applies after it without offset or fuzz.
def prepare(out, patches, report):
    source = out / "src"
    shutil.rmtree(source, ignore_errors=True)
    source.mkdir(parents=True)
    for name in ("rtl", "tb", "tests"):
        shutil.copytree(ROOT / name, source / name)
    shutil.copy(ROOT / "design.json", source / "design.json")
    for patch in patches:
        log = out / f"patch_{patch.stem}.log"
        with open(log, "w") as handle:
            status = subprocess.run(["patch", "-p1", "--batch", "--forward", "--no-backup-if-mismatch", "-i", str(patch)],
                                    cwd=source, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0 or "fuzz" in log.read_text():
            report.line(f"patch {patch} does not apply in full, see {log}")
            return None
        report.line(f"applied {patch} (sha256 {sha(patch)})")
    return source


# BUILD
def build(out, source, report, jobs, prefetch_check):
    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(source)) for path in (source / "tb" / "models").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(jobs), "-Wno-fatal",
               "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
               "--Mdir", str(out / "obj"), "-o", "pic_tb"]
    command += [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    command += models + [CLOCK_GATE_MODEL] + design["files"] + bench["files"]
    if prefetch_check:
        command.append(PREFETCH_CHECK)
    shutil.rmtree(out / "obj", ignore_errors=True)
    start = time.time()
    try:
        with open(out / "build.log", "w") as handle:
            status = subprocess.run(command, cwd=source, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=1800).returncode
    except subprocess.TimeoutExpired:
        status = "time-out"
    report.line(f"build: {' '.join(command[:8])} ... ({time.time() - start:.0f} s)")
    binary = out / "obj" / "pic_tb"
    if status != 0 or not binary.exists():
        report.line(f"build failed ({status}), see {out / 'build.log'}")
        return None, None
    return binary, design["clocks"][0]["period_ns"]


# RUNS
def simulate(job):
    binary, source, log, case, link, beat, period, leads, prefetch_check = job
    command = [str(binary), "+test=late_window", f"+case={case}", f"+link={link}", f"+beat={beat}",
               f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=source, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        status = "time-out"
    log.write_text(text)
    return judge(text, status, link, leads, prefetch_check)


class Outcome:
    def __init__(self, figures, verdict, reads=None):
        self.figures = figures
        self.verdict = verdict
        self.reads = reads or []
        self.passed = verdict.endswith("holds")


# frames that a last beat costs against its lead, as the interface specification gives them
def frames_late(offset, lead):
    return max(0, -(-(offset + lead) // 13))


def rule_gap(figures, leads):
    return 13 * (1 + max(frames_late(figures["channel"], leads["channel"]), frames_late(figures["tone"], leads["tone"])))


# The sweep works the rule out again from the edges that the bench printed, so a bench that was built
# with another rule than the one asked for fails every run. With the prefetch check a run also needs the
# checked prefetch reads of RB 0 of both windows.
def judge(text, status, link, leads, prefetch_check=False):
    lines = text.splitlines()
    figures = None
    reads = [match.groups() for match in map(PREFETCH_READ.match, lines) if match]
    prefetch_failures = [line for line in lines if line.startswith("prefetch check: FAIL")]
    for line in lines:
        match = FIGURES.match(line)
        if match:
            figures = {name: value if name in ("link", "rule") else int(value)
                       for name, value in zip(FIGURE_NAMES, match.groups())}
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = [line for line in lines if line.strip() == "BENCH PASS"]
    if status == "time-out":
        return Outcome(figures, "time-out")
    if prefetch_failures:
        return Outcome(figures, prefetch_failures[0].split(": ", 1)[-1], reads)
    if figures and figures["link"] != link:
        return Outcome(figures, f"the bench held the {figures['link']} link")
    if figures and figures["rule_gap"] != rule_gap(figures, leads):
        return Outcome(figures, f"the bench's rule gives gap {figures['rule_gap']}, the sweep's {rule_gap(figures, leads)}")
    if failures:
        message = failures[0].split(": ", 1)[-1]
        if figures and message.startswith(f"late window rule ({figures['rule']}) broken"):
            return Outcome(figures, f"rule ({figures['rule']}) broken")
        return Outcome(figures, message)
    if status != 0:
        return Outcome(figures, f"exit status {status}")
    if errors:
        return Outcome(figures, errors[0])
    if not passed:
        return Outcome(figures, "no verdict")
    if figures is None:
        return Outcome(figures, "no figures")
    if figures["next_edge"] - figures["reference_edge"] != rule_gap(figures, leads):
        return Outcome(figures, f"rule ({figures['rule']}) broken")
    if prefetch_check and [read[0] for read in reads] != ["0", "1"]:
        return Outcome(figures, f"prefetch check: {len(reads)} reads of RB 0 checked, not one for each window", reads)
    return Outcome(figures, f"rule ({figures['rule']}) holds", reads)


def case_passes(source, case):
    try:
        words = [line for line in (source / "tests" / "cases" / case / "config.hex").read_text().splitlines()
                 if line and not line.startswith("//")]
        return int(words[0], 16)
    except (OSError, IndexError, ValueError):
        return "unknown"


# SIGN-OFF BENCH RUNS
# The sign-off bench's own runs on the same build, so that the prefetch check also meets window starts
# after drains, stalls and resets, where the staging register's release sets the read.
def bench_run(job):
    binary, source, log, arguments = job
    try:
        result = subprocess.run([str(binary)] + arguments.split(), cwd=source, capture_output=True, text=True,
                                timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired:
        text = ""
        status = "time-out"
    log.write_text(text)
    lines = text.splitlines()
    reads = [match.groups() for match in map(PREFETCH_READ.match, lines) if match]
    failures = [line for line in lines if line.startswith(("prefetch check: FAIL", "BENCH FAIL"))]
    if status == "time-out":
        return "time-out"
    if failures:
        return failures[0]
    if status != 0:
        return f"exit status {status}"
    if "BENCH PASS" not in (line.strip() for line in lines):
        return "no verdict"
    if not reads:
        return "no read of a next window's RB 0 checked"
    by_write = sum(1 for read in reads if read[5] == "write")
    return (f"BENCH PASS, {len(reads)} reads of a next window's RB 0 checked, {by_write} set by the write and "
            f"{len(reads) - by_write} by the last boundary load")


def bench_runs(binary, source, out, report, jobs):
    runs = json.loads((source / "design.json").read_text())["bench"]["plusargs"]
    folder = out / "logs" / "bench"
    folder.mkdir(parents=True, exist_ok=True)
    work = [(binary, source, folder / f"run_{index}.log", arguments) for index, arguments in enumerate(runs)]
    with ThreadPoolExecutor(max_workers=jobs) as pool:
        verdicts = list(pool.map(bench_run, work))
    report.line()
    for arguments, verdict in zip(runs, verdicts):
        report.line(f"bench {arguments}: {verdict}")
    failed = sum(1 for verdict in verdicts if not verdict.startswith("BENCH PASS"))
    report.line(f"bench: {len(runs) - failed} of {len(runs)} sign-off bench runs pass with the prefetch check")
    return failed


# TABLES
def tabulate(report, source, case, link, beats, results, leads):
    symbol = LINKS[link]
    name = f"{case} {link}"
    report.line()
    report.line(f"{name}: pass count {case_passes(source, case)}, window 1's {HELD[link]} {symbol} at R {beats[0]:+d} "
                f"to R {beats[-1]:+d}, R the first result beat of window 0's last tone")
    report.line(f"{symbol + ' - R':>6} {'gap':>5} {'latency':>8} {'rule gap':>9} {'rule latency':>13}  verdict")
    outcomes = [results[(case, link, beat)] for beat in beats]
    for beat, outcome in zip(beats, outcomes):
        figures = outcome.figures
        if figures is None:
            report.line(f"{beat:>6} {'-':>5} {'-':>8} {'-':>9} {'-':>13}  {outcome.verdict}")
        else:
            report.line(f"{beat:>6} {figures['gap']:>5} {figures['latency']:>8} {figures['rule_gap']:>9} "
                        f"{figures['rule_latency']:>13}  {outcome.verdict}")

    failed = [beat for beat, outcome in zip(beats, outcomes) if not outcome.passed]
    report.line(f"{name}: {len(beats) - len(failed)} of {len(beats)} runs keep the rule")
    for rule in "ab":
        applies = [(beat, outcome.figures) for beat, outcome in zip(beats, outcomes)
                   if outcome.figures and outcome.figures["rule"] == rule]
        if not applies:
            continue
        broken = [beat for beat, figures in applies if not results[(case, link, beat)].passed]
        figure = "gap" if rule == "a" else "latency"
        measured = [figures[figure] for _, figures in applies]
        stated = [figures["rule_" + figure] for _, figures in applies]
        late = [figures["gap"] - figures["rule_gap"] for _, figures in applies]
        report.line(f"{name}: rule ({rule}) at {len(applies)} beats ({spans([beat for beat, _ in applies])}), broken at "
                    f"{len(broken)}{f' ({spans(broken)})' if broken else ''}; {figure} {span(measured)} against "
                    f"{span(stated)}, {max(late)} cycles after the rule at worst")
    others = [(beat, outcome.verdict) for beat, outcome in zip(beats, outcomes)
              if not outcome.passed and not outcome.verdict.endswith("broken")]
    for beat, verdict in others:
        report.line(f"{name}: beat {beat} failed without a rule verdict: {verdict}")

    # The edge is the latest beat up to which every run of the sweep went back to back.
    edge = None
    for beat, outcome in zip(beats, outcomes):
        if outcome.figures is None or outcome.figures["gap"] != 13:
            break
        edge = beat
    found = "none in the sweep" if edge is None else from_reference(edge)
    if link in leads:
        report.line(f"edge: {name} back to back up to {symbol} = {found}, the rule's edge {symbol} = {from_reference(-leads[link])}")
    else:
        report.line(f"edge: {name} back to back up to {symbol} = {found}")
    prefetch_summary(report, name, beats, outcomes)
    return {"case": case, "link": link, "passes": case_passes(source, case), "points": len(beats), "failed": failed,
            "edge": edge}


# window 1's RB 0 read, by the term of the rule that set its edge
def prefetch_summary(report, name, beats, outcomes):
    by_write = {}
    by_boundary = []
    for beat, outcome in zip(beats, outcomes):
        for slot, read, write, cycle, free, cause in outcome.reads[1:2]:
            if cause == "write":
                by_write.setdefault(cycle, []).append(beat)
            else:
                by_boundary.append(beat)
    if not by_write and not by_boundary:
        return
    cycles = sorted(by_write, key=lambda cycle: int(cycle) if cycle.isdigit() else 99)
    counts = ", ".join(f"{cycle} ({len(by_write[cycle])})" for cycle in cycles) or "none"
    report.line(f"prefetch: {name} window 1's RB 0 read set by the write at {sum(map(len, by_write.values()))} beats, "
                f"written in frame cycles {counts}; set by the last boundary load at {len(by_boundary)} beats"
                f"{f' ({spans(by_boundary)})' if by_boundary else ''}")


def from_reference(offset):
    return f"R {'-' if offset < 0 else '+'} {abs(offset)}"


def summarize(report, rows, leads):
    report.line()
    report.line(f"{'pass count':>10}  {'case':<18} {'link':<8} {'points':>6} {'kept':>5}  {'edge':<8} rule edge")
    for row in sorted(rows, key=lambda row: (row["link"], str(row["passes"]), row["case"])):
        edge = "none" if row["edge"] is None else from_reference(row["edge"])
        rule_edge = from_reference(-leads[row["link"]]) if row["link"] in leads else "-"
        report.line(f"{row['passes']:>10}  {row['case']:<18} {row['link']:<8} {row['points']:>6} "
                    f"{row['points'] - len(row['failed']):>5}  {edge:<8} {rule_edge}")


def span(values):
    return str(min(values)) if min(values) == max(values) else f"{min(values)} to {max(values)}"


def spans(beats):
    groups = []
    for beat in beats:
        if groups and beat == groups[-1][1] + 1:
            groups[-1][1] = beat
        else:
            groups.append([beat, beat])
    return ", ".join(str(first) if first == last else f"{first} to {last}" for first, last in groups)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--patch", action="append", type=Path, default=[],
                        help="bench or RTL patch, after the tone link patch")
    parser.add_argument("--link", action="append", dest="links", choices=sorted(LINKS))
    parser.add_argument("--channel-lead", type=int, default=27, help="latest C - R for back to back, negated")
    parser.add_argument("--tone-lead", type=int, default=28, help="latest T - R for back to back, negated")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--build-jobs", type=int, default=BUILD_JOBS)
    parser.add_argument("--prefetch-check", action="store_true",
                        help="compile the check of the next window's RB 0 prefetch beside the bench")
    parser.add_argument("--bench-runs", action="store_true",
                        help="with --prefetch-check, also run the sign-off bench's runs on the same build")
    parser.add_argument("--first", type=int, default=FIRST_BEAT)
    parser.add_argument("--last", type=int, default=LAST_BEAT)
    parser.add_argument("--case", action="append", dest="cases")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "sweep.txt")
    cases = arguments.cases or CASES
    links = arguments.links or ["channel"]
    leads = {"channel": arguments.channel_lead, "tone": arguments.tone_lead}
    beats = list(range(arguments.first, arguments.last + 1))
    total = len(cases) * len(links) * len(beats)
    start = time.time()
    report.line(f"late_window: checkout at {checkout_commit()}, {len(cases)} cases, links {' and '.join(links)}, "
                f"beats {beats[0]} to {beats[-1]}, {arguments.jobs} runs side by side")
    report.line(f"rule: back to back when C <= R - {leads['channel']} and T <= R - {leads['tone']}")

    # A build that fails leaves every run failed.
    patches = [TONE_LINK_PATCH] + [patch.resolve() for patch in arguments.patch]
    source = prepare(out, patches, report)
    binary, period = build(out, source, report, arguments.build_jobs, arguments.prefetch_check) if source else (None, None)
    if binary is None:
        report.line(f"late_window: FAIL ({total} of {total} runs break the rule)")
        return 1

    jobs = []
    for link in links:
        for case in cases:
            folder = out / "logs" / link / case
            folder.mkdir(parents=True, exist_ok=True)
            for beat in beats:
                jobs.append((binary, source, folder / f"beat_{beat}.log", case, link, beat, period, leads,
                             arguments.prefetch_check))
    sweep_start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, jobs))
    results = {(job[3], job[4], job[5]): outcome for job, outcome in zip(jobs, outcomes)}
    report.line(f"{total} runs in {time.time() - sweep_start:.0f} s")

    rows = [tabulate(report, source, case, link, beats, results, leads) for link in links for case in cases]
    failed = sum(len(row["failed"]) for row in rows)
    summarize(report, rows, leads)
    bench_failed = 0
    if arguments.prefetch_check and arguments.bench_runs:
        bench_failed = bench_runs(binary, source, out, report, arguments.jobs)
    report.line()
    report.line(f"total {time.time() - start:.0f} s, logs in {out / 'logs'}")
    if bench_failed:
        report.line(f"late_window: FAIL ({bench_failed} sign-off bench runs fail with the prefetch check)")
    if failed:
        report.line(f"late_window: FAIL ({failed} of {total} runs break the rule)")
    if failed or bench_failed:
        return 1
    report.line("late_window: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
