#!/usr/bin/env python3
# Abstract against a reference abstract

import argparse
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation
from pathlib import Path

# Statements that open or close a block and end without a semicolon
BLOCK_WORDS = {"MACRO", "PIN", "PORT", "OBS", "END", "UNITS", "PROPERTYDEFINITIONS", "SITE"}
SHOWN = 20

# Macro statements and port geometry of the pin comparison
OUTLINE_WORDS = ("CLASS", "SIZE", "ORIGIN", "SYMMETRY")
SHAPE_WORDS = ("RECT", "POLYGON", "VIA")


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


# Pins alone

def canonical(statement):
    """A statement with its numbers written one way, so that 0.720 and 0.72 compare equal."""
    words = []
    for word in statement.rstrip(" ;").split():
        try:
            number = Decimal(word)
        except InvalidOperation:
            words.append(word)
            continue
        words.append(format(number.normalize(), "f") if number.is_finite() else word)
    return " ".join(words)


def pin_terms(name, statements):
    """Direction, use and port shapes of one pin, and the first words of the statements left out."""
    terms = {"DIRECTION": None, "USE": None}
    shapes = Counter()
    left_out = Counter()
    layer = None
    in_port = False
    for statement in statements:
        words = statement.rstrip(" ;").split()
        if words == ["PORT"]:
            in_port, layer = True, None
        elif in_port and words == ["END"]:
            in_port = False
        elif in_port and words[0] == "LAYER" and len(words) >= 2:
            layer = words[1]
        elif in_port and words[0] == "VIA":
            shapes[canonical(statement)] += 1
        elif in_port and words[0] in SHAPE_WORDS:
            if layer is None:
                raise LefError(f"pin {name}: '{statement}' comes before any LAYER of its PORT")
            shapes[f"{layer} {canonical(statement)}"] += 1
        elif in_port and words[0] == "CLASS":
            left_out["PORT CLASS"] += 1
        elif in_port:
            raise LefError(f"pin {name}: unknown statement in a PORT '{statement}'")
        elif words[0] in terms:
            terms[words[0]] = " ".join(words[1:])
        elif words != ["END", name]:
            left_out["antenna" if words[0].startswith("ANTENNA") else words[0]] += 1
    return terms["DIRECTION"], terms["USE"], shapes, left_out


def pin_difference(mine, theirs):
    """How one pin differs from the reference's, as a sentence, or None when it does not."""
    direction, use, shapes, _ = mine
    former_direction, former_use, former_shapes, _ = theirs
    problems = []
    if direction != former_direction:
        problems.append(f"DIRECTION {direction}, in the reference {former_direction}")
    if use != former_use:
        problems.append(f"USE {use}, in the reference {former_use}")
    if shapes != former_shapes:
        missing = sorted((former_shapes - shapes).elements())
        added = sorted((shapes - former_shapes).elements())
        text = f"port shapes differ, {len(missing)} missing"
        if missing:
            text += f" (first '{missing[0]}')"
        text += f", {len(added)} added"
        if added:
            text += f" (first '{added[0]}')"
        problems.append(text)
    return "; ".join(problems) or None


def outline(statements):
    """The macro's CLASS, SIZE, ORIGIN and SYMMETRY, each as written, and its other statements."""
    kept, others = {}, []
    for statement in statements:
        word = statement.split()[0]
        if word in OUTLINE_WORDS:
            kept[word] = canonical(statement)
        else:
            others.append(canonical(statement))
    return kept, others


