#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb/scan/scan_shift_tb.sv"
TOP = "scan_shift_tb"
CHAINS = 4
SPREAD = 0.05
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]

SCOPE = f"{TOP}.dut"
# The bench's first rising edge of core_clk comes 40 ns in. Every input leaves X at time 0 together with the clock
# pin, so timing checks before that edge are start-up events, not shift faults.
FIRST_EDGE_NS = 40.0

INSTANCE = re.compile(r"^[ \t]*([A-Za-z_]\w*)[ \t]+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}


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


def plain(name):
    return name[1:] if name.startswith("\\") else name


def read_chains(path):
    chains = {chain: [] for chain in range(CHAINS)}
    problems = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 5 or not fields[0].isdigit() or not fields[1].isdigit() or fields[4] not in ("rise", "fall"):
            problems.append(f"{path.name}:{number}: unread line '{line}'")
            continue
        chain, position = int(fields[0]), int(fields[1])
        if chain not in chains:
            problems.append(f"{path.name}:{number}: chain {chain} outside 0 to {CHAINS - 1}")
        elif position != len(chains[chain]):
            problems.append(f"{path.name}:{number}: position {position} of chain {chain}, expected {len(chains[chain])}")
        else:
            chains[chain].append((fields[2], fields[3], fields[4]))
    return chains, problems


def read_netlist(text):
    instances = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        pins = {pin: net for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (master, pins, match.span())
    return instances


# Each fault rewires the scan input of a flop in a copy of the netlist. A swap exchanges the scan inputs of two
# flops, a cut leaves one open and an inversion puts an inverter in front of it.
def plant_faults(text, instances, chains, fault_path):
    edits = {}
    inverters = []
    timing_faults = []
    for number, line in enumerate(fault_path.read_text().splitlines(), 1):
        fields = line.split("#")[0].split()
        if not fields:
            continue
        try:
            if fields[0] == "swap" and len(fields) == 5:
                first = chains[int(fields[1])][int(fields[2])][0]
                second = chains[int(fields[3])][int(fields[4])][0]
                edits[first] = instances[second][1]["SCD"]
                edits[second] = instances[first][1]["SCD"]
            elif fields[0] == "cut" and len(fields) == 3:
                edits[chains[int(fields[1])][int(fields[2])][0]] = ""
            elif fields[0] in ("delay", "hold") and len(fields) == 4:
                timing_faults.append((fields[0], chains[int(fields[1])][int(fields[2])][0], float(fields[3])))
            elif fields[0] == "invert" and len(fields) == 3:
                name = chains[int(fields[1])][int(fields[2])][0]
                inverted = f"broken_inverted_{len(inverters)}"
                inverters.append(f" sg13g2_inv_1 broken_inverter_{len(inverters)} "
                                 f"(.A({instances[name][1]['SCD']} ), .Y({inverted}));\n")
                edits[name] = inverted
            else:
                raise ValueError
        except (ValueError, IndexError, KeyError):
            raise SystemExit(f"scan_shift: {fault_path.name}:{number}: unread fault '{line}'")
        print(f"fault: {line.split('#')[0].strip()}")
    for name in sorted(edits, key=lambda name: instances[name][2][0], reverse=True):
        start, end = instances[name][2]
        statement = re.sub(r"\.SCD\(\s*(\\\S+|[^()\s]*)\s*\)", lambda match: f".SCD({edits[name]} )", text[start:end])
        text = text[:start] + statement + text[end:]
    end = text.rindex("endmodule")
    return text[:end] + "".join(inverters) + text[end:], timing_faults


def sdf_name(text):
    return re.sub(r"\\(.)", r"\1", text)


def sdf_pin(text):
    # the pin follows the last divider that no backslash escapes
    match = re.match(r"^(.*[^\\])/([^/]+)$", text)
    return (sdf_name(match.group(1)), match.group(2)) if match else (None, text)


# Entries that the simulator cannot apply are those on instances that the netlist leaves out (bond pads and
# antenna diodes). Their number must equal the simulator's count of entries not applied.
def sdf_entries_outside(sdf_text, instances):
    outside = 0
    for line in sdf_text.splitlines():
        fields = line.split()
        if len(fields) > 2 and fields[0] == "(INTERCONNECT":
            if any(inst is not None and inst not in instances for inst, _ in map(sdf_pin, fields[1:3])):
                outside += 1
    return outside


# A delay fault sets the wire delay into a flop's scan input, and a hold fault the flop's hold limit on it, in a
# copy of the SDF.
def plant_sdf_faults(sdf_text, faults):
    lines = sdf_text.splitlines(keepends=True)
    targets = {(name, kind): value for kind, name, value in faults}
    planted = set()
    instance = None
    for index, line in enumerate(lines):
        fields = line.split()
        if len(fields) > 1 and fields[0] == "(INSTANCE":
            instance = sdf_name(fields[1].rstrip(")"))
        elif len(fields) > 2 and fields[0] == "(INTERCONNECT":
            name, pin = sdf_pin(fields[2])
            if pin == "SCD" and (name, "delay") in targets:
                value = targets[(name, "delay")]
                lines[index] = f"    (INTERCONNECT {fields[1]} {fields[2]} ({value}::{value}) ({value}::{value}))\n"
                planted.add((name, "delay"))
        elif len(fields) > 3 and fields[0] == "(HOLD" and fields[2] == "SCD)" and (instance, "hold") in targets:
            value = targets[(instance, "hold")]
            lines[index] = f"    (HOLD {fields[1]} SCD) {fields[3]} {fields[4]} ({value}::{value}))\n"
            planted.add((instance, "hold"))
    missed = set(targets) - planted
    if missed:
        raise SystemExit(f"scan_shift: no SDF entry for the faults on {sorted(missed)}")
    return "".join(lines)


def trace_chains(instances):
    loads = {}
    drivers = {}
    for name, (master, pins, _) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if (pin == "SCD" and master.startswith("sg13g2_sdf")) or (pin == "D" and master.startswith("sg13g2_dl")) \
                    or (pin == "A" and re.match(r"sg13g2_(buf|dly|inv)", master)) or (pin == "c2p" and "scan_out" in name) \
                    or (pin == "A" and master.startswith("sg13g2_and2") and name.startswith("scan_out_gate_")):
                loads.setdefault(net, []).append((name, pin))
    for name, (master, pins, _) in instances.items():
        for pin in ("Q", "X", "Y"):
            if pin in pins:
                drivers[name] = pins[pin]

    # Scan loads of a net, through the buffers and inverters that repair puts on shared nets. Each comes with the
    # number of inversions on the way.
    def links(net, depth=0, inverted=0):
        found = []
        for name, pin in loads.get(net, []):
            if pin == "A":
                if depth < 16:
                    found += links(drivers.get(name, ""), depth + 1,
                                   inverted ^ instances[name][0].startswith("sg13g2_inv"))
            else:
                found.append((name, pin, inverted))
        return found

    traced = {}
    problems = []
    # The die's stitch puts an AND with test_mode in front of each scan_out pad: its other input must be that pad's net.
    test_mode = instances.get("u_pad_test_mode", (None, {}, None))[1].get("p2c")
    for name, (master, pins, _) in instances.items():
        if name.startswith("scan_out_gate_") and (test_mode is None or pins.get("B") != test_mode):
            problems.append(f"{name}: input B is {pins.get('B')}, not test_mode's pad net {test_mode}")
    for chain in range(CHAINS):
        pad_in = instances.get(f"u_pad_scan_in_{chain}")
        pad_out = instances.get(f"u_pad_scan_out_{chain}")
        if pad_in is None or pad_out is None:
            problems.append(f"chain {chain}: scan pads missing from the netlist")
            traced[chain] = []
            continue
        net = pad_in[1].get("p2c", "")
        flops = []
        seen = set()
        while True:
            following = links(net)
            if len(following) != 1:
                problems.append(f"chain {chain}: net {plain(net)} after {len(flops)} flops has "
                                f"{len(following)} scan loads" + (f" ({following[0][0]}, {following[1][0]})"
                                                                  if len(following) > 1 else ""))
                break
            name, pin, inverted = following[0]
            if inverted:
                problems.append(f"chain {chain}: the link into {name} is inverted")
            if pin == "c2p":
                if name != f"u_pad_scan_out_{chain}":
                    problems.append(f"chain {chain}: ends at {name}")
                break
            if name in seen:
                problems.append(f"chain {chain}: loops back to {name}")
                break
            seen.add(name)
            if pin == "SCD":
                flops.append(name)
            net = instances[name][1].get("Q", "")
        traced[chain] = flops
    return traced, problems


def timing_problems(lines, timing_report, entries_outside):
    problems = []
    summary = next((line for line in lines if line.startswith("sdf annotation:")), None)
    if summary is None:
        return ["the simulator gave no SDF annotation summary"]
    print("  " + summary)
    counts = dict((key, int(value)) for key, value in
                  re.findall(r"(not found|wrong cell|entries not applied|unparsed) (\d+)", summary))
    if len(counts) != 4:
        problems.append(f"unread SDF annotation summary '{summary}'")
    elif counts["not found"] or counts["wrong cell"] or counts["unparsed"]:
        problems.append(f"the SDF does not fit the netlist: {summary}")
    elif counts["entries not applied"] != entries_outside:
        problems.append(f"{counts['entries not applied']} SDF entries not applied, {entries_outside} of them on "
                        "instances outside the netlist")

    if not timing_report.is_file():
        return problems + ["no timing check report"]
    early = []
    late = []
    for number, line in enumerate(timing_report.read_text().splitlines(), 1):
        fields = line.split("\t")
        try:
            violation = (float(fields[0]), fields[1], fields[2])
        except (ValueError, IndexError):
            problems.append(f"{timing_report.name}:{number}: unread line '{line}'")
            continue
        (early if violation[0] < FIRST_EDGE_NS else late).append(violation)
    print(f"  timing checks: {len(late)} violations from the first shift edge on, {len(early)} at start-up")
    for time, instance, check in late[:5]:
        print(f"  violation: {check} at {time:.3f} ns on {instance}")
    if late:
        problems.append(f"{len(late)} timing check violations during the shift, first at {late[0][0]:.3f} ns")
    return problems


def spread_problem(lengths, source):
    longest = max(lengths)
    shortest = min(lengths)
    if shortest == 0 or longest - shortest > SPREAD * longest:
        return f"{source} chain lengths {lengths} differ by more than {SPREAD:.0%}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--chains", type=Path, required=True)
    parser.add_argument("--faults", type=Path)
    parser.add_argument("--sdf", type=Path)
    parser.add_argument("--sdf-delay", choices=["min", "max"], default="max")
    parser.add_argument("--timeout", type=int, default=900)
    args = parser.parse_args()

    optional = [path for path in (args.faults, args.sdf) if path]
    for path in [args.netlist, args.chains, BENCH] + kit_models() + optional:
        if not path.is_file():
            print(f"scan_shift {args.name}: FAIL, missing {path}")
            return 1
    args.work.mkdir(parents=True, exist_ok=True)
    failures = []

    # chains as stitched
    chains, problems = read_chains(args.chains)
    failures += problems
    lengths = [len(chains[chain]) for chain in range(CHAINS)]
    print(f"scan_chains: lengths {lengths}")
    if problem := spread_problem(lengths, "listed"):
        failures.append(problem)
    falling_head = []
    for chain in range(CHAINS):
        edges = [edge for _, _, edge in chains[chain]]
        head = 0
        while head < len(edges) and edges[head] == "fall":
            head += 1
        if "fall" in edges[head:]:
            failures.append(f"chain {chain}: falling-edge flop {chains[chain][edges.index('fall', head)][0]} "
                            "behind a rising-edge one")
        falling_head.append(1 if head > 0 else 0)

    # netlist, with the planted faults in a copy
    netlist = args.netlist
    text = netlist.read_text()
    instances = read_netlist(text)
    absent = [name for chain in chains.values() for name, _, _ in chain if name not in instances]
    if absent:
        failures.append(f"{len(absent)} listed flops are not in the netlist, first {absent[0]}")
    timing_faults = []
    if args.faults:
        netlist = args.work / f"{args.name}.v"
        text, timing_faults = plant_faults(text, instances, chains, args.faults)
        netlist.write_text(text)
        instances = read_netlist(text)
    if timing_faults and not args.sdf:
        failures.append("delay and hold faults need an SDF file")

    # delays, with the planted timing faults in a copy
    sdf = args.sdf
    entries_outside = 0
    if sdf:
        sdf_text = sdf.read_text()
        entries_outside = sdf_entries_outside(sdf_text, instances)
        if timing_faults:
            sdf = args.work / f"{args.name}.sdf"
            sdf.write_text(plant_sdf_faults(sdf_text, timing_faults))

    # chains as wired
    traced, problems = trace_chains(instances)
    failures += problems
    traced_lengths = [len(traced[chain]) for chain in range(CHAINS)]
    print(f"netlist: lengths {traced_lengths}")
    if problem := spread_problem(traced_lengths, "wired"):
        failures.append(problem)
    for chain in range(CHAINS):
        listed = [name for name, _, _ in chains[chain]]
        if traced[chain] != listed:
            position = next((index for index, (a, b) in enumerate(zip(traced[chain], listed)) if a != b),
                            min(len(traced[chain]), len(listed)))
            failures.append(f"chain {chain}: the netlist leaves the list at position {position}")

    # shift simulation
    files = [netlist.resolve()] + kit_models() + [BENCH]
    file_list = args.work / f"{args.name}.f"
    file_list.write_text("".join(f"{path}\n" for path in files))
    plusargs = [f"+length{chain}={lengths[chain]}" for chain in range(CHAINS)]
    plusargs += [f"+falling_head{chain}={falling_head[chain]}" for chain in range(CHAINS)]
    log = args.work / f"{args.name}.log"
    timing_report = args.work / f"{args.name}.timing.tsv"
    if sdf:
        command = args.simulator.split() + ["--sdf", str(sdf.resolve()), "--sdf-scope", SCOPE, "--sdf-delay",
                                            args.sdf_delay, "--timing-report", str(timing_report)]
    else:
        command = args.simulator.split() + ["--netlist"]
    command += [str(file_list), TOP] + plusargs
    try:
        with log.open("w") as stream:
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=args.timeout).returncode
    except OSError as error:
        print(f"{Path(__file__).stem} {args.name}: FAIL, the simulator does not run: {error}")
        return 1
    except subprocess.TimeoutExpired:
        failures.append(f"the simulation did not end within {args.timeout} s")
        status = None
    lines = log.read_text(errors="replace").splitlines()
    for line in lines:
        if line.startswith(("chain", "SCAN SHIFT")) or "shift cycles" in line or re.search(r"error|fatal", line, re.I):
            print("  " + line)
    if status is not None and (status != 0 or "SCAN SHIFT PASS" not in lines):
        failures.append(f"the shift simulation failed (exit {status}, log {log})")
    if sdf and status is not None:
        failures += timing_problems(lines, timing_report, entries_outside)

    for failure in failures:
        print(f"FAIL: {failure}")
    print(f"scan_shift {args.name}: {'pass' if not failures else 'FAIL'}")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
