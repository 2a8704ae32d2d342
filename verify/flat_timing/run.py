"""Flat timing of the trace compressor in every mode and corner"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time
from pathlib import Path

SCRIPT = "verify/flat_timing/flat_timing.tcl"
HOOK = "tools/hooks/flat_timing.sh"
MODES = ("func", "shift", "bist")
CORNERS = ("slow", "fast")
CHECKS = ("setup", "hold")

# Speed grades and the suffix of their constraints and level reports. Scan shift runs at 25 MHz in both grades, so
# its files carry no suffix.
GRADES = {"133": "", "150": "_150"}
GRADED_MODES = ("func", "bist")

TEXT_KEYS = ("design", "corner", "mode", "sdc", "lanes", "budget_reference")
NUMBER_KEYS = tuple(f"{check}_{figure}" for check in CHECKS for figure in ("worst_ns", "wns_ns", "tns_ns")) + ("runtime_s",)
COUNT_KEYS = ("setup_violations", "hold_violations", "unannotated_allowed", "unannotated_other",
              "unconstrained_endpoints", "unconstrained_lane_endpoints")
LIST_KEYS = ("setup_path", "hold_path", "unannotated", "unconstrained")
NUMBER = re.compile(r"^-?\d+(\.\d+)?$")

# Slack at or above this means that nothing was timed
NOTHING_TIMED_NS = 1e20


def parse_args():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", help="results of the routed top")
    parser.add_argument("--lane", help="results of the routed lane")
    parser.add_argument("--out", required=True, help="folder for the reports and logs")
    parser.add_argument("--modes", nargs="+", choices=MODES, default=list(MODES))
    parser.add_argument("--corners", nargs="+", choices=CORNERS, default=list(CORNERS))
    parser.add_argument("--grade", choices=GRADES, default="133",
                        help="speed grade: 150 reads func_150.sdc and bist_150.sdc and sets the flat figures beside "
                             "each level's final_timing_MODE_150.rpt, default 133")
    parser.add_argument("--sdc", help="constraints to read in place of the mode's own, in every mode")
    parser.add_argument("--parasitics", nargs=2, metavar=("TOP_FOLDER", "LANE_FOLDER"),
                        help="read each corner's own extraction, CORNER_*.spef, from these folders in place of the "
                             "flow's single 6_final.spef")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900, help="seconds allowed for one run")
    parser.add_argument("--drop-lane-nets", type=int, default=0, metavar="N",
                        help="time on a copy of the lane's SPEF without its first N nets")
    parser.add_argument("--collect", metavar="FOLDER", help="judge the reports in FOLDER without running")
    args = parser.parse_args()
    if not args.collect and not (args.top and args.lane):
        parser.error("give --top and --lane, or --collect")
    return args


def spef_without_nets(source, target, count):
    """Copy a SPEF without the first count of its nets."""
    dropped = 0
    skipping = False
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                skipping = dropped < count
                if skipping:
                    dropped += 1
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if dropped < count:
        raise SystemExit(f"flat: {source} has only {dropped} nets")
    return dropped


def corner_spef(folder, corner):
    """The one extraction of a corner in a folder of the sign-off runs."""
    found = sorted(Path(folder).glob(f"{corner}_*.spef"))
    if len(found) != 1:
        raise SystemExit(f"flat: {len(found)} files {corner}_*.spef in {folder}, 1 expected")
    return str(found[0])


def graded(mode, grade):
    """The name of a mode's constraints and level reports at a speed grade."""
    return mode + (GRADES[grade] if mode in GRADED_MODES else "")


def mode_sdc(args, mode):
    """The constraints that a mode is timed with."""
    return args.sdc or f"constraints/trace_compressor/{graded(mode, args.grade)}.sdc"


def run_one(args, corner, mode, top_spef, lane_spef, out):
    """Time one corner and mode, returning the exit status and the wall time."""
    report = out / f"flat_{corner}_{mode}.rpt"
    log = out / f"flat_{corner}_{mode}.log"
    report.unlink(missing_ok=True)
    environment = dict(os.environ,
                       FLAT_CORNER=corner, FLAT_MODE=mode, FLAT_TOP=args.top, FLAT_LANE=args.lane,
                       FLAT_TOP_SPEF=top_spef, FLAT_LANE_SPEF=lane_spef, FLAT_REPORT=str(report),
                       FLAT_SDC=mode_sdc(args, mode))
    print(f"flat: {corner} {mode} running", flush=True)
    started = time.monotonic()
    process = subprocess.Popen(["sh", HOOK, SCRIPT, str(log), str(args.threads)], env=environment,
                               start_new_session=True)
    try:
        status = process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        process.wait()
        status = "timeout"
    elapsed = time.monotonic() - started
    print(f"flat: {corner} {mode} ended with {status} after {elapsed:.1f} s", flush=True)
    return status, elapsed


