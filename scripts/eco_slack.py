#!/usr/bin/env python3
import argparse
import os
import re
import shlex
import subprocess
import sys

REPORT_LINES = [
    r"start: \d+ instances, \d+ free spare cells",
    r"register: \S+ \S+ \S+",
    r"role: \S+ \S+ \S+ [\d.]+ um from its anchor",
    r"fanout: \S+ on \S+, taking \S+",
    r"join: \S+ \S+ \S+ [\d.]+ um",
    r"scan: \S+ (between \S+ and \S+, [\d.]+ um more|unscanned, the nearest link adds [\d.]+ um)",
    r"chain \d+: \d+ registers",
    r"nets to route: \d+, \d+ of them stripped of their wires",
    r"cells used: (?P<cells>\d+) of \d+ free spare cells",
    r"nets changed: (?P<nets>\d+)",
    r"net: (?P<net>\S+)",
    r"used: (?P<cell>\S+) \S+ [\d.]+ [\d.]+ \S+",
]


def fail(errors, text):
    errors.append(text)
    print(f"eco_slack: {text}")


def read_report(path, errors):
    nets, cells, counts, unknown = [], [], {}, 0
    with open(path) as report:
        for number, line in enumerate(report, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            for pattern in REPORT_LINES:
                match = re.fullmatch(pattern, line)
                if match:
                    break
            else:
                unknown += 1
                if unknown <= 5:
                    fail(errors, f"{path} line {number} is not understood: {line}")
                continue
            found = match.groupdict()
            if found.get("net"):
                nets.append(found["net"])
            if found.get("cell"):
                cells.append(found["cell"])
            for key in ("cells", "nets"):
                if found.get(key):
                    counts[key] = int(found[key])
    if unknown > 5:
        fail(errors, f"{path} has {unknown - 5} more lines that are not understood")
    if not nets:
        fail(errors, f"{path} names no touched net")
    if len(set(nets)) != len(nets):
        fail(errors, f"{path} names a net more than once")
    for key, items in (("nets", nets), ("cells", cells)):
        if key not in counts:
            fail(errors, f"{path} has no count of {key}")
        elif counts[key] != len(items):
            fail(errors, f"{path} counts {counts[key]} {key} but lists {len(items)}")
    return nets, cells


def run_session(args, work, name, environment, errors):
    log_path = os.path.join(work, f"{name}.log")
    environment = dict(os.environ, PLATFORM_DIR=args.platform, MODE_SDC=args.sdc, **environment)
    command = shlex.split(args.layout_script) + [args.script]
    with open(log_path, "w") as log:
        try:
            result = subprocess.run(command, env=environment, stdout=log, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            fail(errors, f"{name}: no result within {args.timeout} s, see {log_path}")
            return False
    if result.returncode != 0:
        with open(log_path) as log:
            tail = log.read().splitlines()[-5:]
        fail(errors, f"{name}: the timing session failed (exit {result.returncode}), see {log_path}")
        for line in tail:
            print(f"    {line}")
        return False
    return True


def read_paths(path, errors):
    paths, routes, absent, gone, summary = {}, {}, set(), {}, {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "path" and len(fields) >= 9:
                key = tuple(fields[1:6])
                slack = float(fields[6])
                if key not in paths or slack < paths[key]:
                    paths[key] = slack
                    routes[key] = fields[7:]
            elif fields[0] == "absent" and len(fields) == 2:
                absent.add(fields[1])
            elif fields[0] == "gone" and len(fields) in (6, 7):
                gone[tuple(fields[1:6])] = float(fields[6]) if len(fields) == 7 else None
            elif fields[0] == "net":
                summary[fields[1]] = " ".join(fields[2:])
            else:
                fail(errors, f"{path}: {line.strip()}")
    return paths, routes, absent, gone, summary


def read_pins(path):
    pins = {}
    with open(path) as lines:
        for line in lines:
            fields = line.split()
            pins[fields[0]] = tuple(fields[1:])
    return pins


def check_connections(work, nets, cells, errors):
    before = read_pins(os.path.join(work, "pins_before.txt"))
    after = read_pins(os.path.join(work, "pins_after.txt"))
    changed = {name for name in set(before) | set(after) if before.get(name) != after.get(name)}
    missing = sorted(changed - set(nets))
    if missing:
        fail(errors, f"{len(missing)} nets changed pins but are not in the report: {' '.join(missing[:10])}")
    unknown = sorted(name for name in nets if name not in before and name not in after)
    if unknown:
        fail(errors, f"{len(unknown)} nets of the report are in neither level: {' '.join(unknown[:10])}")
    for level, pins in (("start", before), ("ECO", after)):
        present = {pin.rsplit("/", 1)[0] for members in pins.values() for pin in members}
        lost = sorted(cell for cell in cells if cell not in present)
        if lost:
            fail(errors, f"{len(lost)} used cells are not in the {level} level: {' '.join(lost[:10])}")
    unchanged = [name for name in nets if name in before and before.get(name) == after.get(name)]
    created = [name for name in nets if name not in before and name in after]
    return created, unchanged


def judge(check, before, after, gone, nets, absent, bound, errors):
    rows = []
    for name in nets:
        if name in absent:
            continue
        keys = [key for key in before if key[0] == name]
        timed = [key for key in keys if key in after]
        row = {"name": name, "paths": len(keys), "gone": sum(1 for key in keys if key in gone), "over": []}
        if timed:
            losses = {key: round(before[key] - after[key], 4) for key in timed}
            row["loss"] = max(losses.values())
            row["most"] = max(timed, key=lambda key: (losses[key], -after[key]))
            row["over"] = [key for key in timed if losses[key] > bound]
            row["worst"] = min(row["over"] or timed, key=lambda key: after[key])
        rows.append(row)
        if row["over"]:
            worst, most = row["worst"], row["most"]
            fail(errors, f"{check}: {name}: {len(row['over'])} released paths lose more than {bound:.3f} ns, "
                         f"at most {row['loss']:.3f} ns (to {most[4]}); the worst ends at {worst[4]}, "
                         f"{before[worst]:+.3f} ns before and {after[worst]:+.3f} ns after")
    return rows


def table(check, corner, rows, before, after, summary, bound):
    lines = [f"{check} at {corner}: for each net the released paths, those gone and those losing more than "
             f"{bound:.3f} ns, the largest loss, and the worst path after the change", "",
             f"{'net':40} {'paths':>6} {'gone':>5} {'over':>5} {'loss':>7} {'before':>8} {'after':>8}  endpoint"]
    timed = sorted((row for row in rows if "worst" in row), key=lambda row: (-len(row["over"]), -row["loss"]))
    for row in timed:
        worst = row["worst"]
        lines.append(f"{row['name']:40} {row['paths']:6} {row['gone']:5} {len(row['over']):5} {row['loss']:+7.3f} "
                     f"{before[worst]:+8.3f} {after[worst]:+8.3f}  {worst[4]} ({worst[2]}, {worst[1]})")
    for row in rows:
        if "worst" not in row:
            lines.append(f"{row['name']:40} {row['paths']:6} {row['gone']:5} {'-':>5} {'-':>7} {'-':>8} {'-':>8}  "
                         f"no timed path ({summary.get(row['name'], '')})")
    return lines


def replaced(check, rows, before, gone, bound):
    lines = [f"{check}: released paths that the change rerouted through its own cells, which the bound does not "
             "judge, with the worst path that now joins the same startpoint and endpoint", "",
             f"{'net':40} {'paths':>6} {'worse':>6} {'loss':>7} {'before':>8} {'after':>8}  endpoint"]
    for row in rows:
        found = {key: slack for key, slack in gone.items() if key[0] == row["name"] and slack is not None}
        if not found:
            continue
        worst = min(found, key=lambda key: found[key])
        loss = max(before[key] - found[key] for key in found)
        worse = sum(1 for key in found if before[key] - found[key] > bound)
        lines.append(f"{row['name']:40} {len(found):6} {worse:6} {loss:+7.3f} {before[worst]:+8.3f} "
                     f"{found[worst]:+8.3f}  {worst[4]} ({worst[2]}, {worst[1]})")
    return lines if len(lines) > 3 else []


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout-script", required=True)
    parser.add_argument("--script", default="scripts/eco_slack.tcl")
    parser.add_argument("--name", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--start-db", required=True)
    parser.add_argument("--start-handoff", required=True)
    parser.add_argument("--eco-db", required=True)
    parser.add_argument("--eco-handoff", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--platform", required=True)
    parser.add_argument("--setup-corner", required=True)
    parser.add_argument("--setup-libs", required=True)
    parser.add_argument("--hold-corner", required=True)
    parser.add_argument("--hold-libs", required=True)
    parser.add_argument("--bound-ns", type=float, required=True)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    errors = []
    os.makedirs(args.work, exist_ok=True)
    for name in os.listdir(args.work):
        if os.path.isfile(os.path.join(args.work, name)):
            os.remove(os.path.join(args.work, name))
    checks = [("setup", "max", args.setup_corner, args.setup_libs), ("hold", "min", args.hold_corner, args.hold_libs)]
    inputs = [args.report, args.start_db, args.eco_db, args.sdc, args.script]
    for check, delay, corner, libs in checks:
        inputs += [os.path.join(folder, f"nelson_qm_{corner}.spef") for folder in (args.start_handoff, args.eco_handoff)]
        inputs += libs.split()
    for path in inputs:
        if not os.path.isfile(path):
            fail(errors, f"missing {path}")
    if errors:
        print(f"eco_slack {args.name}: FAIL, the check cannot run")
        return 1

    nets, cells = read_report(args.report, errors)
    if not nets:
        print(f"eco_slack {args.name}: FAIL, the check cannot run")
        return 1
    nets_path = os.path.join(args.work, "nets.txt")
    with open(nets_path, "w") as file:
        file.write("".join(f"{name}\n" for name in nets))

    lines = [f"eco_slack {args.name}: {len(nets)} touched nets and {len(cells)} used cells in {args.report}",
             f"start {args.start_db}", f"eco   {args.eco_db}", f"bound {args.bound_ns:.3f} ns of lost slack", ""]
    # the start level's paths, then the same paths in the ECO level
    results = {}
    for check, delay, corner, libs in checks:
        sessions = {}
        for level, database, handoff in (("before", args.start_db, args.start_handoff),
                                         ("after", args.eco_db, args.eco_handoff)):
            name = f"{check}_{level}"
            environment = {"CORNER_LIBS": libs, "DB_IN": database, "PATH_DELAY": delay, "NETS_IN": nets_path,
                           "STEP": "paths" if level == "before" else "retime",
                           "SPEF_IN": os.path.join(handoff, f"nelson_qm_{corner}.spef"),
                           "PATHS_OUT": os.path.join(args.work, f"{name}.txt")}
            if check == "setup":
                environment["PINS_OUT"] = os.path.join(args.work, f"pins_{level}.txt")
            if level == "after":
                pairs_path = os.path.join(args.work, f"{check}_pairs.txt")
                with open(pairs_path, "w") as file:
                    routes = sessions["before"][1]
                    file.write("".join(" ".join(key + tuple(routes[key])) + "\n" for key in sorted(routes)))
                environment["PAIRS_IN"] = pairs_path
            if not run_session(args, args.work, name, environment, errors):
                print(f"eco_slack {args.name}: FAIL, the check cannot run")
                return 1
            sessions[level] = read_paths(environment["PATHS_OUT"], errors)
        results[check] = (corner, delay, libs, sessions)

    created, unchanged = check_connections(args.work, nets, cells, errors)
    before = results["setup"][3]["before"][0]
    if not before:
        fail(errors, "no released path passes through a touched net")
    if created:
        lines.append(f"{len(created)} nets were created by the stage and have no released path: {' '.join(created)}")
    if unchanged:
        lines.append(f"{len(unchanged)} nets of the report have the same pins in both levels")
    lines.append("")

    for check, (corner, delay, libs, sessions) in results.items():
        before, routes, absent, _, summary = sessions["before"]
        after, _, _, gone, _ = sessions["after"]
        rows = judge(check, before, after, gone, nets, absent, args.bound_ns, errors)
        lines += table(check, corner, rows, before, after, summary, args.bound_ns) + [""]
        lines += replaced(check, rows, before, gone, args.bound_ns) + [""]
        failures = [row["worst"] for row in rows if row["over"]]
        if failures:
            detail_path = os.path.join(args.work, f"{check}_detail.txt")
            with open(detail_path, "w") as file:
                file.write("".join(" ".join(key + tuple(routes[key])) + "\n" for key in failures))
            environment = {"CORNER_LIBS": libs, "DB_IN": args.eco_db, "PATH_DELAY": delay,
                           "NETS_IN": nets_path, "PAIRS_IN": detail_path, "STEP": "detail",
                           "SPEF_IN": os.path.join(args.eco_handoff, f"nelson_qm_{corner}.spef"),
                           "PATHS_OUT": os.path.join(args.work, f"{check}_detail_paths.txt")}
            run_session(args, args.work, f"{check}_detail", environment, errors)

    verdict = "FAIL" if errors else "PASS"
    lines += [f"eco_slack: {text}" for text in errors]
    lines.append(f"eco_slack {args.name}: {verdict}, {len(errors)} findings")
    with open(os.path.join(args.work, "eco_slack.rpt"), "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(line for line in lines if not line.startswith("eco_slack: ")))
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
