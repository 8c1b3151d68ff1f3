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


def rewrite(text, gate, start, stop):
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
    changed = (text[:port.end()] + held + text[port_close:semicolon + 1] + marker + text[semicolon + 1:])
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
    changed, original, held = rewrite(text, gate, start, stop)

    # the rewrite goes to a copy, never to the level's source
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    copied = []
    for source in design_files:
        shutil.copyfile(source, folder / source.name)
        copied.append(folder / source.name)
    (folder / path.name).write_text(changed)
    return copied, f"{path.name}: .{PORT}({original}) -> .{PORT}({held})"


def judge(log, status, probed):
    lines = log.read_text(errors="replace").splitlines()
    verdicts = [match.group(1) for match in map(VERDICT_LINE.match, lines) if match]
    errors = [line for line in lines if re.search(r"error|fatal|assert", line, re.IGNORECASE)]
    marks = [line[len(MARK):] for line in lines if line.startswith(MARK)]
    if len(verdicts) != 1:
        return "broken", f"{len(verdicts)} BENCH PASS/FAIL lines, exit {status}", marks
    if probed and not marks:
        return "broken", "no held-low gate in the elaborated design", marks
    if verdicts[0] == "FAIL":
        return "fail", (errors or [line for line in lines if line.startswith("BENCH FAIL")])[0], marks

    # the bench passed, but an assertion in the design failed the run
    if status != 0 or errors:
        return "assertion", (errors or [f"exit {status}"])[0], marks
    return "pass", "", marks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--design", type=Path, default=Path("design.json"))
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--gate", action="append", required=True, help="MODULE:INSTANCE[:LABEL], repeatable")
    parser.add_argument("--tests", nargs="*", default=[])
    parser.add_argument("--cpus", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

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

    # probed sources
    sources = {"reference": design_files}
    problems = {}
    for gate in gates:
        name = re.sub(r"\W+", "_", gate["spec"]).strip("_")
        gate["name"] = name
        try:
            sources[name], change = probe_source(gate, design_files, work / name / "rtl")
            print(f"gate_probe {gate['spec']}: {change}")
        except ProbeError as error:
            problems[name] = str(error)
    for name, files in sources.items():
        (work / name).mkdir(parents=True, exist_ok=True)
        entries = includes + [str(path) for path in files + kit_models() + bench_files]
        (work / name / "files.f").write_text("".join(f"{entry}\n" for entry in entries))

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
        return job, judge(log, status, name != "reference")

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
    caught_count = 0
    for gate in gates:
        title = gate["spec"] + (f" ({gate['label']})" if gate["label"] else "")
        name = gate["name"]
        if name in problems:
            print(f"gate_probe {title}: FAIL, {problems[name]}")
            failed.append(gate["spec"])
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
            failed.append(gate["spec"])
        elif caught:
            caught_count += 1
            print(f"gate_probe {title}: caught by "
                  + ", ".join(test + (" (assertion)" if outcomes[test][0] == "assertion" else "") for test in caught))
            print(f"  first error in {caught[0]}: {outcomes[caught[0]][1]}")
            if all(outcomes[test][0] == "assertion" for test in caught):
                print("  the bench passed every test, only assertions in the design failed")
        else:
            print(f"gate_probe {title}: NOT caught, every test passed"
                  + (" that passes unprobed" if reference_bad else ""))
            failed.append(gate["spec"])
        for scope in scopes:
            print(f"  held low in {scope}")

    if reference_bad:
        failed.append("reference")
    print(f"gate_probe: {caught_count} of {len(gates)} probes caught, "
          + ("pass" if not failed else "FAIL in " + " ".join(failed)))
    return 0 if not failed else 1


if __name__ == "__main__":
    sys.exit(main())
