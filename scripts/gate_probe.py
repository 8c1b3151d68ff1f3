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
SRAM_SIZES = ["1024x16", "1024x32", "1024x64"]
PORT = "enable"
MARK = "gate_probe: held low in "
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL)\b")
LOOP_HEADER = re.compile(r"\bfor\s*\(\s*(?:genvar\s+)?(\w+)\s*=[^;()]*;[^;()]*;[^;()]*\)\s*$")
PATH_STEP = re.compile(r"^(\w+)(?:\[(\d+)\])?$")
SITE_MARK = "gate_probe: site "
SITE_LINE = re.compile(rf"^{SITE_MARK}(\w+):([\w.]*):(\w+) (\S+)$")


class ProbeError(Exception):
    pass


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


def bench_runs(design, chosen):
    period = design["clocks"][0]["period_ns"]
    runs = []
    for entry in design["bench"]["plusargs"]:
        name = re.search(r"\+test=(\S+)", entry).group(1)
        if not chosen or name in chosen:
            runs.append((name, entry.split() + [f"+period_ns={period}"]))
    unknown = set(chosen) - {name for name, _ in runs}
    if unknown:
        raise SystemExit("gate_probe: no bench test named " + " ".join(sorted(unknown)))
    return runs


def parse_gate(text):
    fields = text.split(":")
    if len(fields) not in (2, 3) or not re.fullmatch(r"\w+", fields[0]) or not fields[1]:
        raise SystemExit(f"gate_probe: {text} is not MODULE:INSTANCE[:LABEL]")
    steps = []
    for step in fields[1].split("."):
        match = PATH_STEP.match(step)
        if not match:
            raise SystemExit(f"gate_probe: {text} has a path step {step} that cannot be read")
        steps.append((match.group(1), None if match.group(2) is None else int(match.group(2))))
    if steps[-1][1] is not None:
        raise SystemExit(f"gate_probe: {text} indexes the instance itself, arrays of instances are not handled")
    return {"module": fields[0], "path": fields[1], "steps": steps, "label": fields[2] if len(fields) == 3 else "",
            "spec": f"{fields[0]}:{fields[1]}"}


def mask_comments(text):
    # comments become blanks of the same length, so that positions stay those of the original text
    def blank(match):
        return re.sub(r"[^\n]", " ", match.group(0))
    return re.sub(r"//[^\n]*|/\*.*?\*/|\"(?:\\.|[^\"\\])*\"", blank, text, flags=re.DOTALL)


