#!/usr/bin/env python3
# Strict antenna check

import argparse
import os
import re
import subprocess
import sys
import threading
import time
import xml.etree.ElementTree as ElementTree

KIT_DECK = "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Edits to the kit's deck, each of which must match exactly once. A diode counts for a gate only
# where it is on the gate's net at the layer being judged, so every gate is held to Ant.b and
# Ant.d, and a layer's area is left out once a diode is on the net at that layer.
EDITS = [
    ("no diode flag", re.compile(r"area\(d\) > 0\.16 \? 1 : 0"), lambda match: "0"),
    ("diode beside each layer", re.compile(r"\{ var =>"), lambda match: '{ "d" => diode, var =>'),
    ("layer area only without a diode", re.compile(r"area\(#\{var\}\)"),
     lambda match: "area(d) > 0.16 ? 0 : " + match.group(0)),
]
SCRIPT_DIR = re.compile(r"^ *script_dir = .*$", re.MULTILINE)

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
CATEGORIES = (["Ant.a", "Ant.c"] + [f"Ant.{rule}_{metal}" for metal in METALS for rule in "be"]
              + [f"Ant.{rule}_{via}" for via in VIAS for rule in "df"] + ["Ant.g", "Ant.h", "Ant.i"])

PROGRESS = re.compile(r"Memory Usage \(\d+K\) : ((Executing rule|Evaluating \w+_drw ratio).*)$")


def write_deck(kit_deck, path):
    with open(kit_deck) as source:
        text = source.read()
    for name, pattern, replace in EDITS:
        text, count = pattern.subn(replace, text)
        if count != 1:
            return f"edit '{name}' matched {count} times in {kit_deck}"

    # The deck finds its rule values beside itself, so point it back at the kit's folder
    kit_folder = os.path.dirname(os.path.abspath(kit_deck))
    text, count = SCRIPT_DIR.subn(lambda match: f"  script_dir = '{kit_folder}'", text)
    if count != 1:
        return f"script_dir matched {count} times in {kit_deck}"

    with open(path, "w") as deck:
        deck.write(text)
    return None


def run_klayout(deck, gds, top, report, threads, timeout, log_path):
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
               "-rd", f"report={report}", "-rd", f"threads={threads}"]
    print("antenna: " + " ".join(command), flush=True)
    start = time.monotonic()
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            return None, f"cannot start klayout: {error}"

        # Stop KLayout from a timer, since a hung run prints nothing that the loop could wait on
        watchdog = threading.Timer(timeout, process.kill)
        watchdog.start()
        # Show a step once a minute at most, so that a small case prints none
        shown = start
        for line in process.stdout:
            log.write(line)
            progress = PROGRESS.search(line)
            if progress and time.monotonic() - shown >= 60:
                shown = time.monotonic()
                minutes, seconds = divmod(int(shown - start), 60)
                print(f"antenna: {minutes:3d}:{seconds:02d} {progress.group(1)}", flush=True)
        status = process.wait()
        watchdog.cancel()
    if time.monotonic() - start >= timeout:
        return None, f"stopped after the time limit of {timeout} s"
    minutes, seconds = divmod(int(time.monotonic() - start), 60)
    print(f"antenna: klayout exited {status} after {minutes}:{seconds:02d}", flush=True)
    return status, None


def category_names(element, prefix=""):
    names = []
    for category in element.findall("category"):
        name = prefix + (category.findtext("name") or "")
        names.append(name)
        inner = category.find("categories")
        if inner is not None:
            names += category_names(inner, name + ".")
    return names


def judge_report(path, top):
    """Read the report and return its failing lines, with a summary line last."""
    failures = []
    if not os.path.isfile(path):
        return [f"report missing: {path}"]
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        return [f"report unparsable: {path}: {error}"]
    if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
        return [f"report unparsable: {path}: no report-database with categories and items"]

    # Cell and categories
    report_top = root.findtext("top-cell")
    if top and report_top != top:
        failures.append(f"top cell {report_top} in the report, expected {top}")
    names = category_names(root.find("categories"))
    missing = [name for name in CATEGORIES if name not in names]
    if missing:
        failures.append(f"categories missing: {' '.join(missing)}")
    extra = [name for name in names if name not in CATEGORIES]
    if extra:
        print(f"antenna: categories beyond the rule list: {' '.join(extra)}")

    # Markers by category
    markers = {}
    for item in root.find("items").findall("item"):
        category = (item.findtext("category") or "").strip("'")
        if category not in names:
            failures.append(f"marker in an unknown category '{category}'")
            continue
        shape = next((value.text for value in item.iter("value")
                      if value.text and value.text.startswith("polygon")), "no polygon")
        markers.setdefault(category, []).append(shape)
    for category in names:
        count = len(markers.get(category, []))
        if count:
            failures.append(f"{category}: {count} markers, first {markers[category][0]}")
    print(f"antenna: {path}: top cell {report_top}, {len(names)} categories, "
          f"{sum(len(shapes) for shapes in markers.values())} markers")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", help="layout to check")
    parser.add_argument("--top", help="top cell, also checked against the report")
    parser.add_argument("--out", help="folder for the deck, the report and the log")
    parser.add_argument("--threads", type=int, help="KLayout's thread count")
    parser.add_argument("--timeout", type=int, default=7200, help="seconds before the run is stopped")
    parser.add_argument("--kit-deck", default=os.path.join(os.environ.get("PDK_ROOT", ""), KIT_DECK))
    parser.add_argument("--report", help="judge this report without running KLayout")
    arguments = parser.parse_args()

    report = arguments.report
    if not report:
        if not (arguments.gds and arguments.top and arguments.out and arguments.threads):
            parser.error("a run needs --gds, --top, --out and --threads, or give --report alone")

        # Write the strict deck beside the report
        os.makedirs(arguments.out, exist_ok=True)
        deck = os.path.abspath(os.path.join(arguments.out, "strict_antenna.drc"))
        report = os.path.abspath(os.path.join(arguments.out, "antenna.lyrdb"))
        log = os.path.join(arguments.out, "klayout.log")
        for stale in (report, log):
            if os.path.exists(stale):
                os.remove(stale)
        print(f"antenna: writing {deck} from {arguments.kit_deck}")
        try:
            problem = write_deck(arguments.kit_deck, deck)
        except OSError as error:
            problem = f"kit deck unreadable: {error}"
        if problem:
            print(f"FAIL deck: {problem}")
            return 1

        # Run KLayout on the layout
        if not os.path.isfile(arguments.gds):
            print(f"FAIL layout missing: {arguments.gds}")
            return 1
        status, problem = run_klayout(deck, os.path.abspath(arguments.gds), arguments.top, report,
                                      arguments.threads, arguments.timeout, log)
        if problem or status != 0:
            with open(log, errors="replace") as text:
                for line in text.readlines()[-10:]:
                    print(f"antenna: | {line.rstrip()}")
            print(f"FAIL klayout: {problem or f'exit status {status}'}, log {log}")
            return 1

    # Judge the report
    failures = judge_report(report, arguments.top)
    for line in failures:
        print(f"FAIL {line}")
    if failures:
        print(f"FAIL antenna strict: {len(failures)} failing lines, report {report}")
        return 1
    print(f"PASS antenna strict: no marker in the {len(CATEGORIES)} antenna categories, report {report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
