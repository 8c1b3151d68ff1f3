#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = ROOT / "tb/rm_latency/rm_latency_monitor.sv"
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]
LATENCY_LINE = re.compile(r"^rm_latency: run (\S+), (?:(\d+) backward RM cells, worst pick to push (\d+) core cycles"
                    r"|no backward RM cell departed)")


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


def rtl_files(design, source, work, patch):
    files = [ROOT / name for name in design["files"]]
    if design.get("inc"):
        raise SystemExit("rm_latency: include folders in design.json are not handled")
    if patch is None:
        return files

    # the patch is applied to a copy of the level's rtl/, never to the repository or the level's own copy
    copy = work / "rtl_copy"
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source / "rtl", copy / "rtl")
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        raise SystemExit(f"rm_latency: {patch} does not apply to the RTL")
    outside = [str(path) for path in files if not path.resolve().is_relative_to(source.resolve() / "rtl")]
    if outside:
        raise SystemExit("rm_latency: design files outside " + str(source / "rtl") + ": " + " ".join(outside))
    return [copy / path.resolve().relative_to(source.resolve()) for path in files]


def run_plusargs(design, runs, period):
    entries = design["bench"]["plusargs"]
    chosen = []
    for entry in entries:
        name = re.search(r"\+test=(\S+)", entry).group(1)
        if not runs or name in runs:
            chosen.append((name, entry.split() + [f"+period_ns={period}"]))
    unknown = set(runs) - {name for name, _ in chosen}
    if unknown:
        raise SystemExit("rm_latency: no bench run named " + " ".join(sorted(unknown)))
    return chosen


def judge(name, log, status):
    lines = log.read_text(errors="replace").splitlines()
    errors = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    figures = [LATENCY_LINE.match(line) for line in lines]
    figures = [match for match in figures if match and match.group(1) == name]
    for line in lines:
        if line.startswith("rm_latency:"):
            print("  " + line)
    for line in errors[:10]:
        print("  " + line)
    if len(errors) > 10:
        print(f"  ... {len(errors) - 10} more error lines in {log}")
    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if errors:
        problems.append(f"{len(errors)} error lines")
    if "BENCH PASS" not in lines:
        problems.append("no BENCH PASS")
    if len(figures) != 1:
        problems.append("no latency line from the monitor")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json of the level to run")
    parser.add_argument("--period-ns", type=float, help="core period, the design file's first clock if not given")
    parser.add_argument("--runs", nargs="*", default=[])
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        print(f"rm_latency: no design file {design_path}")
        return 1
    design = json.loads(design_path.read_text())
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]
    print(f"rm_latency {args.name}: design {args.design}, core period {period} ns")
    args.work.mkdir(parents=True, exist_ok=True)
    design_files = rtl_files(design, design_path.parent, args.work, args.patch)
    bench = design["bench"]
    files = design_files + kit_models() + [ROOT / name for name in bench["files"]] + [MONITOR]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("rm_latency: missing " + " ".join(missing))
        return 1

    file_list = args.work / f"{args.name}.f"
    includes = [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", [])]
    file_list.write_text("".join(f"{entry}\n" for entry in includes + [str(path) for path in files]))

    failed = []
    for name, plusargs in run_plusargs(design, args.runs, period):
        log = args.work / f"{args.name}_{name}.log"
        command = args.simulator.split() + [str(file_list), bench["top"]] + plusargs
        print(f"rm_latency {args.name} {name}: log {log}")
        start = time.monotonic()
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except OSError as error:
            print(f"rm_latency {args.name} {name}: FAIL, the simulator does not run: {error}")
            failed.append(name)
            continue
        except subprocess.TimeoutExpired:
            print(f"rm_latency {args.name} {name}: FAIL, no end after {args.timeout} s")
            failed.append(name)
            continue
        problems = judge(name, log, status)
        verdict = "pass" if not problems else "FAIL, " + ", ".join(problems)
        print(f"rm_latency {args.name} {name}: {verdict}, {time.monotonic() - start:.1f} s")
        if problems:
            failed.append(name)

    print(f"rm_latency {args.name}: " + ("pass" if not failed else "FAIL in " + " ".join(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
