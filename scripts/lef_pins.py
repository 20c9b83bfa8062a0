#!/usr/bin/env python3
# ===========================================================================
# lef_pins.py  Pin table of a LEF macro, and its compare
# ===========================================================================

import argparse
import re
import shlex
import sys
from collections import Counter
from decimal import Decimal, InvalidOperation


class LefError(Exception):
    pass


# ---------------------------------------------------------------------------
# LEF reader
# ---------------------------------------------------------------------------

# The antenna figures follow the block's own routing, which a new
# implementation changes, so they are read and left out of the table. Any
# other statement in a pin that the table does not hold is an error, so
# that no pin property can change unseen.
ANTENNA = re.compile(r"^ANTENNA[A-Z]*\b")


def to_grid(text, units, where):
    try:
        value = Decimal(text) * units
    except InvalidOperation:
        raise LefError(f"{where}: '{text}' is not a number")
    if value != value.to_integral_value():
        raise LefError(f"{where}: {text} is off the {1 / Decimal(units)} um grid")
    return int(value)


def statements(path):
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            text = line.split("#", 1)[0].strip()
            if text:
                yield number, text


def read_lef(path):
    units = 1000
    macro = None
    size = None
    shapes = []
    pin = None
    port = False
    layer = None
    direction = use = None

    for number, text in statements(path):
        where = f"{path}:{number}"
        words = text.rstrip(";").split()
        keyword = words[0]

        # Outside a pin
        if pin is None:
            if keyword == "DATABASE" and len(words) == 3 and words[1] == "MICRONS":
                units = int(words[2])
            elif keyword == "MACRO" and len(words) == 2:
                if macro is not None:
                    raise LefError(f"{where}: second macro {words[1]}, one is expected")
                macro = words[1]
            elif keyword == "SIZE" and macro is not None:
                if len(words) != 4 or words[2] != "BY":
                    raise LefError(f"{where}: cannot read '{text}'")
                size = (to_grid(words[1], units, where), to_grid(words[3], units, where))
            elif keyword == "PIN" and macro is not None:
                if len(words) != 2:
                    raise LefError(f"{where}: cannot read '{text}'")
                pin = words[1]
                direction = use = None
                pin_shapes = []
            continue

        # Inside a port
        if port:
            if keyword == "END" and len(words) == 1:
                port = False
                layer = None
            elif keyword == "LAYER" and len(words) == 2 and text.endswith(";"):
                layer = words[1]
            elif keyword == "RECT" and len(words) == 5 and text.endswith(";") and layer:
                x0, y0, x1, y1 = (to_grid(word, units, where) for word in words[1:])
                pin_shapes.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            else:
                raise LefError(f"{where}: pin {pin}: cannot read '{text}'")
            continue

        # Inside a pin
        if keyword == "DIRECTION" and len(words) == 2:
            direction = words[1]
        elif keyword == "USE" and len(words) == 2:
            use = words[1]
        elif ANTENNA.match(keyword):
            pass
        elif keyword == "PORT" and len(words) == 1:
            port = True
        elif keyword == "END" and words == ["END", pin]:
            if not pin_shapes:
                raise LefError(f"{where}: pin {pin} has no rectangle")
            for shape in pin_shapes:
                shapes.append((pin, direction or "-", use or "-") + shape)
            pin = None
        else:
            raise LefError(f"{where}: pin {pin}: cannot read '{text}'")

    if pin is not None:
        raise LefError(f"{path}: pin {pin} has no END")
    if macro is None or size is None:
        raise LefError(f"{path}: no macro with a size")
    return macro, size, units, shapes


# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def microns(value, units):
    digits = max(0, -(Decimal(1) / units).normalize().as_tuple().exponent)
    return f"{Decimal(value) / units:.{digits}f}"


def table_lines(macro, size, units, shapes):
    lines = [f"MACRO {macro} SIZE {microns(size[0], units)} BY {microns(size[1], units)}"]
    ordered = sorted(shapes, key=lambda shape: (natural(shape[0]),) + shape[1:])
    rows = [shape[:4] + tuple(microns(value, units) for value in shape[4:]) for shape in ordered]
    widths = [max(len(row[column]) for row in rows) for column in range(8)] if rows else []
    for row in rows:
        text = "  ".join(row[column].ljust(widths[column]) if column < 4 else row[column].rjust(widths[column])
                         for column in range(8))
        lines.append(text.rstrip())
    return lines


def read_table(path):
    rows = []
    with open(path) as table:
        for number, line in enumerate(table, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            words = text.split()
            if words[0] == "MACRO" and len(words) == 6 and words[2] == "SIZE" and words[4] == "BY":
                rows.append(" ".join(words))
            elif len(words) == 8:
                try:
                    for value in words[4:]:
                        Decimal(value)
                except InvalidOperation:
                    raise LefError(f"{path}:{number}: cannot read '{text}'")
                rows.append(" ".join(words))
            else:
                raise LefError(f"{path}:{number}: cannot read '{text}'")
    if not rows or not rows[0].startswith("MACRO "):
        raise LefError(f"{path}: no MACRO line ahead of the pins")
    return rows


# ---------------------------------------------------------------------------
# Commands
# ---------------------------------------------------------------------------

def write_table(arguments):
    macro, size, units, shapes = read_lef(arguments.lef)
    command = shlex.join(["python3", "scripts/lef_pins.py"] + sys.argv[1:])
    print(f"# Generated from {arguments.origin} by scripts/lef_pins.py, do not edit:")
    print(f"#   {command}")
    print("# pin  direction  use  layer  x0  y0  x1  y1 (um)")
    for line in table_lines(macro, size, units, shapes):
        print(line)
    return 0


def compare(arguments):
    macro, size, units, shapes = read_lef(arguments.lef)
    reference = read_table(arguments.table)
    actual = [" ".join(line.split()) for line in table_lines(macro, size, units, shapes)]

    missing = Counter(reference) - Counter(actual)
    extra = Counter(actual) - Counter(reference)
    for line in sorted(missing.elements(), key=lambda text: natural(text)):
        print(f"only in {arguments.table}: {line}")
    for line in sorted(extra.elements(), key=lambda text: natural(text)):
        print(f"only in {arguments.lef}: {line}")

    differences = sum(missing.values()) + sum(extra.values())
    pins = len({shape[0] for shape in shapes})
    if differences:
        print(f"lef_pins: FAIL, {differences} lines differ")
        return 1
    print(f"lef_pins: PASS, {pins} pins and {len(shapes)} shapes equal")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Pin table of a LEF macro, and its compare")
    commands = parser.add_subparsers(dest="command", required=True)

    table = commands.add_parser("table", help="write the pin table of a LEF to standard output")
    table.add_argument("lef")
    table.add_argument("--origin", required=True, help="where the LEF comes from, for the header")
    table.set_defaults(run=write_table)

    check = commands.add_parser("compare", help="compare a LEF with a pin table")
    check.add_argument("lef")
    check.add_argument("table")
    check.set_defaults(run=compare)

    arguments = parser.parse_args()
    try:
        return arguments.run(arguments)
    except (OSError, ValueError, LefError) as error:
        print(f"lef_pins: FAIL, {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
