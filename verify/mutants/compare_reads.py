"""Compare what the original and a mutant show over AHB-Lite in the same run."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))
from model.decoder import DecodeError, Reader, read_address, read_delta, read_value  # noqa: E402
from model.trace_model import (BUFFER_WORDS, MARKER_DROP, MARKER_LONG,  # noqa: E402
                               MARKER_RESTART, POINTER_MASK, SEGMENT_WORDS, WORD_BITS)

REGISTER = re.compile(r"register (\w+) ([0-9a-f]{8})$")
WORD = re.compile(r"word (\d+) ([0-9a-f]{16})$")


def read_log(path):
    """Return the registers and buffer words of a run, or None when it did not end."""
    registers = {}
    words = {}
    done = False
    with open(path) as log:
        for line in log:
            line = line.strip()
            register = REGISTER.match(line)
            word = WORD.match(line)
            if register:
                registers[register.group(1)] = int(register.group(2), 16)
            elif word:
                words[int(word.group(1))] = int(word.group(2), 16)
            elif line.startswith("gap_top: done"):
                done = True
    if not done or len(words) != BUFFER_WORDS:
        return None
    return registers, words


def window(registers, words):
    """Return the stream from the first item of the decode segment to WR_PTR, and its first bit."""
    read_pointer = registers["RD_PTR"] & POINTER_MASK
    segment_start = (read_pointer + SEGMENT_WORDS - 1) // SEGMENT_WORDS * SEGMENT_WORDS
    end_word = registers["WR_PTR"] & POINTER_MASK
    end_bits = (registers["WR_PTR"] >> 16) & 0x3F
    count = (end_word - segment_start) % (POINTER_MASK + 1) + 1
    value = 0
    for position in range(count):
        value |= words[(segment_start + position) % BUFFER_WORDS] << (WORD_BITS * position)
    start = registers["SYNC"] & 0xFF
    end = WORD_BITS * (count - 1) + end_bits
    return value, start, end, segment_start


def items(value, start, end):
    """Parse the items of a stream and follow each lane's trace time from its restart markers."""
    reader = Reader(value, start, end)
    times = {}
    parsed = []
    while reader.position < end:
        reader.item_start = reader.position
        core = reader.number(2)
        delta = read_delta(reader)
        size = reader.number(2)
        if size == 3:
            kind = reader.number(2)
            if kind == MARKER_DROP:
                text = f"drop marker, {reader.number(8)} drops"
            elif kind == MARKER_RESTART:
                times[core] = reader.number(40)
                text = f"restart marker, trace time {times[core]}"
            elif kind == MARKER_LONG:
                drops = reader.number(40)
                gap = (reader.number(24) << 16) | delta
                if core in times:
                    times[core] += gap
                text = f"long marker, {drops} drops, gap {gap}"
            else:
                raise DecodeError(reader.item_start, "marker of type 3")
        else:
            reader.bit()
            address_code, _ = read_address(reader)
            value_code, _ = read_value(reader)
            if core in times:
                times[core] += delta
            text = f"data record, gap {delta}, address {address_code}, value {value_code}"
            if core in times:
                text += f", trace time {times[core]}"
        parsed.append((reader.item_start, core, text))
    return parsed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("original")
    parser.add_argument("mutant")
    arguments = parser.parse_args()

    runs = {}
    for name in ("original", "mutant"):
        runs[name] = read_log(getattr(arguments, name))
        if runs[name] is None:
            print(f"FAIL the {name} run did not end or did not read every buffer word")
            return 1
    (original_registers, original_words), (mutant_registers, mutant_words) = runs["original"], runs["mutant"]

    # Compare the registers and the buffer words
    registers = [name for name in original_registers if original_registers[name] != mutant_registers.get(name)]
    words = [word for word in original_words if original_words[word] != mutant_words[word]]
    if not registers and not words:
        print(f"FAIL no difference: both runs read the same {len(original_registers)} registers and "
              f"{len(original_words)} buffer words")
        return 1
    print(f"PASS the runs differ in {len(registers)} of {len(original_registers)} registers and "
          f"{len(words)} of {len(original_words)} buffer words")
    for name in registers:
        print(f"  register {name}: original {original_registers[name]:08x}, mutant {mutant_registers[name]:08x}")
    if words:
        print(f"  differing buffer words between {words[0]} and {words[-1]}")

    # Parse both windows and show where their items part
    streams = {}
    for name, (run_registers, run_words) in runs.items():
        value, start, end, segment_start = window(run_registers, run_words)
        try:
            streams[name] = items(value, start, end)
        except DecodeError as error:
            print(f"  the {name} window from word {segment_start} does not parse: {error}")
            return 0
        print(f"  {name} window: word {segment_start} bit {start} to WR_PTR, {len(streams[name])} items")
    original, mutant = streams["original"], streams["mutant"]
    first = next((index for index, pair in enumerate(zip(original, mutant)) if pair[0] != pair[1]),
                 min(len(original), len(mutant)))
    for index in range(max(0, first - 1), first + 5):
        for name, parsed in streams.items():
            if index < len(parsed):
                bit, core, text = parsed[index]
                print(f"  {name:8} item {index}, bit {bit}, lane {core}: {text}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
