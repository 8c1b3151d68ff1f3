#!/usr/bin/env python3
import re
import sys
from pathlib import Path

CHAINS = 4
GATE = re.compile(r"^[ \t]*sg13g2_and2_\w+[ \t]+(scan_out_gate_\d+)\s*\((.*?)\);[ \t]*\n", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: scan_out_low_ungate.py NETLIST COPY")
    source, target = map(Path, sys.argv[1:])
    text = source.read_text()
    gates = list(GATE.finditer(text))
    names = sorted(gate.group(1) for gate in gates)
    if names != [f"scan_out_gate_{chain}" for chain in range(CHAINS)]:
        raise SystemExit(f"scan_out_low_ungate: {source} has the gates {names}, not one for each of {CHAINS} chains")

    # Each gate goes, and every load of its output net moves to the chain tail on its A pin.
    for gate in reversed(gates):
        text = text[:gate.start()] + text[gate.end():]
    for gate in gates:
        pins = dict(CONNECTION.findall(gate.group(2)))
        tail = pins["A"] + (" " if pins["A"].startswith("\\") else "")
        output = pins["X"]
        text, loads = re.subn(rf"(\.\w+\(\s*){re.escape(output)}(\s*\))",
                              lambda match: match.group(1) + tail + match.group(2), text)
        if loads == 0:
            raise SystemExit(f"scan_out_low_ungate: {gate.group(1)} drives nothing")
        text = re.sub(rf"^[ \t]*wire[ \t]+{re.escape(output)}\s*;[ \t]*\n", "", text, flags=re.M)
        print(f"{gate.group(1)}: removed, {loads} loads of {output.lstrip(chr(92))} moved to "
              f"{tail.strip().lstrip(chr(92))}")
    target.write_text(text)


if __name__ == "__main__":
    main()
