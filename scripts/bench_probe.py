#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]
ERROR_LINE = re.compile(r"error|fatal|assert", re.IGNORECASE)
FIGURE_LINE = re.compile(r"^FIGURE (\S+) (\S+)$")


def kit_models():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    models = [
        kit / "sg13g2_stdcell/verilog/sg13g2_udp.v",
        kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
        kit / "sg13g2_io/verilog/sg13g2_io.v",
    ]
    models += [kit / f"sg13g2_sram/verilog/RM_IHPSG13_1P_{size}_c2_bm_bist.v" for size in SRAM_SIZES]
    models.append(kit / "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v")
    return models


def load_design(path):
    path = ROOT / path
    if not path.is_file():
        raise SystemExit(f"bench_probe: no design file {path}")
    return path.parent.resolve(), json.loads(path.read_text())


def in_copy(names, folder, subfolder, copy):
    paths = [(ROOT / name).resolve() for name in names]
    outside = [str(path) for path in paths if not path.is_relative_to(folder / subfolder)]
    if outside:
        raise SystemExit(f"bench_probe: outside {folder / subfolder}: " + " ".join(outside))
    return [copy / path.relative_to(folder) for path in paths]


def make_source(copy, rtl_folder, bench_folder, patches):
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(rtl_folder / "rtl", copy / "rtl")
    shutil.copytree(bench_folder / "tb", copy / "tb")

    # exact context only, so that a patch that no longer fits the level is caught rather than placed nearby
    for patch in patches:
        command = ["patch", "-p1", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-d", str(copy),
                   "-i", str(patch.resolve())]
        result = subprocess.run(command, stdin=subprocess.DEVNULL, capture_output=True, text=True)
        for line in result.stdout.splitlines():
            print("  " + line)
        if result.returncode != 0:
            print(result.stderr.strip())
            raise SystemExit(f"bench_probe: {patch} does not apply")


