"""Compare the lane outputs of the original and a mutant in the same run."""

import argparse
import re
import sys

RECORD = re.compile(r"record (\d+) cycle (\d+) data ([0-9a-f]+) len (\d+) delta (\d+)$")
MARKERS = {0: "drop", 1: "restart", 2: "long"}


def read_log(path):
    """Return the records of a run, or None when the run did not end."""
    records = []
    done = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            match = RECORD.match(line)
            if match:
                records.append((int(match.group(2)), int(match.group(3), 16), int(match.group(4)), int(match.group(5))))
            elif line.startswith("gap_lane: done"):
                done = True
    return records if done else None


def describe(record):
    """Name an output as the specification codes it."""
    cycle, data, length, delta = record
    text = f"cycle {cycle}: "
    if data & 3 != 3:
        return text + f"data record, {length} bits, gap {delta}"
    kind = MARKERS.get((data >> 2) & 3, "unknown marker")
    payload = data >> 4
    if kind == "drop":
        return text + f"drop marker, {payload & 0xFF} drops"
    if kind == "restart":
        return text + f"restart marker, trace time {payload & (2**40 - 1)}"
    if kind == "long":
        gap = ((payload >> 40) << 16) | delta
        return text + f"long marker, {payload & (2**40 - 1)} drops, gap {gap}"
    return text + kind


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original")
    parser.add_argument("mutant")
    arguments = parser.parse_args()

    original = read_log(arguments.original)
    mutant = read_log(arguments.mutant)
    for name, records in (("original", original), ("mutant", mutant)):
        if not records:
            print(f"FAIL the {name} run did not end or handed over no output")
            return 1

    # Find the first output where the two runs part
    first = next((index for index, pair in enumerate(zip(original, mutant)) if pair[0] != pair[1]), None)
    if first is None and len(original) == len(mutant):
        print(f"FAIL no difference: both runs handed over the same {len(original)} outputs")
        return 1
    first = min(len(original), len(mutant)) if first is None else first
    print(f"PASS the runs part at output {first} of {len(original)} and {len(mutant)}")
    for index in range(max(0, first - 1), first + 3):
        for name, records in (("original", original), ("mutant", mutant)):
            if index < len(records):
                print(f"  {name:8} output {index}, {describe(records[index])}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
