#!/usr/bin/env python3
import argparse
import json
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]
CHAINS = 4
INSTANCE = r"^[ \t]*(\w+)[ \t]+{name}\s*\((.*?)\);"
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+|[^()\s]*)\s*\)")
VERDICT_LINE = re.compile(r"^(BENCH|RESET XCHECK) (PASS|FAIL)\b")
SUMMARY_LINE = re.compile(r"^scan_out_low: run (\S+), checked from ([\d.]+) to ([\d.]+) ns, (\d+) samples, "
                          r"(\d+) changes, tail toggles (\d+) (\d+) (\d+) (\d+), driven (\d+) (\d+) (\d+) (\d+)$")
PIN_LINE = re.compile(r"^scan_out_low: scan_out\[(\d)\] is (\S+) at ([\d.]+) ns in run (\S+), (\d+) times in all$")
PROBLEM_LINE = re.compile(r"^scan_out_low: (not in operation, .*|the tail of chain .*)$")
RESET_BENCH = ROOT / "tb/reset/reset_xcheck_tb.sv"
RESET_TOP = "reset_xcheck_tb"
DRIVE_RUN = "tail_drive"

# The monitor is bound into the bench. From the first release of rst_n to the end of the run it samples scan_out and
# the mode pins on a 1 ns grid and on every change of scan_out, and counts the toggles of each chain's tail net.
MONITOR = """`timescale 1ns/1ps

module scan_out_low_monitor (
  input logic clk,
  input logic rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic [3:0] scan_out,
  input logic [3:0] tails
);

  string run_name = "";
  bit checking = 0;
  realtime from_ns = 0;
  longint samples = 0;
  longint changes = 0;
  int bad_count[4];
  realtime bad_time[4];
  logic bad_value[4];
  logic last_tail[4];
  int tail_toggles[4];
  int driven[4];
  int mode_faults = 0;

  // scan_out may follow the chains outside operation, so a run that leaves it fails on that alone
  function automatic void check_pins();
    if (test_mode !== 1'b0 || scan_en !== 1'b0) begin
      if (mode_faults == 0) begin
        $display("scan_out_low: not in operation, test_mode %b and scan_en %b at %0.3f ns in run %s", test_mode,
                 scan_en, $realtime, run_name);
      end
      mode_faults++;
      return;
    end
    for (int pin = 0; pin < 4; pin++) begin
      if (scan_out[pin] !== 1'b0) begin
        if (bad_count[pin] == 0) begin
          bad_time[pin] = $realtime;
          bad_value[pin] = scan_out[pin];
        end
        bad_count[pin]++;
      end
    end
  endfunction

  function automatic void check_drive(int pin, logic value);
    if (tails[pin] === value) begin
      driven[pin]++;
    end else begin
      $display("scan_out_low: the tail of chain %0d is %b at %0.3f ns, not the %b that it is driven to", pin,
               tails[pin], $realtime, value);
    end
  endfunction

  initial begin
    void'($value$plusargs("test=%s", run_name));
    for (int pin = 0; pin < 4; pin++) begin
      bad_count[pin] = 0;
      tail_toggles[pin] = 0;
      driven[pin] = 0;
      last_tail[pin] = 1'bx;
    end
    if (rst_n !== 1'b0) begin
      @(negedge rst_n);
    end
    @(posedge rst_n);
    from_ns = $realtime;
    checking = 1;
    forever begin
      samples++;
      check_pins();
      #1;
    end
  end

  always @(scan_out) begin
    if (checking) begin
      changes++;
      check_pins();
    end
  end

  // a toggle is a change between known values
  always @(tails) begin
    if (checking) begin
      for (int pin = 0; pin < 4; pin++) begin
        if (!$isunknown(tails[pin]) && !$isunknown(last_tail[pin]) && tails[pin] != last_tail[pin]) begin
          tail_toggles[pin]++;
        end
        if (!$isunknown(tails[pin])) begin
          last_tail[pin] = tails[pin];
        end
      end
    end
  end
{drive}
  final begin
    for (int pin = 0; pin < 4; pin++) begin
      if (bad_count[pin] > 0) begin
        $display("scan_out_low: scan_out[%0d] is %b at %0.3f ns in run %s, %0d times in all", pin, bad_value[pin],
                 bad_time[pin], run_name, bad_count[pin]);
      end
    end
    $write("scan_out_low: run %s, checked from %0.3f to %0.3f ns, %0d samples, %0d changes, ", run_name, from_ns,
           checking ? $realtime : 0.0, samples, changes);
    $display("tail toggles %0d %0d %0d %0d, driven %0d %0d %0d %0d", tail_toggles[0], tail_toggles[1],
             tail_toggles[2], tail_toggles[3], driven[0], driven[1], driven[2], driven[3]);
  end

endmodule
"""

# Some tails hold one value through every bench run (a high bit of a port's active count), so the reset bench's run
# also forces each tail net to 1 and then 0 for 20 ns, once the sweep after the pin reset is over.
DRIVE_SETTLE_CYCLES = 2000
DRIVE_NS = 20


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


