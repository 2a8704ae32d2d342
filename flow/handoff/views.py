#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
from pathlib import Path

from view_checks import CORNERS, CheckError, check_level, kit_views

LANE = "trace_lane"
TOP = "trace_compressor"
# Modes of the 133 MHz grade, then the 150 MHz grade's own, which shares the scan shift and the timing views
MODES = ("func", "shift", "bist", "func_150", "bist_150")
RULES = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/rcx_patterns.rules"


class ViewError(Exception):
    pass


def extraction_models(rules):
    """The model numbers that the extraction rules hold."""
    if not rules.is_file():
        raise ViewError(f"no extraction rules {rules}")
    models = re.findall(r"^DensityModel\s+(\d+)\s*$", rules.read_text(errors="replace"), flags=re.M)
    if not models:
        raise ViewError(f"{rules} holds no DensityModel")
    return models


def flow_constraints(level):
    """The constraints that the level's layout and timing views are made with, as its setup names them."""
    setup = Path("flow") / level / "setup.tcl"
    if not setup.is_file():
        raise ViewError(f"no {setup}")
    found = re.findall(r"^set constraints (\S+)\s*$", setup.read_text(errors="replace"), flags=re.M)
    if len(found) != 1:
        raise ViewError(f"{setup} does not name the level's constraints once")
    return Path(found[0])


def module_names(path):
    return re.findall(r"^\s*module\s+([A-Za-z_]\w*)", path.read_text(errors="replace"), flags=re.M)


class Builder:
    def __init__(self, args):
        self.build = args.build
        self.top_results = args.top_results
        self.out = args.out
        self.run_command = shlex.split(args.run)
        self.threads = args.threads
        self.written = []
        self.failed = []

    def results(self, level):
        if level == TOP and self.top_results:
            return self.top_results
        return self.build / level

    def view(self, level, name):
        return self.out / level / name

    def attempt(self, target, action):
        """Write one view, keeping the reason when it cannot be written."""
        label = target.relative_to(self.out)
        started = time.monotonic()
        try:
            action(target)
            if not target.is_file() or target.stat().st_size == 0:
                raise ViewError("the run ended without writing the file")
        except ViewError as problem:
            target.unlink(missing_ok=True)
            self.failed.append((label, str(problem)))
            print(f"handoff: FAIL {label}: {problem}", flush=True)
            return
        self.written.append(target)
        print(f"handoff: wrote {label} in {time.monotonic() - started:.1f} s", flush=True)

    def copy(self, source):
        """Take a view that the flow wrote into the level's results."""
        def action(target):
            if not source.is_file() or source.stat().st_size == 0:
                raise ViewError(f"the flow has not written {source}")
            shutil.copyfile(source, target)
        return action

    def layout_run(self, level, script, environment):
        """Write a view with a layout script, one run for each view."""
        def action(target):
            log = self.out / "logs" / f"{target.name}.log"
            variables = dict(os.environ, FLOW_RESULTS=str(self.results(level)),
                             FLOW_REPORTS=str(self.out / "reports" / level), HANDOFF_LEVEL=level,
                             HANDOFF_FILE=str(target), **environment)
            target.unlink(missing_ok=True)
            finished = subprocess.run(self.run_command + [script, str(log), str(self.threads)], env=variables,
                                      capture_output=True, text=True)
            if finished.returncode != 0:
                message = " | ".join(line.strip() for line in finished.stdout.splitlines() if line.strip())
                raise ViewError(f"exit {finished.returncode}, {message or 'no message'} (log {log})")
        return action

    def refuse(self, target, problem):
        """Take a written view back out of the hand-off, with the reason."""
        label = target.relative_to(self.out)
        target.unlink(missing_ok=True)
        self.written.remove(target)
        self.failed.append((label, problem))
        print(f"handoff: FAIL {label}: {problem}", flush=True)

    def check_views(self, level, blocks):
        """Hold a level's abstract and timing views to its netlist, its die and each other, refusing any that fail."""
        views = [self.view(level, f"{level}.lef")] + [self.view(level, f"{level}_{corner}.lib") for corner in CORNERS]
        written = [view for view in views if view in self.written]
        if not written:
            return
        results = self.results(level)
        try:
            sdc = flow_constraints(level)
            verdicts, corners = check_level(level, self.out / level, results, sdc, kit_views(), blocks)
        except (ViewError, CheckError) as problem:
            for view in written:
                self.refuse(view, f"cannot be checked: {problem}")
            return
        for name, problems, figures in verdicts:
            view = self.view(level, name)
            if view not in written:
                continue
            if problems:
                self.refuse(view, "; ".join(problems))
            else:
                print(f"handoff: checked {view.relative_to(self.out)}: {figures}", flush=True)
        print(f"handoff: corners of {level}, at the smallest slew and load: {corners}", flush=True)

    def flat_netlist(self, top_source, lane_source):
        """Append the lane's module to the top's netlist, so that one file holds the whole design."""
        def action(target):
            for source in (top_source, lane_source):
                if not source.is_file() or source.stat().st_size == 0:
                    raise ViewError(f"the flow has not written {source}")
            if LANE in module_names(top_source):
                raise ViewError(f"{top_source} already defines {LANE}")
            if module_names(lane_source) != [LANE]:
                raise ViewError(f"{lane_source} defines {module_names(lane_source)}, not {LANE} alone")
            with open(target, "w") as writer:
                for source in (top_source, lane_source):
                    writer.write(source.read_text())
                    writer.write("\n")
        return action

    def parasitics(self, level):
        try:
            models = extraction_models(RULES)
        except ViewError as problem:
            self.failed.append((Path(level) / f"{level}.spef", str(problem)))
            print(f"handoff: FAIL {level}/{level}.spef: {problem}", flush=True)
            return
        if len(models) == 1:
            print(f"handoff: the extraction rules hold one model, so one SPEF of {level} serves every corner",
                  flush=True)
        for model in models:
            name = f"{level}.spef" if len(models) == 1 else f"{level}_model{model}.spef"
            self.attempt(self.view(level, name),
                         self.layout_run(level, "flow/handoff/parasitics.tcl", {"HANDOFF_MODEL": model}))

    def constraints(self, level):
        for mode in MODES:
            self.attempt(self.view(level, f"{level}_{mode}.sdc"),
                         self.layout_run(level, "flow/handoff/constraints.tcl", {"HANDOFF_MODE": mode}))

    def lane(self):
        results = self.results(LANE)
        self.attempt(self.view(LANE, f"{LANE}.gds"), self.copy(results / "6_final.gds"))
        self.attempt(self.view(LANE, f"{LANE}.lef"), self.copy(results / f"{LANE}.lef"))
        for corner in CORNERS:
            self.attempt(self.view(LANE, f"{LANE}_{corner}.lib"), self.copy(results / f"{LANE}_{corner}.lib"))
        self.check_views(LANE, {})
        self.attempt(self.view(LANE, f"{LANE}.v"), self.copy(results / "6_final.v"))
        self.attempt(self.view(LANE, f"{LANE}_power.v"), self.copy(results / "6_final_power.v"))
        self.parasitics(LANE)
        self.constraints(LANE)

    def top(self):
        results = self.results(TOP)
        lane_results = self.results(LANE)
        self.attempt(self.view(TOP, f"{TOP}.gds"), self.copy(results / "6_final.gds"))
        self.attempt(self.view(TOP, f"{TOP}.lef"), self.copy(results / f"{TOP}.lef"))
        for corner in CORNERS:
            self.attempt(self.view(TOP, f"{TOP}_{corner}.lib"), self.copy(results / f"{TOP}_{corner}.lib"))
        self.check_views(TOP, {LANE: (lane_results / f"{LANE}.lef",
                                      {corner: lane_results / f"{LANE}_{corner}.lib" for corner in CORNERS})})
        self.attempt(self.view(TOP, f"{TOP}.v"), self.copy(results / "6_final.v"))
        self.attempt(self.view(TOP, f"{TOP}_power.v"), self.copy(results / "6_final_power.v"))
        self.attempt(self.view(TOP, f"{TOP}_flat.v"),
                     self.flat_netlist(results / "6_final.v", lane_results / "6_final.v"))
        self.attempt(self.view(TOP, f"{TOP}_flat_power.v"),
                     self.flat_netlist(results / "6_final_power.v", lane_results / "6_final_power.v"))
        self.parasitics(TOP)
        self.constraints(TOP)