def closing(masked, start):
    depth = 0
    for index in range(start, len(masked)):
        if masked[index] == "(":
            depth += 1
        elif masked[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ProbeError(f"no closing parenthesis after offset {start}")


def block_end(masked, start):
    depth = 0
    for match in re.finditer(r"\b(begin|end)\b", masked[start:]):
        depth += 1 if match.group(1) == "begin" else -1
        if depth == 0:
            return start + match.end()
    raise ProbeError(f"no end for the block at offset {start}")


def named_blocks(masked, label, start, stop):
    blocks = []
    for match in re.finditer(rf"\bbegin\s*:\s*{label}\b", masked[start:stop]):
        begin = start + match.start()
        header = LOOP_HEADER.search(masked[max(start, begin - 400):begin])
        blocks.append((begin, block_end(masked, begin), header.group(1) if header else None))
    return blocks


def find_module(files, name):
    found = []
    for path in files:
        masked = mask_comments(path.read_text())
        for match in re.finditer(rf"\bmodule\s+{name}\b", masked):
            stop = re.compile(r"\bendmodule\b").search(masked, match.end())
            if stop is None:
                raise ProbeError(f"module {name} in {path} has no endmodule")
            found.append((path, match.start(), stop.start()))
    if len(found) != 1:
        raise ProbeError(f"module {name} is declared {len(found)} times in the design files")
    return found[0]


def rewrite(text, gate, start, stop, scope=None):
    masked = mask_comments(text)
    *blocks, (instance, _) = gate["steps"]

    # the scopes named by the path, each inside the one before
    scopes = [(start, stop, [])]
    for label, index in blocks:
        inner = []
        for low, high, conditions in scopes:
            for begin, end, genvar in named_blocks(masked, label, low, high):
                if index is not None and genvar is None:
                    raise ProbeError(f"{label} is not a generate loop with a header that can be read")
                if index is None and genvar is not None:
                    raise ProbeError(f"{label} is a generate loop, name one iteration or leave the block out")
                inner.append((begin, end, conditions + ([f"{genvar} == {index}"] if index is not None else [])))
        if not inner:
            raise ProbeError(f"no generate block {label} in module {gate['module']}")
        scopes = inner

    # instances have a module name or a parameter list in front, port connections a dot
    candidates = []
    for low, high, conditions in scopes:
        for match in re.finditer(rf"\b{instance}\s*\(", masked[low:high]):
            before = masked[:low + match.start()].rstrip()
            if before and (before[-1].isalnum() or before[-1] in "_)"):
                candidates.append((low + match.start(), low + match.end() - 1, conditions))
    if not candidates:
        raise ProbeError(f"no instance {gate['path']} in module {gate['module']}")
    if len(candidates) > 1:
        raise ProbeError(f"{len(candidates)} instances named {instance} in module {gate['module']}, name the block")
    _, open_paren, conditions = candidates[0]
    close_paren = closing(masked, open_paren)

    port = re.compile(rf"\.{PORT}\s*\(").search(masked, open_paren, close_paren)
    if port is None:
        raise ProbeError(f"{gate['path']} has no .{PORT}() connection")
    port_close = closing(masked, port.end() - 1)
    original = text[port.end():port_close].strip()
    if re.fullmatch(r"(1'b0|'0|0)", original):
        raise ProbeError(f"{gate['path']} has its enable tied low already")
    if conditions:
        held = f"({' && '.join(conditions)}) ? 1'b0 : ({original})"
        guard = " && ".join(conditions)
    else:
        held = "1'b0"
        guard = "1"
    semicolon = masked.find(";", close_paren)
    if semicolon < 0:
        raise ProbeError(f"{gate['path']} has no semicolon after its ports")

    # The marker prints the scope of every held-low copy, so that a run shows where the gate was really held.
    marker = f"\n  if ({guard}) begin : g_gate_probe\n    initial $display(\"{MARK}%m\");\n  end\n"
    prefix = ""
    statement = masked.rfind("\n", 0, candidates[0][0]) + 1

    # One elaborated copy of a module instantiated more than once is chosen by its scope, which is known only at
    # run time, so the hold comes from a flag that the copy in that scope sets at time 0, before any clock edge.
    if scope is not None:
        if not re.fullmatch(r"\s*\w+\s*", masked[statement:candidates[0][0]]):
            raise ProbeError(f"{gate['path']} does not start its own line with its module name")
        held = f"gate_probe_held ? 1'b0 : ({original})"
        prefix = (f"  bit gate_probe_held = 1'b0;\n  initial if ($sformatf(\"%m\") == \"{scope}\") begin\n"
                  f"    gate_probe_held = 1'b1;\n    $display(\"{MARK}%m\");\n  end\n")
        marker = "\n"
    changed = (text[:statement] + prefix + text[statement:port.end()] + held + text[port_close:semicolon + 1] + marker
               + text[semicolon + 1:])
    if held == original or changed == text:
        raise ProbeError(f"the rewrite leaves {gate['path']} as it was")
    return changed, original, held


def snapshot(design_files, bench_files, include_folders, folder):
    # Every run reads one copy of the source taken before the first, so that edits made meanwhile never mix in.
    shutil.rmtree(folder, ignore_errors=True)
    copies = []
    for subfolder, paths in (("rtl", design_files), ("bench", bench_files)):
        (folder / subfolder).mkdir(parents=True)
        for source in paths:
            target = folder / subfolder / source.name
            if target.exists():
                raise SystemExit(f"gate_probe: two source files are named {source.name}")
            shutil.copyfile(source, target)
            copies.append(target)
    includes = []
    for index, source in enumerate(include_folders):
        shutil.copytree(source, folder / f"include{index}")
        includes.append(folder / f"include{index}")
    return copies[:len(design_files)], copies[len(design_files):], includes


def probe_source(gate, design_files, folder):
    path, start, stop = find_module(design_files, gate["module"])
    text = path.read_text()
    changed, original, held = rewrite(text, gate, start, stop, gate.get("scope"))

    # the rewrite goes to a copy, never to the level's source
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copied = []
    for source in design_files:
        shutil.copyfile(source, folder / source.name)
        copied.append(folder / source.name)
    (folder / path.name).write_text(changed)
    return copied, f"{path.name}: .{PORT}({original}) -> .{PORT}({held})"


def judge(log, status, probed, scope=None):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [match.group(1) for match in map(VERDICT_LINE.match, lines) if match]
    errors = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    marks = [line[len(MARK):] for line in lines if line.startswith(MARK)]
    if len(verdicts) != 1:
        return "broken", f"{len(verdicts)} BENCH PASS/FAIL lines, exit {status}", marks
    if probed and not marks:
        return "broken", "no held-low gate in the elaborated design", marks
    if scope is not None and marks != [scope]:
        return "broken", f"held low in {', '.join(marks)}, not in {scope} alone", marks
    if verdicts[0] == "FAIL":
        return "fail", (errors or [line for line in lines if line.startswith("BENCH FAIL")])[0], marks

    # the bench passed, but an assertion in the design failed the run
    if status != 0 or errors:
        return "assertion", (errors or [f"exit {status}"])[0], marks
    return "pass", "", marks


# Every instance of the wrapper in a copy of the source prints its module, the named blocks around it in that module
# and its elaborated scope, in a run that a bound module ends at 1 ns.
def census_source(design_files, wrapper, bench_top, folder):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copied = []
    sites = 0
    for source in design_files:
        text = source.read_text()
        masked = mask_comments(text)
        inserts = []
        for module in re.finditer(r"\bmodule\s+(\w+)", masked):
            stop = re.compile(r"\bendmodule\b").search(masked, module.end())
            if stop is None:
                raise ProbeError(f"module {module.group(1)} in {source} has no endmodule")
            if module.group(1) == wrapper:
                continue
            blocks = [(begin.start(), block_end(masked, begin.start()), begin.group(1))
                      for begin in re.finditer(r"\bbegin\s*:\s*(\w+)", masked[:stop.start()])
                      if begin.start() > module.end()]
            for match in re.finditer(rf"\b{wrapper}\b\s*(#\s*\()?", masked[module.end():stop.start()]):
                position = module.end() + match.end()
                if match.group(1):
                    position = closing(masked, position - 1) + 1
                instance = re.compile(r"\s*(\w+)\s*\(").match(masked, position)
                if instance is None:
                    raise ProbeError(f"an instance of {wrapper} in module {module.group(1)} cannot be read")
                semicolon = masked.find(";", closing(masked, instance.end() - 1))
                labels = [label for begin, end, label in sorted(blocks) if begin < position < end]
                site = f"{module.group(1)}:{'.'.join(labels)}:{instance.group(1)}"
                inserts.append((semicolon + 1, f"\n  initial $display(\"{SITE_MARK}{site} %m\");\n"))
        for offset, marker in sorted(inserts, reverse=True):
            text = text[:offset] + marker + text[offset:]
        sites += len(inserts)
        (folder / source.name).write_text(text)
        copied.append(folder / source.name)
    stop_file = folder / "gate_probe_census_stop.sv"
    stop_file.write_text("module gate_probe_census_stop;\n  initial #1 $finish;\nendmodule\n\n"
                         f"bind {bench_top} gate_probe_census_stop u_gate_probe_census_stop ();\n")
    return copied + [stop_file], sites


def census(log):
    gates = []
    for line in log.read_text(errors="replace").splitlines():
        match = SITE_LINE.match(line)
        if not match:
            continue
        module, labels, instance, scope = match.groups()
        labels = labels.split(".") if labels else []
        steps = scope.split(".")[len(scope.split(".")) - len(labels):] if labels else []
        if [PATH_STEP.match(step).group(1) if PATH_STEP.match(step) else None for step in steps] != labels:
            raise ProbeError(f"scope {scope} does not end in the blocks {'.'.join(labels)} of module {module}")
        gate = parse_gate(f"{module}:{'.'.join(steps + [instance])}")
        gate["scope"] = scope
        gate["elaborated"] = f"{scope}.{instance}"
        gates.append(gate)
    paths = [gate["elaborated"] for gate in gates]
    if len(set(paths)) != len(paths):
        raise ProbeError("an elaborated gate is listed twice")
    return sorted(gates, key=lambda gate: [int(part) if part.isdigit() else part
                                           for part in re.split(r"(\d+)", gate["elaborated"])])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--gate", action="append", default=[], help="MODULE:INSTANCE[:LABEL], repeatable")
    parser.add_argument("--all", metavar="WRAPPER", help="probe every elaborated instance of this module, each alone")
    parser.add_argument("--match", help="with --all, only the instances whose elaborated path this expression finds")
    parser.add_argument("--limit", type=int, help="with --all, only the first instances in the order of their paths")
    parser.add_argument("--record", type=Path, help="table of the outcome of every probe")
    parser.add_argument("--tests", nargs="*", default=[])
    parser.add_argument("--cpus", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()
    if bool(args.gate) == bool(args.all):
        parser.error("give either --gate or --all")

    design_path = args.design if args.design.is_absolute() else ROOT / args.design
    design = json.loads(design_path.read_text())
    if design.get("inc"):
        raise SystemExit("gate_probe: include folders in design.json are not handled")
    design_files = [resolve(design_path, name) for name in design["files"]]
    bench = design["bench"]
    bench_files = [resolve(design_path, name) for name in bench["files"]]
    missing = [str(path) for path in design_files + kit_models() + bench_files if not path.is_file()]
    if missing:
        print("gate_probe: missing " + " ".join(missing))
        return 1
    include_folders = [resolve(design_path, folder) for folder in bench.get("inc", [])]
    missing = [str(path) for path in include_folders if not path.is_dir()]
    if missing:
        print("gate_probe: missing " + " ".join(missing))
        return 1
    runs = bench_runs(design, args.tests)
    gates = [parse_gate(text) for text in args.gate]
    work = args.work.resolve()
    work.mkdir(parents=True, exist_ok=True)
    design_files, bench_files, include_folders = snapshot(design_files, bench_files, include_folders, work / "source")
    includes = [f"+incdir+{folder}" for folder in include_folders]

    # Each run is held to one CPU of its own with one simulation thread, because the simulator's build takes more
    # threads than it is given.
    allowed = sorted(os.sched_getaffinity(0))
    if args.cpus < 1 or args.cpus > len(allowed):
        raise SystemExit(f"gate_probe: {args.cpus} CPUs asked, {len(allowed)} allowed")
    cpus = queue.Queue()
    for cpu in allowed[-args.cpus:]:
        cpus.put(cpu)
    environment = dict(os.environ, SIM_THREADS="1")
    simulator = args.simulator.split()
    if not Path(simulator[0]).is_absolute() and (ROOT / simulator[0]).exists():
        simulator[0] = str(ROOT / simulator[0])

    # elaborated gates
    if args.all:
        folder = work / "census"
        try:
            files, sites = census_source(design_files, args.all, bench["top"], folder / "rtl")
        except ProbeError as error:
            print(f"gate_probe: FAIL, {error}")
            return 1
        entries = includes + [str(path) for path in files + kit_models() + bench_files]
        (folder / "files.f").write_text("".join(f"{entry}\n" for entry in entries))
        log = folder / "census.log"
        cpu = allowed[-1]
        try:
            with log.open("w") as stream:
                status = subprocess.run(simulator + [str(folder / "files.f"), bench["top"]] + runs[0][1], cwd=folder,
                                        stdout=stream, stderr=subprocess.STDOUT, env=environment, timeout=args.timeout,
                                        preexec_fn=lambda: os.sched_setaffinity(0, {cpu})).returncode
            gates = census(log)
        except (OSError, subprocess.TimeoutExpired, ProbeError) as error:
            print(f"gate_probe: FAIL, the census of {args.all} does not run: {error}")
            return 1
        if status != 0:
            print(f"gate_probe: FAIL, the census of {args.all} ended with exit {status}, log {log}")
            return 1
        print(f"gate_probe: {len(gates)} elaborated instances of {args.all}, from {sites} in the source, log {log}")
        if not gates:
            print(f"gate_probe: FAIL, no instance of {args.all} in the elaborated design")
            return 1
        total = len(gates)
        if args.match:
            gates = [gate for gate in gates if re.search(args.match, gate["elaborated"])]
        if args.limit is not None:
            gates = gates[:args.limit]
        if len(gates) < total:
            print(f"gate_probe: {len(gates)} of them probed")
        if not gates:
            print("gate_probe: FAIL, no instance left to probe")
            return 1

    # probed sources
    sources = {"reference": design_files}
    problems = {}
    for gate in gates:
        name = re.sub(r"\W+", "_", gate.get("elaborated", gate["spec"])).strip("_")
        gate["name"] = name
        try:
            sources[name], change = probe_source(gate, design_files, work / name / "rtl")
            print(f"gate_probe {gate.get('elaborated', gate['spec'])}: {change}")
        except ProbeError as error:
            problems[name] = str(error)
    for name, files in sources.items():
        (work / name).mkdir(parents=True, exist_ok=True)
        entries = includes + [str(path) for path in files + kit_models() + bench_files]
        (work / name / "files.f").write_text("".join(f"{entry}\n" for entry in entries))

    def run(job):
        name, (test, plusargs) = job
        log = work / name / f"{test}.log"
        command = simulator + [str(work / name / "files.f"), bench["top"]] + plusargs
        cpu = cpus.get()
        try:
            with log.open("w") as stream:
                status = subprocess.run(command, cwd=work / name, stdout=stream, stderr=subprocess.STDOUT,
                                        env=environment, timeout=args.timeout,
                                        preexec_fn=lambda: os.sched_setaffinity(0, {cpu})).returncode
        except OSError as error:
            return job, ("broken", f"the simulator does not run: {error}", [])
        except subprocess.TimeoutExpired:
            return job, ("broken", f"no end after {args.timeout} s", [])
        finally:
            cpus.put(cpu)
        return job, judge(log, status, name != "reference", held_scopes.get(name))

    held_scopes = {gate["name"]: gate["scope"] for gate in gates if "scope" in gate}
    jobs = [(name, run_entry) for name in sources for run_entry in runs]
    start = time.monotonic()
    with ThreadPoolExecutor(max_workers=args.cpus) as pool:
        results = {(name, test): outcome for (name, (test, _)), outcome in pool.map(run, jobs)}
    print(f"gate_probe: {len(jobs)} bench runs in {time.monotonic() - start:.0f} s, logs under {work}")

    # A probe is credited only with tests that pass on the unprobed source.
    reference_bad = [test for test, _ in runs if results[("reference", test)][0] != "pass"]
    for test in reference_bad:
        print(f"gate_probe reference: {test} does not pass unprobed, {results[('reference', test)][1]}")

    failed = []
    missed = []
    records = []
    caught_count = 0
    for gate in gates:
        title = gate.get("elaborated", gate["spec"]) + (f" ({gate['label']})" if gate["label"] else "")
        name = gate["name"]
        if name in problems:
            print(f"gate_probe {title}: FAIL, {problems[name]}")
            failed.append(gate.get("elaborated", gate["spec"]))
            records.append((gate, "broken", "", problems[name]))
            continue
        outcomes = {test: results[(name, test)] for test, _ in runs}
        broken = [test for test, outcome in outcomes.items() if outcome[0] == "broken"]
        caught = [test for test, outcome in outcomes.items()
                  if outcome[0] in ("fail", "assertion") and test not in reference_bad]
        scopes = sorted({scope for outcome in outcomes.values() for scope in outcome[2]})
        if broken:
            print(f"gate_probe {title}: FAIL, no verdict from " + ", ".join(broken))
            for test in broken:
                print(f"  {test}: {outcomes[test][1]}")
            failed.append(gate.get("elaborated", gate["spec"]))
            records.append((gate, "broken", " ".join(broken), outcomes[broken[0]][1]))
        elif caught:
            caught_count += 1
            print(f"gate_probe {title}: caught by "
                  + ", ".join(test + (" (assertion)" if outcomes[test][0] == "assertion" else "") for test in caught))
            print(f"  first error in {caught[0]}: {outcomes[caught[0]][1]}")
            if all(outcomes[test][0] == "assertion" for test in caught):
                print("  the bench passed every test, only assertions in the design failed")
            records.append((gate, "caught", " ".join(caught), outcomes[caught[0]][1]))
        else:
            print(f"gate_probe {title}: NOT caught, every test passed"
                  + (" that passes unprobed" if reference_bad else ""))
            missed.append(gate.get("elaborated", gate["spec"]))
            records.append((gate, "missed", "", ""))

            # a gate that no test catches fails a list of chosen gates, but is only listed in a survey of them all
            if not args.all:
                failed.append(gate["spec"])
        for scope in scopes:
            print(f"  held low in {scope}")

    if reference_bad:
        failed.append("reference")
    if args.record:
        rows = ["gate\tmodule path\toutcome\ttests\tfirst error"]
        rows += [f"{gate.get('elaborated', gate['spec'])}\t{gate['spec']}\t{outcome}\t{tests}\t{error}"
                 for gate, outcome, tests, error in records]
        args.record.parent.mkdir(parents=True, exist_ok=True)
        args.record.write_text("\n".join(rows) + "\n")
        print(f"gate_probe: record in {args.record}")
    if args.all:
        print(f"gate_probe: missed {len(missed)}: " + (" ".join(missed) if missed else "none"))
    print(f"gate_probe: {caught_count} of {len(gates)} probes caught, "
          + ("pass" if not failed else "FAIL in " + " ".join(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
