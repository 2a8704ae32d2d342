"""Counterexample of an eqcheck run, frame by frame."""

import json
import re
import sys


def read_vcd(path):
    """Return the values of each scope's signals at each time, by name."""
    codes = {}
    scope = []
    frames = []
    values = {}
    with open(path) as vcd:
        for line in vcd:
            words = line.split()
            if not words:
                continue
            if words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                codes.setdefault(words[3], []).append((scope[0], words[4]))
            elif words[0].startswith("#"):
                if frames or values:
                    frames.append(dict(values))
            elif words[0][0] in "01xz" and len(words) == 1:
                for name in codes.get(words[0][1:], []):
                    values[name] = words[0][0]
            elif words[0][0] == "b" and len(words) == 2:
                for name in codes.get(words[1], []):
                    values[name] = words[0][1:]
    frames.append(dict(values))
    return frames


def words_of(bits):
    """Join single bits such as trace_addr[3] into words, written in hex."""
    grouped = {}
    for name, value in bits.items():
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, 0)
        grouped.setdefault(base, {})[index] = value
    words = {}
    for base, indexed in grouped.items():
        text = "".join(indexed.get(index, "x") for index in range(max(indexed), -1, -1))
        words[base] = hex(int(text, 2)) if set(text) <= {"0", "1"} and len(text) > 1 else text
    return words


def main():
    report = json.load(open(sys.argv[1]))
    differences = report.get("comparison", {}).get("differences", [])
    if not differences:
        print("no difference in the report")
        return 1
    first = differences[0]
    print(f"difference at {first['golden']} in frame {first['frames']}, {report.get('why', '')}")
    inputs = set(first.get("witness", {}))
    frames = read_vcd(sys.argv[2])

    # Print the inputs of each frame, where they change
    previous = {}
    for number, frame in enumerate(frames):
        bits = {name: value for (scope, name), value in frame.items() if scope == "golden" and name in inputs}
        now = words_of(bits)
        changed = {name: value for name, value in now.items() if previous.get(name) != value and name != "$race"}
        previous = now
        shown = " ".join(f"{name}={value}" for name, value in sorted(changed.items()))
        print(f"frame {number}: {shown or 'inputs unchanged'}")

    # Print the point where the designs part, where the waves hold it
    point = first["golden"]
    for scope in ("golden", "candidate"):
        trace = [frame.get((scope, point)) for frame in frames]
        if any(value is not None for value in trace):
            print(f"{scope} {point}: " + " ".join(value or "." for value in trace))
    return 0


if __name__ == "__main__":
    sys.exit(main())