def size_text(size):
    for unit in ("B", "KB", "MB", "GB"):
        if size < 1024 or unit == "GB":
            return f"{size:.0f} {unit}" if unit == "B" else f"{size:.1f} {unit}"
        size /= 1024


def main():
    parser = argparse.ArgumentParser(description="Write the hand-off views of the routed levels.")
    parser.add_argument("--build", required=True, type=Path, help="folder with the results of both levels")
    parser.add_argument("--top-results", type=Path, help="results of the top, in place of BUILD/trace_compressor")
    parser.add_argument("--levels", nargs="+", choices=(LANE, TOP), default=[LANE, TOP], help="the levels to write")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--run", required=True, help="the hook that runs a layout script")
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    # Start from an empty folder, so that no view of an earlier build is left
    if args.out.exists():
        shutil.rmtree(args.out)
    levels = [level for level in (LANE, TOP) if level in args.levels]
    for folder in levels + ["logs"]:
        (args.out / folder).mkdir(parents=True)
    builder = Builder(args)
    print(f"handoff: views of {' and '.join(str(builder.results(level)) for level in levels)} into {args.out}", flush=True)

    if LANE in levels:
        builder.lane()
    if TOP in levels:
        builder.top()

    # List what was written and what was not
    manifest = []
    print(f"handoff: {len(builder.written)} views written")
    for path in builder.written:
        size = path.stat().st_size
        manifest.append(f"{size} {path.relative_to(args.out)}")
        print(f"{size_text(size):>10}  {path}")
    (args.out / "manifest.txt").write_text("".join(f"{line}\n" for line in manifest))
    for label, problem in builder.failed:
        print(f"FAIL {label}: {problem}")
    if builder.failed:
        print(f"handoff: {len(builder.failed)} views not written")
        return 1
    print("handoff: every view written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
