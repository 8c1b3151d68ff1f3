#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys
from collections import defaultdict
from pathlib import Path

COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
REGISTER_CELL = re.compile(r"^sg13g2_(\w*df\w*|dl[lh]\w*)$")
CLOCK_PINS = ["CLK", "GATE", "GATE_N"]
BUFFER_CELL = re.compile(r"^sg13g2_(buf|inv|dlygate)\w*$")
MUX_CELL = re.compile(r"^sg13g2_mux2_\d+$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp_\d+$")
PAD_CELL = re.compile(r"^sg13g2_IOPad\w*$")
TIE_CELL = re.compile(r"^sg13g2_tie(hi|lo)$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")


class Failure(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    rows = []
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(stream, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != len(COLUMNS) or not fields[0] or not fields[1]:
                    raise ValueError
                watts = [float(field) for field in fields[2:]]
                if not all(math.isfinite(value) for value in watts):
                    raise ValueError
            except ValueError:
                raise Failure(f"{path} line {number} cannot be read: {line.rstrip()!r}") from None
            rows.append((fields[0], fields[1], watts[3]))
    if not rows:
        raise Failure(f"{path} has no instances")
    return rows


def unit_of(name, cell):
    if name.startswith("u_pad_"):
        return "pads (u_pad_*)"
    if name.startswith("clkbuf_"):
        return "clock tree (clkbuf_*)"
    steps = name.split("/")

    # a wrapper of one kit cell (clock gate, clock mux) counts in the unit around it
    if steps[-1] == "u_cell":
        steps = steps[:-1]
    units = []
    for step in steps[:-1]:
        if not re.match(r"^u_\w+$", step):
            break
        units.append(step)
    if units:
        return "/".join(units)
    if re.match(r"^(sg13g2_(Corner|Filler\d+)|bondpad_\w+)$", cell):
        return "pad ring (bond pads, corners, fill)"
    return "top level " + re.sub(r"\d+", "N", name)


def register_of(name):
    name = re.sub(r"\$\w+$", "", name)
    return re.sub(r"(\[\d+\])+$", "", name)


def kit_outputs():
    kit = Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2/libs.ref"
    models = [kit / "sg13g2_stdcell/verilog/sg13g2_stdcell.v", kit / "sg13g2_io/verilog/sg13g2_io.v"]
    outputs = {}
    for path in models:
        if not path.is_file():
            raise Failure(f"no cell models {path}")
        module = None
        for line in path.read_text(errors="replace").splitlines():
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                module = match.group(1)
                outputs[module] = set()
                continue
            match = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?([\w\s,]+);", line)
            if match and module:
                outputs[module] |= {pin.strip() for pin in match.group(1).split(",")}
    return outputs


def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no file {path}")
    text = path.read_text()
    outputs = kit_outputs()
    ports = set()
    for match in re.finditer(r"^\s*input\s+(?:\[\d+:\d+\]\s+)?(\w+)\s*;", text, re.MULTILINE):
        ports.add(match.group(1))
    cells = {}
    drivers = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "inout", "wire"):
            continue
        name = name.lstrip("\\")
        pins = {pin: net.strip().lstrip("\\") for pin, net in CONNECTION.findall(body)}
        cells[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in outputs.get(cell, ()):
                drivers[net] = name
    if not cells:
        raise Failure(f"{path} has no cell instances")
    return cells, drivers, ports


def trace(net, cells, drivers, ports, seen=None):
    # Returns the clock gates and roots that the net comes from, or raises on a net that ends elsewhere.
    seen = set() if seen is None else seen
    if net in seen:
        raise Failure(f"the clock net {net} is in a loop")
    seen.add(net)
    driver = drivers.get(net)
    if driver is None:
        if net in ports:
            return {("root", f"port {net}")}
        raise Failure(f"the clock net {net} has no driver")
    cell, pins = cells[driver]
    if GATE_CELL.match(cell):
        return {("gate", driver)}
    if PAD_CELL.match(cell) or TIE_CELL.match(cell):
        return {("root", driver)}
    if BUFFER_CELL.match(cell) and "A" in pins:
        return trace(pins["A"], cells, drivers, ports, seen)

    # a clock mux is followed through both of its inputs
    if MUX_CELL.match(cell):
        return trace(pins["A0"], cells, drivers, ports, seen) | trace(pins["A1"], cells, drivers, ports, seen)
    raise Failure(f"the clock net {net} is driven by {driver} ({cell})")


def clock_sources(rows, netlist):
    cells, drivers, ports = read_netlist(netlist)
    sources = defaultdict(lambda: defaultdict(int))
    untraced = []
    for name, cell, _ in rows:
        if not REGISTER_CELL.match(cell):
            continue
        if name not in cells:
            untraced.append(f"{name}: not in {netlist}")
            continue
        pins = cells[name][1]
        clock = next((pins[pin] for pin in CLOCK_PINS if pin in pins), None)
        if clock is None:
            untraced.append(f"{name}: no clock pin")
            continue
        try:
            ends = trace(clock, cells, drivers, ports)
        except Failure as failure:
            untraced.append(f"{name}: {failure}")
            continue
        gates = sorted(end for kind, end in ends if kind == "gate")
        key = " and ".join(gates) if gates else "ungated, " + " or ".join(sorted(end for _, end in ends))
        sources[register_of(name)][key] += 1
    return sources, untraced


def describe(sources):
    if not sources:
        return ""
    gated = [key for key in sources if not key.startswith("ungated")]
    ungated = [key for key in sources if key.startswith("ungated")]
    parts = []
    if len(gated) > 2:
        parts.append(f"{len(gated)} gates")
    else:
        parts += [f"{key} ({sources[key]})" if len(sources) > 1 else key for key in sorted(gated)]
    parts += [f"{key} ({sources[key]})" if len(sources) > 1 else key for key in sorted(ungated)]
    return "; ".join(parts)


def totals(rows, key_of, flops_only=False):
    power = defaultdict(float)
    count = defaultdict(int)
    for name, cell, watts in rows:
        if flops_only and not REGISTER_CELL.match(cell):
            continue
        key = key_of(name, cell)
        power[key] += watts * 1e3
        count[key] += 1
    return power, count


def table(header, lines):
    cells = [header] + lines
    widths = [max(len(line[column]) for line in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    text = [rule, " ".join(value.ljust(width) for value, width in zip(header, widths)).rstrip(), rule]
    text += [" ".join(value.ljust(width) for value, width in zip(line, widths)).rstrip() for line in lines]
    text.append(rule)
    return "\n".join(text)


def section(title, count_word, results, top, extra=None):
    # results holds one (power, count) pair per file
    keys = set().union(*(power for power, _ in results))
    ordered = sorted(keys, key=lambda key: (-max(power.get(key, 0.0) for power, _ in results), key))
    shown = ordered[:top]
    rest = ordered[top:]
    two = len(results) == 2
    header = ["Name"]
    for label in (["before", "after"] if two else [""]):
        header += [f"{count_word} {label}".strip(), f"Power {label} (mW)".replace("  ", " ")]
    if two:
        header.append("Change (mW)")
    if extra:
        header += [heading for heading, _ in extra]

    def line(name, subset):
        values = [name]
        for power, count in results:
            values += [str(sum(count.get(key, 0) for key in subset)),
                       f"{sum(power.get(key, 0.0) for key in subset):.3f}"]
        if two:
            values.append(f"{sum(results[1][0].get(key, 0.0) - results[0][0].get(key, 0.0) for key in subset):+.3f}")
        return values

    lines = []
    for key in shown:
        lines.append(line(key, [key]) + ([columns.get(key, "") for _, columns in extra] if extra else []))
    if rest:
        lines.append(line(f"{len(rest)} more", rest) + ([""] * len(extra) if extra else []))
    lines.append(line("Total", ordered) + ([""] * len(extra) if extra else []))
    return f"{title}\n{'=' * len(title)}\n\n" + table(header, lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path, nargs="+", help="instances.tsv, before and after")
    parser.add_argument("--netlist", type=Path, nargs="+", default=[], help="final netlist of each table, in order")
    parser.add_argument("--top", type=int, default=25)
    args = parser.parse_args()
    if len(args.tables) > 2:
        parser.error("one or two tables")
    if args.netlist and len(args.netlist) != len(args.tables):
        parser.error("give one netlist per table")

    try:
        rows = [read_table(path) for path in args.tables]
        units = [totals(table_rows, unit_of) for table_rows in rows]
        registers = [totals(table_rows, lambda name, _: register_of(name), flops_only=True) for table_rows in rows]
        extra = []
        failed = []
        for label, table_rows, netlist in zip(["before", "after"], rows, args.netlist):
            sources, untraced = clock_sources(table_rows, netlist)
            for line in untraced[:20]:
                print(f"power_groups: clock not traced, {line}", file=sys.stderr)
            if len(untraced) > 20:
                print(f"power_groups: {len(untraced) - 20} more flops not traced", file=sys.stderr)
            failed += untraced
            title = "Clock gates" + (f" {label}" if len(args.tables) == 2 else "")
            extra.append((title, {register: describe(keys) for register, keys in sources.items()}))
    except Failure as failure:
        print(f"power_groups: FAIL, {failure}", file=sys.stderr)
        return 1

    # the unit rows add up to the whole file, which guards the grouping
    for table_rows, (power, _) in zip(rows, units):
        whole = sum(watts for _, _, watts in table_rows) * 1e3
        if abs(sum(power.values()) - whole) > 1e-6 * max(whole, 1.0):
            print("power_groups: FAIL, the unit rows do not add up to the file's total", file=sys.stderr)
            return 1

    print("Files: " + ", ".join(f"``{path}``" for path in args.tables) + "\n")
    print(section("Power by unit", "Cells", units, args.top))
    print(section("Power by register group", "Flops", registers, args.top, extra))
    if failed:
        print(f"power_groups: FAIL, {len(failed)} flops with a clock that was not traced", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
