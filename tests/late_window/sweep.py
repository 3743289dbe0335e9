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
CASES = ["late_window_pass1", "late_window_pass2", "late_window_pass3"]
FIRST_BEAT = -150
LAST_BEAT = 52
BUILD_JOBS = 4
RUN_SECONDS = 120

FIGURES = re.compile(r"^late window: beat (-?\d+), gap (-?\d+), latency (-?\d+), rule \((a|b)\) gap (-?\d+) "
                     r"latency (-?\d+), tone beat (-?\d+)")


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
            status = subprocess.run(["patch", "-p1", "--batch", "--no-backup-if-mismatch", "-i", str(patch)],
                                    cwd=source, stdout=handle, stderr=subprocess.STDOUT).returncode
        if status != 0:
            report.line(f"patch {patch} does not apply, see {log}")
            return None
        report.line(f"applied {patch} (sha256 {sha(patch)})")
    return source


# BUILD
def build(out, source, report):
    design = json.loads((source / "design.json").read_text())
    bench = design["bench"]
    models = sorted(str(path.relative_to(source)) for path in (source / "tb" / "models").glob("*.v"))
    command = ["verilator", "--binary", "--timing", "-j", str(BUILD_JOBS), "-Wno-fatal",
               "--top-module", bench["top"], "--timescale", bench.get("timescale", "1ns/1ps"),
               "--Mdir", str(out / "obj"), "-o", "pic_tb"]
    command += [f"-I{folder}" for folder in design.get("inc", []) + bench.get("inc", [])]
    command += models + [CLOCK_GATE_MODEL] + design["files"] + bench["files"]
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
    binary, source, log, case, beat, period = job
    command = [str(binary), "+test=late_window", f"+case={case}", f"+beat={beat}", f"+period_ns={period}"]
    try:
        result = subprocess.run(command, cwd=source, capture_output=True, text=True, timeout=RUN_SECONDS)
        text = result.stdout + result.stderr
        status = result.returncode
    except subprocess.TimeoutExpired as expired:
        output = expired.stdout or ""
        text = output.decode(errors="replace") if isinstance(output, bytes) else output
        status = "time-out"
    log.write_text(text)
    return judge(text, status)


class Outcome:
    def __init__(self, figures, verdict):
        self.figures = figures
        self.verdict = verdict
        self.passed = verdict.endswith("holds")


def judge(text, status):
    lines = text.splitlines()
    figures = None
    for line in lines:
        match = FIGURES.match(line)
        if match:
            values = match.groups()
            figures = {"beat": int(values[0]), "gap": int(values[1]), "latency": int(values[2]), "rule": values[3],
                       "rule_gap": int(values[4]), "rule_latency": int(values[5]), "tone": int(values[6])}
    failures = [line for line in lines if line.startswith("BENCH FAIL")]
    errors = [line for line in lines if line.startswith("%Error") or "Assertion failed" in line]
    passed = [line for line in lines if line.strip() == "BENCH PASS"]
    if status == "time-out":
        return Outcome(figures, "time-out")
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
    return Outcome(figures, f"rule ({figures['rule']}) holds")


def case_passes(source, case):
    try:
        words = [line for line in (source / "tests" / "cases" / case / "config.hex").read_text().splitlines()
                 if line and not line.startswith("//")]
        return int(words[0], 16)
    except (OSError, IndexError, ValueError):
        return "unknown"


# TABLES
def tabulate(report, source, case, beats, results):
    report.line()
    report.line(f"{case}: pass count {case_passes(source, case)}, window 1's last channel beat C at R {beats[0]:+d} "
                f"to R {beats[-1]:+d}, R the first result beat of window 0's last tone")
    report.line(f"{'C - R':>6} {'gap':>5} {'latency':>8} {'rule gap':>9} {'rule latency':>13}  verdict")
    outcomes = [results[(case, beat)] for beat in beats]
    for beat, outcome in zip(beats, outcomes):
        figures = outcome.figures
        if figures is None:
            report.line(f"{beat:>6} {'-':>5} {'-':>8} {'-':>9} {'-':>13}  {outcome.verdict}")
        else:
            report.line(f"{beat:>6} {figures['gap']:>5} {figures['latency']:>8} {figures['rule_gap']:>9} "
                        f"{figures['rule_latency']:>13}  {outcome.verdict}")

    failed = [beat for beat, outcome in zip(beats, outcomes) if not outcome.passed]
    report.line(f"{case}: {len(beats) - len(failed)} of {len(beats)} runs keep the rule")
    for rule in "ab":
        applies = [(beat, outcome.figures) for beat, outcome in zip(beats, outcomes)
                   if outcome.figures and outcome.figures["rule"] == rule]
        if not applies:
            continue
        broken = [beat for beat, figures in applies if not results[(case, beat)].passed]
        figure = "gap" if rule == "a" else "latency"
        measured = [figures[figure] for _, figures in applies]
        stated = [figures["rule_" + figure] for _, figures in applies]
        late = [figures["gap"] - figures["rule_gap"] for _, figures in applies]
        report.line(f"{case}: rule ({rule}) at {len(applies)} beats ({spans([beat for beat, _ in applies])}), broken at "
                    f"{len(broken)}{f' ({spans(broken)})' if broken else ''}; {figure} {span(measured)} against "
                    f"{span(stated)}, {max(late)} cycles after the rule at worst")
    others = [(beat, outcome.verdict) for beat, outcome in zip(beats, outcomes)
              if not outcome.passed and not outcome.verdict.endswith("broken")]
    for beat, verdict in others:
        report.line(f"{case}: beat {beat} failed without a rule verdict: {verdict}")
    return len(failed)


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
    parser.add_argument("--patch", action="append", type=Path, default=[], help="RTL patch after the bench patch")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--first", type=int, default=FIRST_BEAT)
    parser.add_argument("--last", type=int, default=LAST_BEAT)
    parser.add_argument("--case", action="append", dest="cases")
    arguments = parser.parse_args()

    out = arguments.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    report = Report(out / "sweep.txt")
    cases = arguments.cases or CASES
    beats = list(range(arguments.first, arguments.last + 1))
    total = len(cases) * len(beats)
    start = time.time()
    report.line(f"late_window: checkout at {checkout_commit()}, {len(cases)} cases, beats {beats[0]} to {beats[-1]}, "
                f"{arguments.jobs} runs side by side")

    # A build that fails leaves every run failed.
    patches = [patch.resolve() for patch in arguments.patch]
    source = prepare(out, patches, report)
    binary, period = build(out, source, report) if source else (None, None)
    if binary is None:
        report.line(f"late_window: FAIL ({total} of {total} runs break the rule)")
        return 1

    jobs = []
    for case in cases:
        (out / "logs" / case).mkdir(parents=True, exist_ok=True)
        for beat in beats:
            jobs.append((binary, source, out / "logs" / case / f"beat_{beat}.log", case, beat, period))
    sweep_start = time.time()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as pool:
        outcomes = list(pool.map(simulate, jobs))
    results = {(job[3], job[4]): outcome for job, outcome in zip(jobs, outcomes)}
    report.line(f"{total} runs in {time.time() - sweep_start:.0f} s")

    failed = sum(tabulate(report, source, case, beats, results) for case in cases)
    report.line()
    report.line(f"total {time.time() - start:.0f} s, logs in {out / 'logs'}")
    if failed:
        report.line(f"late_window: FAIL ({failed} of {total} runs break the rule)")
        return 1
    report.line("late_window: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