def read_report(path, sdc):
    """Read a summary report into figures and lists, with every problem found."""
    problems = []
    figures = {}
    lists = {key: [] for key in LIST_KEYS}
    if not path.is_file():
        return figures, lists, [f"no report {path}"]
    lines = path.read_text().splitlines()
    for number, line in enumerate(lines, 1):
        key, _, value = line.partition(" ")
        if key in LIST_KEYS and value:
            lists[key].append(value)
        elif key in TEXT_KEYS and value:
            figures.setdefault(key, value)
        elif key in NUMBER_KEYS and NUMBER.match(value):
            figures.setdefault(key, float(value))
        elif key in COUNT_KEYS and value.isdigit():
            figures.setdefault(key, int(value))
        elif key == "end" and not value and number == len(lines):
            figures["end"] = True
        else:
            problems.append(f"unparsed line {number} '{line[:80]}'")
    for key in TEXT_KEYS + NUMBER_KEYS + COUNT_KEYS + ("end",):
        if key not in figures:
            problems.append(f"no line {key}")
    for check in CHECKS:
        if not lists[f"{check}_path"]:
            problems.append(f"no {check} paths")

    # Refuse figures timed at another grade
    if "sdc" in figures and figures["sdc"] != sdc:
        problems.append(f"timed with {figures['sdc']}, not {sdc}")
    return figures, lists, problems


def judge(corner, mode, figures, lists, problems, status):
    """Give one line per item, PASS or FAIL with its figure."""
    name = f"{corner} {mode}"
    if status != 0:
        problems = [f"the run ended with {status}"] + problems
    if problems:
        lines = [f"FAIL {name} report: {problem}" for problem in problems]
        lines += [f"FAIL {name} {item}: no figure, the report is not complete"
                  for item in CHECKS + ("unconstrained", "annotation")]
        return lines
    lines = []
    for check in CHECKS:
        worst = figures[f"{check}_worst_ns"]
        violations = figures[f"{check}_violations"]
        figure = (f"{worst:.3f} ns, TNS {figures[f'{check}_tns_ns']:.3f} ns, "
                  f"{violations} violating endpoints")
        if worst >= NOTHING_TIMED_NS:
            lines.append(f"FAIL {name} {check}: no path was timed")
        elif worst < 0 or violations:
            worst_path = lists[f"{check}_path"][0].split()
            lines.append(f"FAIL {name} {check}: {figure}, worst {worst_path[2]} to {worst_path[3]}")
        else:
            lines.append(f"PASS {name} {check}: {figure}")
    unconstrained = figures["unconstrained_endpoints"]
    in_lanes = figures["unconstrained_lane_endpoints"]
    figure = f"{unconstrained} unconstrained endpoints, {in_lanes} in the lanes"
    if unconstrained:
        first = lists["unconstrained"][0] if lists["unconstrained"] else "none listed"
        lines.append(f"FAIL {name} unconstrained: {figure}, first {first}")
    else:
        lines.append(f"PASS {name} unconstrained: {figure}")
    other = figures["unannotated_other"]
    figure = (f"{other} drivers without parasitics, "
              f"{figures['unannotated_allowed']} allowed (tie cells, nets without loads)")
    if other:
        first = next(line for line in lists["unannotated"] if " loads_" in line)
        lines.append(f"FAIL {name} annotation: {figure}, first {first.split()[0]}")
    else:
        lines.append(f"PASS {name} annotation: {figure}")
    return lines


def flow_figures(results, mode):
    """Worst setup and hold of a level timed alone in the flow, or the reason that they cannot be read."""
    report = Path(results) / "reports" / f"final_timing_{mode}.rpt"
    if not report.is_file():
        return None, f"no report {report}"
    found = {}
    for number, line in enumerate(report.read_text().splitlines(), 1):
        key, _, value = line.partition(" ")
        if key == "mode":
            found.setdefault("mode", value)
        elif key in ("setup_worst_ns", "hold_worst_ns"):
            if not NUMBER.match(value) or key in found:
                return None, f"{report}: unparsed line {number} '{line[:80]}'"
            found[key] = float(value)
    for key in ("mode", "setup_worst_ns", "hold_worst_ns"):
        if key not in found:
            return None, f"{report}: no line {key}"
    if found["mode"] != mode:
        return None, f"{report}: mode {found['mode']}, not {mode}"

    # Mark a report that is older than the parasitics it should have been timed on
    spef = Path(results) / "6_final.spef"
    note = " (older than its SPEF)" if spef.is_file() and report.stat().st_mtime < spef.stat().st_mtime else ""
    return {"setup": found["setup_worst_ns"], "hold": found["hold_worst_ns"], "note": note}, None