def resolve(design_path, name):
    # A level's copy names its files from the repository, a bare source folder from its own design.json.
    local = design_path.parent / name
    return local.resolve() if local.exists() else (ROOT / name).resolve()


def pins_of(text, name):
    matches = list(re.finditer(INSTANCE.format(name=re.escape(name)), text, re.M | re.S))
    if len(matches) > 1:
        raise SystemExit(f"scan_out_low: {len(matches)} instances named {name} in the netlist")
    if not matches:
        return None, {}
    return matches[0].group(1), dict(CONNECTION.findall(matches[0].group(2)))


# The tail is the net into the scan_out gate where the stitch placed one, or else the net into the pad.
def tail_nets(netlist):
    text = netlist.read_text()
    tails = []
    for chain in range(CHAINS):
        master, pad = pins_of(text, f"u_pad_scan_out_{chain}")
        if master is None or not pad.get("c2p"):
            raise SystemExit(f"scan_out_low: no pad u_pad_scan_out_{chain} with a c2p net in {netlist}")
        master, gate = pins_of(text, f"scan_out_gate_{chain}")
        if master is not None:
            if not gate.get("A"):
                raise SystemExit(f"scan_out_low: scan_out_gate_{chain} has no A net")
            tails.append((gate["A"], f"scan_out_gate_{chain}.A"))
        else:
            tails.append((pad["c2p"], f"u_pad_scan_out_{chain}.c2p"))
    return tails


def reference(scope, net):
    # an escaped identifier ends at white space
    return f"{scope}.{net} " if net.startswith("\\") else f"{scope}.{net}"


def drive_block(tails):
    lines = ["", "  // tails forced in turn", "  initial begin", "    wait (checking);",
             f"    repeat ({DRIVE_SETTLE_CYCLES}) @(posedge clk);"]
    for chain, (net, _) in enumerate(tails):
        target = reference(f"{RESET_TOP}.dut", net)
        for value in ("1'b1", "1'b0"):
            lines += [f"    force {target} = {value};", f"    #{DRIVE_NS};", f"    check_drive({chain}, {value});"]
        lines.append(f"    release {target};")
    return "\n".join(lines + ["  end", ""])


def monitor_file(path, top, tails, drive):
    bound = ", ".join(reference("dut", net) for net, _ in reversed(tails))
    path.write_text(MONITOR.replace("{drive}", drive_block(tails) if drive else "")
                    + f"\nbind {top} scan_out_low_monitor u_scan_out_low (\n  .clk(core_clk),\n  .rst_n(rst_n),\n"
                    "  .test_mode(test_mode),\n  .scan_en(scan_en),\n  .scan_out(scan_out),\n"
                    f"  .tails({{{bound}}})\n);\n")


def bench_runs(design, chosen, period):
    runs = []
    for entry in design["bench"]["plusargs"]:
        name = re.search(r"\+test=(\S+)", entry).group(1)
        if name in chosen:
            runs.append((name, entry.split() + [f"+period_ns={period}"]))
    unknown = set(chosen) - {name for name, _ in runs}
    if unknown:
        raise SystemExit("scan_out_low: no bench run named " + " ".join(sorted(unknown)))
    return runs