def compare_pins(reference, candidate):
    """Lines of PASS, FAIL and INFO for the outline and pins of a candidate abstract against the reference.

    Obstructions, antenna figures and the statements outside the macros are printed as INFO, never compared."""
    try:
        reference_header, reference_macros = read_lef(reference)
    except LefError as problem:
        return [f"FAIL lef read: reference {reference}: {problem}"], 0, 0
    try:
        header, macros = read_lef(candidate)
    except LefError as problem:
        return [f"FAIL lef read: {candidate}: {problem}"], 0, 0

    lines = []
    if header != reference_header:
        lines.append(f"INFO lef header: {first_difference(header, reference_header)}")
    missing = sorted(set(reference_macros) - set(macros))
    added = sorted(set(macros) - set(reference_macros))
    if missing or added:
        lines.append(f"FAIL lef macros: missing {' '.join(missing) or 'none'}, added {' '.join(added) or 'none'}")
    total = sum(len(macro["pins"]) for macro in reference_macros.values())
    compared = equal = 0
    for name in sorted(set(macros) & set(reference_macros)):
        macro, former = macros[name], reference_macros[name]

        # Hold the outline
        kept, others = outline(macro["statements"])
        former_kept, former_others = outline(former["statements"])
        for word in OUTLINE_WORDS:
            if word not in kept and word not in former_kept:
                continue
            if kept.get(word) == former_kept.get(word):
                lines.append(f"PASS lef {word} of {name}: {kept[word]}")
            else:
                lines.append(f"FAIL lef {word} of {name}: {kept.get(word, 'none')}, "
                             f"in the reference {former_kept.get(word, 'none')}")
        if others != former_others:
            lines.append(f"INFO lef macro {name}: other statements not compared, "
                         f"{first_difference(others, former_others)}")

        # Hold every pin of the reference
        try:
            pins = {pin: pin_terms(pin, statements) for pin, statements in macro["pins"].items()}
            former_pins = {pin: pin_terms(pin, statements) for pin, statements in former["pins"].items()}
        except LefError as problem:
            lines.append(f"FAIL lef pins of {name}: {problem}")
            continue
        missing = [pin for pin in former_pins if pin not in pins]
        added = [pin for pin in pins if pin not in former_pins]
        if missing or added:
            lines.append(f"FAIL lef pins of {name}: missing {' '.join(missing[:SHOWN]) or 'none'}, "
                         f"added {' '.join(added[:SHOWN]) or 'none'} ({len(missing)} and {len(added)})")
        differing = []
        for pin in former_pins:
            if pin not in pins:
                continue
            compared += 1
            problem = pin_difference(pins[pin], former_pins[pin])
            if problem:
                differing.append((pin, problem))
            else:
                equal += 1
        for pin, problem in differing[:SHOWN]:
            lines.append(f"FAIL lef pin {pin} of {name}: {problem}")
        if len(differing) > SHOWN:
            lines.append(f"FAIL lef pins of {name}: {len(differing) - SHOWN} more pins differ")
        if not (missing or added or differing):
            shapes = sum(sum(terms[2].values()) for terms in pins.values())
            lines.append(f"PASS lef pins of {name}: {len(pins)} pins, direction, use and {shapes} port shapes equal")

        # Name what was left out
        left_out = sum((terms[3] for terms in pins.values()), Counter())
        former_left_out = sum((terms[3] for terms in former_pins.values()), Counter())
        if left_out or former_left_out:
            lines.append(f"INFO lef pins of {name}: not compared {sum(left_out.values())} other pin statements "
                         f"({', '.join(sorted(left_out)) or 'none'}), in the reference "
                         f"{sum(former_left_out.values())}")
        same = "equal" if macro["obstructions"] == former["obstructions"] else "differ"
        lines.append(f"INFO lef obstructions of {name}: {len(macro['obstructions'])} statements, "
                     f"in the reference {len(former['obstructions'])}, {same}, not compared")
    lines.append(f"lef pins: {compared} of {total} reference pins compared, {equal} equal, {compared - equal} differ")
    return lines, compared, total


def indented(statements):
    """LEF text of statements, each block indented under its opening statement and each shape under its layer."""
    lines = []
    depth = 0
    under_layer = False
    for statement in statements:
        word = statement.split()[0]
        if word in ("END", "LAYER"):
            under_layer = False
        if word == "END":
            depth = max(depth - 1, 0)
        lines.append("  " * (depth + under_layer) + statement)
        if word == "LAYER":
            under_layer = True
        elif word in BLOCK_WORDS and word != "END" and ";" not in statement:
            depth += 1
    return "".join(f"{line}\n" for line in lines)


def write_pins(lef, out, source):
    """Write the header, outline and pins of an abstract, without antenna figures or obstructions."""
    header, macros = read_lef(lef)
    statements = [statement for statement in header if statement != "END LIBRARY"]
    pins = 0
    for name, macro in macros.items():
        statements.append(f"MACRO {name}")
        statements += macro["statements"]
        for pin, pin_statements in macro["pins"].items():
            statements.append(f"PIN {pin}")
            statements += [statement for statement in pin_statements if not statement.startswith("ANTENNA")]
            pins += 1
        statements.append(f"END {name}")
    statements.append("END LIBRARY")
    command = shlex.join(["python3"] + sys.argv)
    out.write_text(f"# Generated from the abstract of {source} by\n# {command}\n" + indented(statements))
    return len(macros), pins


def main():
    parser = argparse.ArgumentParser(description="Compare an abstract with a reference abstract.")
    parser.add_argument("--reference", type=Path)
    parser.add_argument("--lef", type=Path)
    parser.add_argument("--pins", action="store_true",
                        help="compare only the outline and the pins, and print the obstructions as INFO")
    parser.add_argument("--write-pins", type=Path, metavar="LEF",
                        help="write the header, outline and pins of this abstract to --out, as a reference")
    parser.add_argument("--out", type=Path)
    parser.add_argument("--source", help="what the abstract given to --write-pins is, for the first comment")
    args = parser.parse_args()

    # Write a pin reference
    if args.write_pins:
        if not (args.out and args.source):
            parser.error("--write-pins needs --out and --source")
        try:
            macros, pins = write_pins(args.write_pins, args.out, args.source)
        except LefError as problem:
            print(f"FAIL lef read: {args.write_pins}: {problem}")
            return 1
        print(f"lef compare: wrote {args.out}, {macros} macro with {pins} pins, {args.out.stat().st_size} bytes")
        return 0
    if not (args.reference and args.lef):
        parser.error("give --reference and --lef, or --write-pins")

    print(f"lef compare: {args.lef} against {args.reference}{', pins alone' if args.pins else ''}", flush=True)
    if args.pins:
        lines, compared, total = compare_pins(args.reference, args.lef)
    else:
        lines = compare(args.reference, args.lef)
    print("\n".join(lines))
    passed = sum(line.startswith("PASS") for line in lines)
    failed = sum(line.startswith("FAIL") for line in lines)
    print(f"lef compare: {passed} passed, {failed} failed")
    if args.pins and (compared < total or not total):
        return 1
    return 1 if failed or not passed else 0


if __name__ == "__main__":
    sys.exit(main())
