#!/usr/bin/env python3
# Abstract against a reference abstract

import argparse
import sys
from pathlib import Path

# Statements that open or close a block and end without a semicolon
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}
SHOWN = 20


class LefError(Exception):
    pass


def statements(text):
    """The statements of a LEF text, comments left out and blanks made single, with their line numbers."""
    found = []
    pending = []
    start = None
    for number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        if not pending and ";" not in line and line.split()[0] in BLOCK_WORDS:
            found.append((number, " ".join(line.split())))
            continue
        if not pending:
            start = number
        pending.append(line)
        joined = " ".join(pending)
        if ";" in line:
            *complete, rest = joined.split(";")
            for statement in complete:
                if statement.strip():
                    found.append((start, " ".join(statement.split()) + " ;"))
            pending = [rest] if rest.strip() else []
    if pending:
        raise LefError(f"the text ends inside a statement that starts at line {start}")
    return found


def read_lef(path):
    """Header statements and, for each macro, its own statements, pins in order and obstructions."""
    if not Path(path).is_file():
        raise LefError(f"no file {path}")
    header = []
    macros = {}
    macro = pin = None
    in_obstruction = False
    depth = 0
    for number, statement in statements(Path(path).read_text(errors="replace")):
        words = statement.rstrip(" ;").split()
        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                if words[1] in macros:
                    raise LefError(f"line {number}: macro {words[1]} is defined twice")
                macro = {"statements": [], "pins": {}, "obstructions": []}
                macros[words[1]] = macro
                name = words[1]
            else:
                header.append(statement)
            continue
        if pin is not None:
            macro["pins"][pin].append(statement)
            if words == ["PORT"]:
                depth += 1
            elif words == ["END"]:
                depth -= 1
                if depth < 0:
                    raise LefError(f"line {number}: END without PORT in pin {pin}")
            elif words == ["END", pin]:
                if depth:
                    raise LefError(f"line {number}: pin {pin} ends inside a PORT")
                pin = None
            continue
        if in_obstruction:
            if words == ["END"]:
                in_obstruction = False
            else:
                macro["obstructions"].append(statement)
            continue
        if words[0] == "PIN" and len(words) == 2:
            if words[1] in macro["pins"]:
                raise LefError(f"line {number}: pin {words[1]} is defined twice")
            pin = words[1]
            macro["pins"][pin] = []
        elif words == ["OBS"]:
            in_obstruction = True
        elif words == ["END", name]:
            macro = None
        else:
            macro["statements"].append(statement)
    if macro is not None:
        raise LefError(f"macro {name} has no END")
    if not macros:
        raise LefError("no MACRO")
    return header, macros


def first_difference(here, there):
    """The first statement in which two lists differ, as a sentence."""
    for index, (mine, theirs) in enumerate(zip(here, there), 1):
        if mine != theirs:
            return f"statement {index} is '{mine}', in the reference '{theirs}'"
    if len(here) > len(there):
        return f"{len(here) - len(there)} statements more, first '{here[len(there)]}'"
    return f"{len(there) - len(here)} statements fewer, first missing '{there[len(here)]}'"


def compare(reference, candidate):
    """Lines of PASS, FAIL and INFO for a candidate abstract against the reference."""
    lines = []
    reference_bytes = Path(reference).read_bytes() if Path(reference).is_file() else None
    candidate_bytes = Path(candidate).read_bytes() if Path(candidate).is_file() else None
    try:
        reference_header, reference_macros = read_lef(reference)
    except LefError as problem:
        return [f"FAIL lef read: reference {reference}: {problem}"]
    try:
        header, macros = read_lef(candidate)
    except LefError as problem:
        return [f"FAIL lef read: {candidate}: {problem}"]

    # Take equal bytes as the whole answer
    if candidate_bytes == reference_bytes:
        pins = sum(len(macro["pins"]) for macro in macros.values())
        return [f"PASS lef bytes: equal to {reference}, {len(candidate_bytes)} bytes, "
                f"{len(macros)} macro{'s' if len(macros) > 1 else ''} with {pins} pins"]
    mine, theirs = candidate_bytes.splitlines(), reference_bytes.splitlines()
    line = next((index for index, (a, b) in enumerate(zip(mine, theirs), 1) if a != b), min(len(mine), len(theirs)) + 1)
    lines.append(f"INFO lef bytes: differ from {reference} from line {line} on, so every statement is compared")
    if header != reference_header:
        lines.append(f"INFO lef header: {first_difference(header, reference_header)}")

    # Compare each macro's own statements, pins and obstructions
    missing = sorted(set(reference_macros) - set(macros))
    added = sorted(set(macros) - set(reference_macros))
    if missing or added:
        lines.append(f"FAIL lef macros: missing {' '.join(missing) or 'none'}, added {' '.join(added) or 'none'}")
    for name in sorted(set(macros) & set(reference_macros)):
        macro, former = macros[name], reference_macros[name]
        if macro["statements"] == former["statements"]:
            lines.append(f"PASS lef macro {name}: {len(macro['statements'])} statements equal")
        else:
            lines.append(f"FAIL lef macro {name}: {first_difference(macro['statements'], former['statements'])}")

        missing = [pin for pin in former["pins"] if pin not in macro["pins"]]
        added = [pin for pin in macro["pins"] if pin not in former["pins"]]
        if missing or added:
            lines.append(f"FAIL lef pins of {name}: missing {' '.join(missing[:SHOWN]) or 'none'}, "
                         f"added {' '.join(added[:SHOWN]) or 'none'}")
        differing = [pin for pin in macro["pins"] if pin in former["pins"] and macro["pins"][pin] != former["pins"][pin]]
        for pin in differing[:SHOWN]:
            lines.append(f"FAIL lef pin {pin} of {name}: {first_difference(macro['pins'][pin], former['pins'][pin])}")
        if len(differing) > SHOWN:
            lines.append(f"FAIL lef pins of {name}: {len(differing) - SHOWN} more pins differ")
        if not (missing or added or differing):
            statements_count = sum(len(statements) for statements in macro["pins"].values())
            lines.append(f"PASS lef pins of {name}: {len(macro['pins'])} pins, {statements_count} statements equal")
            if list(macro["pins"]) != list(former["pins"]):
                lines.append(f"INFO lef pins of {name}: the same pins in another order")

        if macro["obstructions"] == former["obstructions"]:
            lines.append(f"PASS lef obstructions of {name}: {len(macro['obstructions'])} statements equal")
        else:
            lines.append(f"FAIL lef obstructions of {name}: "
                         f"{first_difference(macro['obstructions'], former['obstructions'])}")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with a reference abstract.")
    parser.add_argument("--reference", required=True, type=Path)
    parser.add_argument("--lef", required=True, type=Path)
    args = parser.parse_args()

    print(f"lef compare: {args.lef} against {args.reference}", flush=True)
    lines = compare(args.reference, args.lef)
    print("\n".join(lines))
    passed = sum(line.startswith("PASS") for line in lines)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"lef compare: {passed} passed, {failed} failed")
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
