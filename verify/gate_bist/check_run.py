"""Gate-level BIST result check"""

import argparse
import re
import sys

CYCLE_LIMIT = 6000
MACROS = 16

FLAG_LINE = re.compile(r"^(PASS|FAIL) flag (\d+) (\S+)$")
FIGURE_LINE = re.compile(r"^(PASS|FAIL) (bist_cycles|done_seen_cycles|whole_marches) (\d+)$")
VERDICT_LINE = re.compile(r"^GATE BIST (PASS|FAIL)\b")
BENCH_FAILURE = re.compile(r"^BENCH FAIL: (.*)$")
PERIOD_LINE = re.compile(r"^gate bist: clock period (\d+\.\d+) ns$")


def letters(name):
    return re.sub(r"[^A-Za-z0-9]", "", name)


def read_case(path):
    macro = None
    with open(path) as case:
        for line in case:
            found = re.match(r"^\+fault_macro=(\S+)$", line.strip())
            if found:
                macro = found.group(1)
    return macro


def parse_log(path):
    flags = {}
    figures = {}
    verdicts = []
    failures = []
    unparsed = []
    periods = []
    with open(path, errors="replace") as log:
        for line in log:
            line = line.rstrip("\n")
            period = PERIOD_LINE.match(line)
            if period:
                periods.append(period.group(1))
                continue
            flag = FLAG_LINE.match(line)
            figure = FIGURE_LINE.match(line)
            verdict = VERDICT_LINE.match(line)
            failure = BENCH_FAILURE.match(line)
            if flag:
                index = int(flag.group(2))
                if index in flags or index >= MACROS:
                    unparsed.append(line)
                flags[index] = (flag.group(1), flag.group(3))
            elif figure:
                figures[figure.group(2)] = (figure.group(1), int(figure.group(3)))
            elif verdict:
                verdicts.append(verdict.group(1))
            elif failure:
                failures.append(failure.group(1))
            elif line.startswith(("PASS", "FAIL")):
                unparsed.append(line)
    return flags, figures, verdicts, failures, unparsed, periods


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("status", type=int)
    parser.add_argument("--fault", metavar="CASE")
    parser.add_argument("--period", required=True, metavar="NS", help="the clock period that the run must have used")
    arguments = parser.parse_args()

    results = []

    def item(passed, text):
        results.append(passed)
        print(f"{'PASS' if passed else 'FAIL'} {text}")

    # Read the case and the log
    fault_macro = None
    if arguments.fault:
        print(f"check: reading case {arguments.fault}")
        try:
            fault_macro = read_case(arguments.fault)
        except OSError as error:
            print(f"FAIL case unreadable: {error}")
            return 1
        if not fault_macro:
            print(f"FAIL case {arguments.fault} names no macro")
            return 1
    print(f"check: reading {arguments.log}")
    try:
        flags, figures, verdicts, failures, unparsed, periods = parse_log(arguments.log)
    except OSError as error:
        print(f"FAIL log unreadable: {error}")
        return 1

    # Check that the log is complete
    item(not unparsed, f"result lines parsed ({len(unparsed)} not)")
    for line in unparsed:
        print(f"check: unparsed line: {line}")
    item(sorted(flags) == list(range(MACROS)), f"macro lines {len(flags)} of {MACROS}")
    for name in ("bist_cycles", "done_seen_cycles", "whole_marches"):
        item(name in figures, f"{name} line present")
    item(len(verdicts) == 1, f"verdict lines {len(verdicts)}")

    # Check that the clock ran at the period asked for
    period = f"{periods[0]} ns" if len(periods) == 1 else f"on {len(periods)} lines"
    item(len(periods) == 1 and float(periods[0]) == float(arguments.period),
         f"clock period {period}, asked for {arguments.period} ns")

    # Check the march length and the march order
    cycles = figures.get("bist_cycles", ("FAIL", -1))[1]
    seen = figures.get("done_seen_cycles", ("FAIL", -1))[1]
    marches = figures.get("whole_marches", ("FAIL", 0))
    item(0 < cycles < CYCLE_LIMIT, f"bist_cycles {cycles} (limit {CYCLE_LIMIT})")
    item(0 < seen < CYCLE_LIMIT, f"done_seen_cycles {seen} (limit {CYCLE_LIMIT})")
    item(marches == ("PASS", MACROS), f"whole marches on {marches[1]} macros")

    # Check the flags against the fault, if any
    failed = [index for index, (result, _) in sorted(flags.items()) if result == "FAIL"]
    if fault_macro is None:
        item(not failed, f"macros failing {len(failed)} of {len(flags)}")
        item(arguments.status == 0, f"simulator exit {arguments.status}")
        item(verdicts == ["PASS"] and not failures, f"bench verdict {' '.join(verdicts) or 'missing'}, {len(failures)} failures")
    else:
        wanted = letters(fault_macro)
        matching = [index for index, (_, path) in flags.items() if letters(path).endswith(wanted)]
        item(len(matching) == 1, f"flags matching {fault_macro}: {len(matching)}")
        item(failed == matching and len(failed) == 1,
             f"macros failing {len(failed)} ({' '.join(flags[index][1] for index in failed) or 'none'})")
        item(arguments.status != 0, f"simulator exit {arguments.status}, nonzero for the fault")
        only_flags = len(failures) == 1 and "macros failed the march" in failures[0]
        item(verdicts == ["FAIL"] and only_flags,
             f"bench verdict {' '.join(verdicts) or 'missing'}, failures: {'; '.join(failures) or 'none'}")

    passed = all(results)
    passing = sum(1 for result, _ in flags.values() if result == "PASS")
    what = "fault in " + fault_macro if fault_macro else "march"
    print(f"{'PASS' if passed else 'FAIL'} gate bist {what} at {arguments.period} ns: bist_cycles {cycles}, "
          f"{passing} of {MACROS} macros pass")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
