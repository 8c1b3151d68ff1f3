#!/usr/bin/env python3
import argparse
import json
import os
import queue
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MONITOR = ROOT / "tb/bist_fault/bist_fault_monitor.sv"
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]
TABLES = ["link0", "link1", "link2", "link3", "conn", "rm", "act"]
MONITOR_LINE = re.compile(r"^bist_fault: run bist, (.+), STATUS 0x([0-9a-fA-F]{8}), bist_fail ([01]{7}), "
                          r"expected ([01]{7})$")
BENCH_LINE = re.compile(r"^bist: STATUS 0x([0-9a-fA-F]{8}), bist_fail [01]{7}$")
BENCH_STATUS_ERROR = re.compile(r"^ERROR [0-9.]+ ns: STATUS 0x([0-9a-fA-F]{8}) after the BIST: expected bist_done, "
                                r"no bist_fail$")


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
        raise SystemExit("bist_fault: include folders in design.json are not handled")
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
        raise SystemExit(f"bist_fault: {patch} does not apply to the RTL")
    outside = [str(path) for path in files if not path.resolve().is_relative_to(source.resolve() / "rtl")]
    if outside:
        raise SystemExit("bist_fault: design files outside " + str(source / "rtl") + ": " + " ".join(outside))
    return [copy / path.resolve().relative_to(source.resolve()) for path in files]


def bist_plusargs(design, period):
    for entry in design["bench"]["plusargs"]:
        if re.search(r"\+test=bist(\s|$)", entry):
            return entry.split() + [f"+period_ns={period}"]
    raise SystemExit("bist_fault: design.json has no bist run")


def judge(table, log, status):
    lines = log.read_text(errors="replace").splitlines()
    monitor = [match for match in map(MONITOR_LINE.match, lines) if match]
    bench = [match for match in map(BENCH_LINE.match, lines) if match]
    errors = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    expected = 0 if table == "none" else 1 << TABLES.index(table)

    problems = []
    if status != 0:
        problems.append(f"exit {status}")
    if len(monitor) != 1:
        problems.append("no status line from the monitor")
        return None, problems, errors
    value = int(monitor[0].group(2), 16)
    fail_bits = (value >> 8) & 0x7F
    if not value & 0x20 or value & 0x10:
        problems.append("bist_done clear or bist_running set")
    if fail_bits != expected:
        problems.append(f"bist_fail {fail_bits:07b}, expected {expected:07b}")
    if int(monitor[0].group(4), 2) != expected:
        problems.append(f"the monitor expected {monitor[0].group(4)}")
    if len(bench) != 1 or int(bench[0].group(1), 16) != value:
        problems.append("the bench read another STATUS")

    # A faulted run must fail the bench on the STATUS read alone.
    unexpected = errors
    if table == "none":
        if "BENCH PASS" not in lines:
            problems.append("no BENCH PASS")
    else:
        allowed = {"BENCH FAIL 1 errors in run bist"}
        allowed |= {line for line in errors
                    if BENCH_STATUS_ERROR.match(line) and int(BENCH_STATUS_ERROR.match(line).group(1), 16) == value}
        if len(allowed) != 2 or not allowed <= set(lines):
            problems.append("the bench did not fail on the STATUS read")
        unexpected = [line for line in errors if line not in allowed]
    if unexpected:
        problems.append(f"{len(unexpected)} error lines")
    return value, problems, unexpected


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json of the level to run")
    parser.add_argument("--period-ns", type=float, help="core period, the design file's first clock if not given")
    parser.add_argument("--faults", nargs="+", choices=["none"] + TABLES, default=["none"] + TABLES)
    parser.add_argument("--cpus", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    design_path = ROOT / args.design
    if not design_path.is_file():
        print(f"bist_fault: no design file {design_path}")
        return 1
    design = json.loads(design_path.read_text())
    period = args.period_ns if args.period_ns is not None else design["clocks"][0]["period_ns"]
    print(f"bist_fault {args.name}: design {args.design}, core period {period} ns")
    args.work.mkdir(parents=True, exist_ok=True)
    design_files = rtl_files(design, design_path.parent, args.work, args.patch)
    bench = design["bench"]
    files = design_files + kit_models() + [ROOT / name for name in bench["files"]] + [MONITOR]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("bist_fault: missing " + " ".join(missing))
        return 1

    file_list = args.work / f"{args.name}.f"
    includes = [f"+incdir+{ROOT / folder}" for folder in bench.get("inc", [])]
    file_list.write_text("".join(f"{entry}\n" for entry in includes + [str(path) for path in files]))
    plusargs = bist_plusargs(design, period)

    # Each run is held to one CPU of its own with one simulation thread, because the simulator's build takes more
    # threads than it is given.
    allowed = sorted(os.sched_getaffinity(0))
    if args.cpus < 1 or args.cpus > len(allowed):
        raise SystemExit(f"bist_fault: {args.cpus} CPUs asked, {len(allowed)} allowed")
    cpus = queue.Queue()
    for cpu in allowed[-args.cpus:]:
        cpus.put(cpu)
    environment = dict(os.environ, SIM_THREADS="1")

    def run(table):
        log = args.work / f"{args.name}_{table}.log"
        command = args.simulator.split() + [str(file_list), bench["top"]] + plusargs + [f"+bist_fault={table}"]
        cpu = cpus.get()
        start = time.monotonic()
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT, env=environment,
                                        timeout=args.timeout,
                                        preexec_fn=lambda: os.sched_setaffinity(0, {cpu})).returncode
        except OSError as error:
            return table, log, None, [f"the simulator does not run: {error}"], [], time.monotonic() - start
        except subprocess.TimeoutExpired:
            return table, log, None, [f"no end after {args.timeout} s"], [], time.monotonic() - start
        finally:
            cpus.put(cpu)
        value, problems, errors = judge(table, log, status)
        return table, log, value, problems, errors, time.monotonic() - start

    with ThreadPoolExecutor(max_workers=args.cpus) as pool:
        results = list(pool.map(run, args.faults))

    failed = []
    for table, log, value, problems, errors, seconds in results:
        word = "none" if value is None else f"0x{value:08x}, bist_fail {(value >> 8) & 0x7F:07b}"
        verdict = "pass" if not problems else "FAIL, " + ", ".join(problems)
        print(f"bist_fault {args.name} {table}: STATUS {word}, {verdict}, {seconds:.1f} s")
        if problems:
            failed.append(table)
            print(f"  log {log}")
            for line in errors[:10]:
                print("  " + line)
            if len(errors) > 10:
                print(f"  ... {len(errors) - 10} more error lines")

    print(f"bist_fault {args.name}: " + ("pass" if not failed else "FAIL in " + " ".join(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