def judge(run, log, status, fail, lines_wanted, figures_wanted, allowed):
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if ERROR_LINE.search(line) and not line.startswith("BENCH FAIL")]
    figures = dict(match.groups() for match in map(FIGURE_LINE.match, lines) if match)
    failed_line = re.compile(rf"^BENCH FAIL \d+ errors in run {re.escape(run)}$")

    problems = []
    if fail:
        if not any(failed_line.match(line) for line in lines):
            verdict = next((line for line in lines if line.startswith("BENCH ")), f"no verdict, exit {status}")
            problems.append(f"expected to fail on its checks, ended with {verdict}")
        if allowed:
            others = [line for line in errors if not any(text in line for text in allowed)]
            if others:
                problems.append(f"{len(others)} error lines of other checks, the first: {others[0]}")
    else:
        if status != 0:
            problems.append(f"exit {status}")
        if errors:
            problems.append(f"{len(errors)} error lines")
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
    for line in lines_wanted:
        if line not in lines:
            problems.append(f"missing line: {line}")
    for name, value in figures_wanted:
        if figures.get(name) != value:
            problems.append(f"FIGURE {name} {figures.get(name, 'absent')}, expected {value}")
    return problems, errors, figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--design", type=Path, required=True, help="design.json whose RTL is run")
    parser.add_argument("--bench-design", type=Path, help="design.json whose bench is run, --design if not given")
    parser.add_argument("--patch", type=Path, action="append", default=[],
                        help="patch applied to the copy of rtl/ and tb/, with -p1 from its top")
    parser.add_argument("--period-ns", type=float, help="core period, taken from the RTL's design file if not given")
    parser.add_argument("--runs", nargs="+", default=[], help="bench runs, all of the bench's runs if not given")
    parser.add_argument("--fail", nargs="+", default=[], help="runs that must fail on their checks")
    parser.add_argument("--line", nargs=2, action="append", default=[], metavar=("RUN", "TEXT"),
                        help="a whole line that must appear in the run's log")
    parser.add_argument("--figure", nargs=3, action="append", default=[], metavar=("RUN", "NAME", "VALUE"),
                        help="a FIGURE line that the run must print with exactly this value")
    parser.add_argument("--allow", action="append", default=[],
                        help="text that every error line of a failing run must contain, one of those given")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    sys.stdout.reconfigure(line_buffering=True)
    if args.jobs < 1:
        raise SystemExit("bench_probe: --jobs must be at least 1")

    rtl_folder, rtl_design = load_design(args.design)
    bench_folder, bench_design = load_design(args.bench_design or args.design)
    period = args.period_ns if args.period_ns is not None else rtl_design["clocks"][0]["period_ns"]
    if rtl_design.get("inc"):
        raise SystemExit("bench_probe: include folders in design.json are not handled")
    bench = bench_design["bench"]

    # source copy
    args.work.mkdir(parents=True, exist_ok=True)
    copy = Path(os.path.abspath(args.work / f"{args.name}_source"))
    print(f"bench_probe {args.name}: RTL of {args.design}, bench of {args.bench_design or args.design}, "
          f"core period {period} ns, copy {copy}")
    make_source(copy, rtl_folder, bench_folder, args.patch)
    files = in_copy(rtl_design["files"], rtl_folder, "rtl", copy) + kit_models()
    files += in_copy(bench["files"], bench_folder, "tb", copy)
    includes = [f"+incdir+{path}" for path in in_copy(bench.get("inc", []), bench_folder, "tb", copy)]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("bench_probe: missing " + " ".join(missing))
        return 1
    file_list = args.work / f"{args.name}.f"
    file_list.write_text("".join(f"{entry}\n" for entry in includes + [str(path) for path in files]))

    # runs and what each must show
    available = {}
    for entry in bench["plusargs"]:
        available[re.search(r"\+test=(\S+)", entry).group(1)] = entry.split()
    runs = args.runs or list(available)
    named = set(runs) | set(args.fail) | {run for run, _ in args.line} | {run for run, _, _ in args.figure}
    unknown = named - set(available)
    if unknown:
        raise SystemExit("bench_probe: no bench run named " + " ".join(sorted(unknown)))
    unrun = named - set(runs)
    if unrun:
        raise SystemExit("bench_probe: expectations on runs not run: " + " ".join(sorted(unrun)))

    def run(name):
        log = args.work / f"{args.name}_{name}.log"
        command = args.simulator.split() + [str(file_list), bench["top"]] + available[name] + [f"+period_ns={period}"]
        start = time.monotonic()
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except OSError as error:
            return name, log, [f"the simulator does not run: {error}"], [], {}, time.monotonic() - start
        except subprocess.TimeoutExpired:
            return name, log, [f"no end after {args.timeout} s"], [], {}, time.monotonic() - start
        lines_wanted = [text for run_name, text in args.line if run_name == name]
        figures_wanted = [(figure, value) for run_name, figure, value in args.figure if run_name == name]
        problems, errors, figures = judge(name, log, status, name in args.fail, lines_wanted, figures_wanted,
                                          args.allow)
        return name, log, problems, errors, figures, time.monotonic() - start

    with ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(run, runs))

    failed = []
    for name, log, problems, errors, figures, seconds in results:
        expected = "fails as expected" if name in args.fail else "passes"
        verdict = expected if not problems else "FAIL, " + ", ".join(problems)
        shown = "".join(f", {figure} {value}" for figure, value in figures.items())
        print(f"bench_probe {args.name} {name}: {verdict}{shown}, {seconds:.1f} s")
        for line in errors[:6]:
            print("  " + line)
        if len(errors) > 6:
            print(f"  ... {len(errors) - 6} more error lines in {log}")
        if problems:
            failed.append(name)
            print(f"  log {log}")

    print(f"bench_probe {args.name}: " + ("pass" if not failed else "FAIL in " + " ".join(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