def judge(name, log, status):
    lines = log.read_text(errors="replace").splitlines()
    summaries = [match for match in map(SUMMARY_LINE.match, lines) if match and match.group(1) == name]
    pins = [match for match in map(PIN_LINE.match, lines) if match and match.group(4) == name]
    verdicts = [match for match in map(VERDICT_LINE.match, lines) if match]
    problems = [match.group(1) for match in map(PROBLEM_LINE.match, lines) if match]
    if len(summaries) != 1:
        problems.append(f"{len(summaries)} monitor summaries, exit {status}")

    # The forced tails change the design's state, so the reset bench's own verdict is not judged, only its end.
    if len(verdicts) != 1:
        problems.append(f"{len(verdicts)} verdict lines, exit {status}")
    elif name != DRIVE_RUN and verdicts[0].group(2) == "FAIL":
        problems.append(next(line for line in lines if line.startswith("BENCH FAIL")))
    elif name != DRIVE_RUN and status != 0:
        problems.append(f"exit {status}")
    faults = [(int(match.group(1)), match.group(2), float(match.group(3)), int(match.group(5))) for match in pins]
    summary = None
    if len(summaries) == 1:
        fields = summaries[0].groups()
        summary = {"from": float(fields[1]), "to": float(fields[2]), "samples": int(fields[3]),
                   "changes": int(fields[4]), "toggles": [int(field) for field in fields[5:9]],
                   "driven": [int(field) for field in fields[9:13]]}
        if summary["samples"] == 0:
            problems.append("no sample was taken, rst_n was never released")
        if name == DRIVE_RUN:
            for chain in range(CHAINS):
                if summary["driven"][chain] != 2:
                    problems.append(f"the tail of chain {chain} took {summary['driven'][chain]} of its 2 forced values")
    return summary, faults, problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--name", required=True)
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--design", type=Path, required=True, help="design file of the level, for its bench")
    parser.add_argument("--runs", nargs="+", default=["workload"])
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    design_path = args.design if args.design.is_absolute() else ROOT / args.design
    for path in [args.netlist, design_path, RESET_BENCH] + kit_models():
        if not path.is_file():
            print(f"scan_out_low {args.name}: FAIL, missing {path}")
            return 1
    design = json.loads(design_path.read_text())
    bench = design["bench"]
    bench_files = [resolve(design_path, name) for name in bench["files"]]
    include_folders = [resolve(design_path, folder) for folder in bench.get("inc", [])]
    missing = [str(path) for path in bench_files if not path.is_file()]
    missing += [str(path) for path in include_folders if not path.is_dir()]
    if missing:
        print(f"scan_out_low {args.name}: FAIL, missing " + " ".join(missing))
        return 1
    period = design["clocks"][0]["period_ns"]

    # monitors bound to the chain tails of this netlist
    tails = tail_nets(args.netlist)
    for chain, (net, pin) in enumerate(tails):
        print(f"scan_out_low {args.name}: chain {chain} tail {net.lstrip(chr(92))} at {pin}")
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design_files = [args.netlist.resolve()] + kit_models()
    bench_monitor = work / f"{args.name}_monitor.sv"
    monitor_file(bench_monitor, bench["top"], tails, drive=False)
    bench_list = work / f"{args.name}.f"
    entries = [f"+incdir+{folder}" for folder in include_folders]
    entries += [str(path) for path in design_files + bench_files + [bench_monitor]]
    bench_list.write_text("".join(f"{entry}\n" for entry in entries))
    drive_monitor = work / f"{args.name}_drive_monitor.sv"
    monitor_file(drive_monitor, RESET_TOP, tails, drive=True)
    drive_list = work / f"{args.name}_drive.f"
    drive_list.write_text("".join(f"{path}\n" for path in design_files + [RESET_BENCH, drive_monitor]))
    runs = [(name, bench_list, bench["top"], plusargs) for name, plusargs in bench_runs(design, args.runs, period)]
    runs.append((DRIVE_RUN, drive_list, RESET_TOP, [f"+period_ns={period}", f"+test={DRIVE_RUN}"]))

    failures = []
    summaries = {}
    first_faults = {}
    start = time.monotonic()
    for run, file_list, top, plusargs in runs:
        log = work / f"{args.name}_{run}.log"
        command = args.simulator.split() + ["--netlist", str(file_list), top] + plusargs
        run_start = time.monotonic()
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT,
                                        timeout=args.timeout).returncode
        except OSError as error:
            failures.append(f"{run}: the simulator does not run: {error}")
            continue
        except subprocess.TimeoutExpired:
            failures.append(f"{run}: no end after {args.timeout} s")
            continue
        summary, faults, problems = judge(run, log, status)
        failures += [f"{run}: {problem}" for problem in problems]
        for pin, value, at, count in faults:
            failures.append(f"scan_out[{pin}] is {value} at {at:.3f} ns in run {run}, "
                            f"not 0 in {count} samples and changes")
            if pin not in first_faults or at < first_faults[pin][1]:
                first_faults[pin] = (value, at, run)
        if summary:
            summaries[run] = summary
            print(f"scan_out_low {args.name} {run}: {summary['from']:.1f} to {summary['to']:.1f} ns, "
                  f"{summary['samples']} samples, {summary['changes']} changes of scan_out, tail toggles "
                  + " ".join(str(count) for count in summary["toggles"])
                  + (", each tail forced to 1 and 0" if run == DRIVE_RUN and not problems else "")
                  + f", {time.monotonic() - run_start:.0f} s, log {log}")

    for failure in failures:
        print(f"FAIL: {failure}")
    elapsed = time.monotonic() - start
    if failures:
        named = ", ".join(f"scan_out[{pin}] {value} at {at:.3f} ns ({run})"
                          for pin, (value, at, run) in sorted(first_faults.items()))
        print(f"scan_out_low {args.name}: FAIL" + (f", not 0 in operation: {named}" if named else "")
              + f", {elapsed:.0f} s")
        return 1
    samples = sum(summary["samples"] for summary in summaries.values())
    changes = sum(summary["changes"] for summary in summaries.values())
    span = sum(summary["to"] - summary["from"] for summary in summaries.values())
    toggles = [sum(summaries[run]["toggles"][chain] for run, _, _, _ in runs if run != DRIVE_RUN)
               for chain in range(CHAINS)]
    print(f"scan_out_low {args.name}: pass, scan_out[3:0] 0 after reset in {len(runs)} runs ("
          + ", ".join(run for run, _, _, _ in runs) + f") at {period} ns, {span / 1000.0:.1f} us in all, "
          f"{samples} samples and {changes} changes; the chain tails toggled "
          + " ".join(str(count) for count in toggles) + f" times in traffic and took 1 and 0 when forced, "
          f"{elapsed:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