def main():
    args = parse_args()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    collected = Path(args.collect) if args.collect else out
    for mode in args.modes:
        print(f"flat: {args.grade} MHz grade, {mode} timed with {mode_sdc(args, mode)}", flush=True)

    # Take the flow's extraction for both corners, or each corner's own from the sign-off runs
    spefs = {}
    if not args.collect:
        for corner in args.corners:
            if args.parasitics:
                top_spef = corner_spef(args.parasitics[0], corner)
                lane_spef = corner_spef(args.parasitics[1], corner)
            else:
                top_spef = str(Path(args.top) / "6_final.spef")
                lane_spef = str(Path(args.lane) / "6_final.spef")
            if args.drop_lane_nets:
                copy = out / f"lane_without_nets_{corner}.spef"
                dropped = spef_without_nets(lane_spef, copy, args.drop_lane_nets)
                print(f"flat: lane SPEF copied to {copy} without its first {dropped} nets", flush=True)
                lane_spef = str(copy)
            print(f"flat: {corner} parasitics {top_spef} and {lane_spef}", flush=True)
            spefs[corner] = (top_spef, lane_spef)

    # Time each corner in a run of its own
    results = {}
    for corner in args.corners:
        for mode in args.modes:
            status, elapsed = 0, None
            if not args.collect:
                status, elapsed = run_one(args, corner, mode, *spefs[corner], out)
            figures, lists, problems = read_report(collected / f"flat_{corner}_{mode}.rpt", mode_sdc(args, mode))
            results[corner, mode] = (figures, lists, problems, status, elapsed)

    # Tabulate the figures
    table = ["corner  mode   setup WNS  setup TNS  setup viol  hold WNS  hold TNS  hold viol  setup worst  hold worst  run s"]
    for (corner, mode), (figures, lists, problems, status, elapsed) in results.items():
        if problems or status != 0:
            table.append(f"{corner:<7} {mode:<6} no figures")
            continue
        seconds = f"{elapsed:.1f}" if elapsed is not None else f"{figures['runtime_s']:.1f}"
        table.append(f"{corner:<7} {mode:<6} {figures['setup_wns_ns']:>9.3f}  {figures['setup_tns_ns']:>9.3f}  "
                     f"{figures['setup_violations']:>10}  {figures['hold_wns_ns']:>8.3f}  {figures['hold_tns_ns']:>8.3f}  "
                     f"{figures['hold_violations']:>9}  {figures['setup_worst_ns']:>11.3f}  {figures['hold_worst_ns']:>10.3f}  "
                     f"{seconds:>5}")
    table.append("")
    table.append("worst paths (slack ns, startpoint, endpoint)")
    for (corner, mode), (figures, lists, problems, status, elapsed) in results.items():
        for check in CHECKS:
            for path in lists[f"{check}_path"]:
                table.append(f"{corner:<7} {mode:<6} {check:<6} {path}")

    # Set the slow corner beside each level timed alone, which fails where either side cannot be read
    comparisons = []
    if args.top and args.lane and "slow" in args.corners:
        table.append("")
        table.append("slow corner, worst slack ns: flat against each level alone (lane on its budgets, top on the lane's view)")
        for mode in args.modes:
            figures = results["slow", mode][0]
            lane, lane_problem = flow_figures(args.lane, graded(mode, args.grade))
            top, top_problem = flow_figures(args.top, graded(mode, args.grade))
            problems = [f"{level}: {problem}" for level, problem in (("lane", lane_problem), ("top", top_problem))
                        if problem]
            if "setup_worst_ns" not in figures or "hold_worst_ns" not in figures:
                problems.append("flat: no figures, the run's report is not complete")
            if problems:
                table.append(f"{mode:<6} cannot compare: {'; '.join(problems)}")
                comparisons.append(f"FAIL slow {mode} comparison: {'; '.join(problems)}")
                continue
            table.append(f"{mode:<6} setup flat {figures['setup_worst_ns']:.3f} lane {lane['setup']:.3f} "
                         f"top {top['setup']:.3f}, hold flat {figures['hold_worst_ns']:.3f} "
                         f"lane {lane['hold']:.3f}{lane['note']} top {top['hold']:.3f}{top['note']}")
    print("\n".join(table))
    (out / "summary.txt").write_text("\n".join(table) + "\n")

    # Judge every item
    verdicts = []
    for (corner, mode), (figures, lists, problems, status, elapsed) in results.items():
        verdicts += judge(corner, mode, figures, lists, problems, status)
    verdicts += comparisons
    print("\n".join(verdicts))
    passed = sum(line.startswith("PASS") for line in verdicts)
    failed = len(verdicts) - passed
    print(f"flat timing: {passed} passed, {failed} failed")
    with open(out / "summary.txt", "a") as writer:
        writer.write("\n".join(verdicts) + f"\nflat timing: {passed} passed, {failed} failed\n")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
