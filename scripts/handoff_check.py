#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CHECK_SCRIPT = ROOT / "flow/handoff_check.tcl"
SUPPLIES = {"VDD": "POWER", "IOVDD": "POWER", "VSS": "GROUND", "IOVSS": "GROUND"}

# interface arcs that the model must carry: (from, to pattern, role)
INTERFACE_ARCS = [
    ("arr_clk", r"arr_data\[\d+\]|arr_frame", "setup"),
    ("arr_clk", r"arr_data\[\d+\]|arr_frame", "hold"),
    ("arr_clk", r"dep_data\[\d+\]|dep_frame", "Reg Clk to Q"),
    ("arr_clk", r"dep_clk", "combinational"),
    ("arr_clk", r"arr_hold", "Reg Clk to Q"),
    ("spi_sclk", r"spi_mosi", "setup"),
    ("spi_sclk", r"spi_mosi", "hold"),
    ("spi_sclk", r"spi_miso", "Reg Clk to Q"),
    ("core_clk", r"irq", "Reg Clk to Q"),
]

faults = []


def fail(text):
    faults.append(text)
    print(f"FAIL {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_session(command, env, log):
    result = subprocess.run(command + [str(CHECK_SCRIPT)], env={**os.environ, **env},
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    log.write_text(result.stdout)
    errors = [line for line in result.stdout.splitlines() if re.match(r"\[ERROR|Error\b", line)]
    return result.returncode, result.stdout, errors


def netlist_ports(path):
    ports = {}
    text = path.read_text()
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", text, re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = direction
        else:
            for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                ports[f"{name}[{bit}]"] = direction
    if not ports or not re.search(r"^module nelson_qm\b", text, re.M):
        fail(f"netlist {path} has no module nelson_qm with ports")
    return ports


def corner_conditions(corner):
    match = re.search(r"_(\d+)p(\d+)V_(m?)(\d+)C$", corner)
    voltage = float(f"{match.group(1)}.{match.group(2)}")
    temperature = -float(match.group(4)) if match.group(3) else float(match.group(4))
    return voltage, temperature


def first_clock_to_output(lib_text, pin, clock):
    block = re.search(r'pin\("%s"\)\s*\{(.*?)\n    \}' % re.escape(pin), lib_text, re.S)
    if not block:
        return None
    timing = re.search(r'related_pin : "%s";.*?cell_rise\(\w+\)\s*\{\s*values\("([0-9.eE+-]+)' % clock,
                       block.group(1), re.S)
    return float(timing.group(1)) if timing else None


def check_views(views, modes, corners):
    expected = [views / "nelson_qm.gds", views / "nelson_qm.lef", views / "nelson_qm.v"]
    expected += [views / f"nelson_qm_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    expected += [views / "constraints" / f"{mode}.sdc" for mode in modes]
    present = set()
    for path in expected:
        if path.is_file() and path.stat().st_size > 0:
            present.add(path)
        else:
            fail(f"missing view {path}")
    return present


def signoff_figures(report_path, def_path, final_def, modes, corners):
    if sha256(def_path) != sha256(final_def):
        fail(f"{def_path} is not the final database's {final_def}")
    if not report_path.is_file():
        fail(f"no sign-off report {report_path}")
        return {}
    if report_path.stat().st_mtime < def_path.stat().st_mtime:
        fail(f"sign-off report {report_path} is older than {def_path}")
    report = json.loads(report_path.read_text())
    # An ECO's report also lists release 1.0's DEF, the start of its frozen check, under the same file name.
    digests = [digest for name, digest in report.get("inputs", {}).items() if Path(name) == Path(def_path)]
    if digests != [sha256(def_path)]:
        fail(f"sign-off report {report_path} was made from another {def_path.name}")
    figures = {}
    for mode in modes:
        for corner in corners:
            for check in ("setup", "hold"):
                value = report.get("figures", {}).get(f"{check}_slack_{mode}_{corner}_ns")
                if value is None:
                    fail(f"sign-off report {report_path} has no {check} slack for {mode} at {corner}")
                else:
                    figures[(check, mode, corner)] = float(value)
    return figures


def check_timing(args, command, present, corners, reference):
    measured = {}
    netlist = args.views / "nelson_qm.v"
    for mode in args.modes:
        for corner, libs in corners.items():
            spef = args.views / f"nelson_qm_{corner}.spef"
            sdc = args.views / "constraints" / f"{mode}.sdc"
            if not {netlist, spef, sdc} <= present:
                fail(f"timing {mode} {corner}: not run, a view is missing")
                continue
            work = args.work / f"timing_{mode}_{corner}"
            work.mkdir(parents=True, exist_ok=True)
            env = {"CHECK_VIEW": "timing", "CHECK_WORK": str(work), "CORNER_LIBS": libs,
                   "VERILOG_IN": str(netlist), "SPEF_IN": str(spef), "MODE_SDC": str(sdc)}
            code, output, errors = run_session(command, env, work / "timing.log")
            if errors:
                fail(f"timing {mode} {corner}: a view does not load, {errors[0]}")
            if code != 0 and not errors:
                fail(f"timing {mode} {corner}: session ended with {code}")
            unannotated = [line.split()[-1] for line in output.splitlines() if line.startswith("unannotated net")]
            if unannotated:
                fail(f"timing {mode} {corner}: {len(unannotated)} loaded nets without parasitics, "
                     f"{' '.join(unannotated[:5])}")
            misfits = [line for line in output.splitlines() if re.search(r"\b(STA-|Warning )(16\d\d|3192)\b", line)]
            if misfits:
                fail(f"timing {mode} {corner}: parasitics do not fit the netlist in {len(misfits)} places, "
                     f"first {misfits[0]}")
            for check in ("setup", "hold"):
                match = re.search(rf"^worst {check} (-?[0-9.]+)$", output, re.M)
                if not match:
                    if code == 0:
                        fail(f"timing {mode} {corner}: no worst {check} slack")
                    continue
                value = float(match.group(1))
                measured[(check, mode, corner)] = value
                expected = reference.get((check, mode, corner))
                if expected is not None and abs(value - expected) > args.tolerance_ns:
                    fail(f"{check} {mode} {corner}: {value:.3f} ns against sign-off's {expected:.3f} ns, "
                         f"off by {value - expected:+.3f} ns")
    return measured


def check_abstract(args, command, present, ports, die_side):
    lef = args.views / "nelson_qm.lef"
    if lef not in present:
        return
    work = args.work / "abstract"
    work.mkdir(parents=True, exist_ok=True)
    env = {"CHECK_VIEW": "abstract", "TECH_LEF": str(args.tech_lef), "LEF_IN": str(lef)}
    code, output, errors = run_session(command, env, work / "abstract.log")
    if errors:
        fail(f"abstract: the view does not load, {errors[0]}")
    if not lef.read_text().rstrip().endswith("END LIBRARY"):
        fail(f"abstract: {lef} does not end with END LIBRARY")
    if code != 0:
        if not errors:
            fail(f"abstract: session ended with {code}")
        return
    size = re.search(r"^abstract nelson_qm ([0-9.]+) x ([0-9.]+)$", output, re.M)
    if not size or abs(float(size.group(1)) - die_side) > 1e-3 or abs(float(size.group(2)) - die_side) > 1e-3:
        fail(f"abstract: outline is not the {die_side} um die")
    pins = {}
    for line in output.splitlines():
        match = re.match(r"^pin (\S+) (\w+) (\w+) ?(.*)$", line)
        if match:
            pins[match.group(1)] = (match.group(2), match.group(3), match.group(4).split())
    for name, direction in ports.items():
        if name not in pins:
            fail(f"abstract: no pin {name}")
        elif pins[name][1] != direction.upper() or not pins[name][2]:
            fail(f"abstract: pin {name} is {pins[name][1]} with shapes on {pins[name][2]}, not a {direction}")
    for name, use in SUPPLIES.items():
        if name not in pins or pins[name][0] != use or not pins[name][2]:
            fail(f"abstract: no {use.lower()} pin {name} with a shape")
    extra = set(pins) - set(ports) - set(SUPPLIES)
    if extra:
        fail(f"abstract: pins that the netlist lacks: {' '.join(sorted(extra))}")
    obstructions = re.search(r"^obstructions (\d+) (.*)$", output, re.M)
    if not obstructions or int(obstructions.group(1)) == 0:
        fail("abstract: no obstructions")
    if size and obstructions:
        print(f"abstract: {size.group(1)} x {size.group(2)} um, {len(pins)} pins, "
              f"{obstructions.group(1)} obstructions on {obstructions.group(2)}")


def check_models(args, command, present, ports, corners):
    delays = {}
    for corner in corners:
        lib = args.views / f"nelson_qm_{corner}.lib"
        if lib not in present:
            continue
        work = args.work / f"model_{corner}"
        work.mkdir(parents=True, exist_ok=True)
        env = {"CHECK_VIEW": "model", "LIB_IN": str(lib), "LIB_CELL": f"nelson_qm_{corner}/nelson_qm"}
        code, output, errors = run_session(command, env, work / "model.log")
        if errors:
            fail(f"model {corner}: the view does not load, {errors[0]}")
        if code != 0:
            if not errors:
                fail(f"model {corner}: session ended with {code}")
            continue
        pins = dict(re.findall(r"^ (\S+) (input|output|inout|power|ground)\b", output, re.M))
        for name, direction in ports.items():
            if pins.get(name) != direction:
                fail(f"model {corner}: pin {name} is {pins.get(name, 'missing')}, not {direction}")
        arcs = re.findall(r"^ (\S+) -> (\S+)\n  (\S[^\n]*)$", output, re.M)
        for clock, pattern, role in INTERFACE_ARCS:
            found = sorted({to for start, to, kind in arcs
                            if start == clock and kind == role and re.fullmatch(pattern, to)})
            wanted = sorted(name for name in ports if re.fullmatch(pattern, name))
            if found != wanted:
                fail(f"model {corner}: {role} arcs from {clock} reach {len(found)} of {len(wanted)} pins of {pattern}")
        text = lib.read_text()
        voltage, temperature = corner_conditions(corner)
        found_voltage = re.search(r"nom_voltage : (-?[0-9.]+);", text)
        found_temperature = re.search(r"nom_temperature : (-?[0-9.]+);", text)
        if not found_voltage or not found_temperature or abs(float(found_voltage.group(1)) - voltage) > 1e-6 \
                or abs(float(found_temperature.group(1)) - temperature) > 1e-6:
            fail(f"model {corner}: library conditions are not {voltage} V and {temperature} C")
        delays[corner] = first_clock_to_output(text, "dep_frame", "arr_clk")
        print(f"model {corner}: {len(pins)} pins, {len(arcs)} arcs, arr_clk to dep_frame {delays[corner]} ns "
              f"at the smallest slew and load")
    known = [delays[corner] for corner in corners if delays.get(corner) is not None]
    if len(known) == len(corners) and not all(a > b for a, b in zip(known, known[1:])):
        fail("models: clock to dep_frame does not fall from the slow corner to the fast one: "
             + ", ".join(f"{corner} {delays[corner]}" for corner in corners))


def check_gds(gds, expected, final_def):
    import klayout.db as kdb
    if sha256(gds) != sha256(expected):
        fail(f"gds: {gds} is not the merged layout {expected}")
    if expected.stat().st_mtime < final_def.stat().st_mtime:
        fail(f"gds: the merged layout {expected} is older than the final database's {final_def}")
    layout = kdb.Layout()
    layout.read(str(gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["nelson_qm"]:
        fail(f"gds: top cells {tops}, not nelson_qm alone")
        return
    box = layout.top_cells()[0].bbox()
    print(f"gds: nelson_qm {box.width() * layout.dbu:.1f} x {box.height() * layout.dbu:.1f} um, "
          f"{layout.cells()} cells, {layout.layers()} layers")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-script", required=True)
    parser.add_argument("--timer", required=True)
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--signoff", type=Path, required=True)
    parser.add_argument("--def", dest="def_path", type=Path, required=True)
    parser.add_argument("--final-def", type=Path, required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--tech-lef", type=Path, required=True)
    parser.add_argument("--die-side", type=float, required=True)
    parser.add_argument("--tolerance-ns", type=float, required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY FILES")
    args = parser.parse_args()
    args.work.mkdir(parents=True, exist_ok=True)
    command = shlex.split(args.layout_script)
    corners = dict(entry.split("=", 1) for entry in args.corner)

    present = check_views(args.views, args.modes, corners)
    ports = netlist_ports(args.views / "nelson_qm.v") if args.views / "nelson_qm.v" in present else {}
    reference = signoff_figures(args.signoff, args.def_path, args.final_def, args.modes, corners)
    if args.views / "nelson_qm.gds" in present:
        check_gds(args.views / "nelson_qm.gds", args.gds, args.final_def)
    check_abstract(args, command, present, ports, args.die_side)
    check_models(args, command, present, ports, list(corners))
    measured = check_timing(args, shlex.split(args.timer), present, corners, reference)

    # worst of each mode over the corners
    print(f"{'mode':8} {'setup':>8} {'sign-off':>9} {'hold':>8} {'sign-off':>9}   (ns, tolerance {args.tolerance_ns})")
    for mode in args.modes:
        row = [mode]
        for check in ("setup", "hold"):
            for source in (measured, reference):
                values = [source[(check, mode, corner)] for corner in corners if (check, mode, corner) in source]
                row.append(f"{min(values):.3f}" if len(values) == len(corners) else "-")
        print(f"{row[0]:8} {row[1]:>8} {row[2]:>9} {row[3]:>8} {row[4]:>9}")
    for (check, mode, corner), value in sorted(measured.items()):
        expected = reference.get((check, mode, corner))
        if expected is None:
            print(f"  {check:5} {mode:8} {corner:16} {value:8.4f}")
        else:
            print(f"  {check:5} {mode:8} {corner:16} {value:8.4f} {expected:8.4f} {value - expected:+.4f}")

    if faults:
        print(f"handoff_check: FAIL, {len(faults)} faults")
        sys.exit(1)
    print("handoff_check: PASS")


if __name__ == "__main__":
    main()
