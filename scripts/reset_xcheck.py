#!/usr/bin/env python3
import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/reset/reset_xcheck_tb.sv"
TOP = "reset_xcheck_tb"
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]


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


def rtl_files(work, patch, design_path):
    design = json.loads((ROOT / design_path).read_text())
    files = [ROOT / name for name in design["files"]]
    if design.get("inc"):
        raise SystemExit("reset_xcheck: include folders in design.json are not handled")
    if patch is None:
        return files

    # the patch is applied to a copy, never to the repository
    copy = work / "rtl_copy"
    shutil.rmtree(copy, ignore_errors=True)
    copied = []
    for path in files:
        target = copy / path.relative_to(ROOT)
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)
        copied.append(target)
    result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(patch.resolve())],
                            capture_output=True, text=True)
    print(result.stdout.strip())
    if result.returncode != 0:
        print(result.stderr.strip())
        raise SystemExit(f"reset_xcheck: {patch} does not apply to the RTL")
    return copied


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", type=Path)
    parser.add_argument("--patch", type=Path)
    parser.add_argument("--design", type=Path, default=Path("design.json"), help="design.json of the RTL to run")
    parser.add_argument("--period-ns", type=float, help="core period, taken from the design file's first clock if not given")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    args.work.mkdir(parents=True, exist_ok=True)
    if args.netlist is not None:
        design_files = [args.netlist.resolve()]
    else:
        design_files = rtl_files(args.work, args.patch, args.design)
    files = design_files + kit_models() + [BENCH]
    missing = [str(path) for path in files if not path.is_file()]
    if missing:
        print("reset_xcheck: missing " + " ".join(missing))
        return 1

    file_list = args.work / f"{args.name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    log = args.work / f"{args.name}.log"
    period = args.period_ns
    if period is None:
        period = json.loads((ROOT / args.design).read_text())["clocks"][0]["period_ns"]
    command = args.simulator.split() + (["--netlist"] if args.netlist else []) + [str(file_list), TOP,
                                                                                   f"+period_ns={period}"]
    print(f"reset_xcheck {args.name}: {len(design_files)} design files, core period {period} ns, log {log}")
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except OSError as error:
        print(f"{Path(__file__).stem} {args.name}: FAIL, the simulator does not run: {error}")
        return 1
    except subprocess.TimeoutExpired:
        print(f"reset_xcheck {args.name}: FAIL, no end after {args.timeout} s")
        return 1

    # only a finished run with no error and the bench's pass line passes
    lines = log.read_text(errors="replace").splitlines()
    errors = {}
    for line in lines:
        if re.search(r"error|fatal", line, re.IGNORECASE):
            errors[line] = errors.get(line, 0) + 1
    for line in lines:
        if line.startswith(("X:", "unknown output", "samples", "descriptors", "grant reset")):
            print("  " + line)
    for line, count in errors.items():
        print(f"  {line}" + (f" ({count} times)" if count > 1 else ""))
    passed = status == 0 and not errors and "RESET XCHECK PASS" in lines
    if not any(line.startswith("RESET XCHECK") for line in lines):
        print(f"  the run ended without a verdict (exit {status})")
    print(f"reset_xcheck {args.name}: {'pass' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
