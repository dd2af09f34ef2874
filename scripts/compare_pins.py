#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# compare_pins.py  -  die and pins of an abstract against a reference
# ---------------------------------------------------------------------------
import argparse
import re
import sys
from collections import Counter

# Coordinates are compared on a grid of 0.1 nm, finer than any LEF here
GRID_PER_UM = 10000

# Statements of a pin or its ports that carry nothing compared here
PIN_STATEMENTS = {"SHAPE", "MUSTJOIN", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY",
                  "TAPERRULE", "PROPERTY", "ANTENNAPARTIALMETALAREA", "ANTENNAPARTIALMETALSIDEAREA",
                  "ANTENNAPARTIALCUTAREA", "ANTENNADIFFAREA", "ANTENNAMODEL", "ANTENNAGATEAREA",
                  "ANTENNAMAXAREACAR", "ANTENNAMAXSIDEAREACAR", "ANTENNAMAXCUTCAR"}


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", "", text)
        self.items = re.findall(r";|[^\s;]+", text)
        self.position = 0

    def next(self, what):
        if self.position >= len(self.items):
            raise Unreadable(f"the file ends inside {what}")
        self.position += 1
        return self.items[self.position - 1]

    def statement(self, what):
        words = []
        while True:
            word = self.next(what)
            if word == ";":
                return words
            words.append(word)

    def more(self):
        return self.position < len(self.items)


def grid(text, what):
    try:
        return round(float(text) * GRID_PER_UM)
    except ValueError:
        raise Unreadable(f"'{text}' in {what} is not a number")


# ---------------------------------------------------------------------------
# Reading
# ---------------------------------------------------------------------------

def read_port(tokens, pin, shapes):
    layer = None
    while True:
        word = tokens.next(f"a port of pin {pin}")
        if word == "END":
            return
        words = tokens.statement(f"a port of pin {pin}")
        if word == "LAYER":
            if not words:
                raise Unreadable(f"a LAYER of pin {pin} has no name")
            layer = words[0]
        elif word in ("RECT", "POLYGON"):
            if layer is None:
                raise Unreadable(f"a shape of pin {pin} has no layer")
            if words[:1] == ["MASK"]:
                words = words[2:]
            numbers = tuple(grid(value, f"pin {pin}") for value in words)
            if (word == "RECT" and len(numbers) != 4) or len(numbers) < 4 or len(numbers) % 2:
                raise Unreadable(f"a {word} of pin {pin} has {len(numbers)} coordinates")
            if word == "RECT":
                x0, y0, x1, y1 = numbers
                numbers = (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))
            shapes.append((layer, word, numbers))
        elif word != "CLASS":
            raise Unreadable(f"statement {word} in a port of pin {pin} is not read here")


def read_pin(tokens, name):
    pin = {"direction": None, "use": "SIGNAL", "shapes": []}
    while True:
        word = tokens.next(f"pin {name}")
        if word == "END":
            end = tokens.next(f"pin {name}")
            if end != name:
                raise Unreadable(f"pin {name} ends as {end}")
            break
        if word == "PORT":
            read_port(tokens, name, pin["shapes"])
        elif word == "DIRECTION":
            pin["direction"] = " ".join(tokens.statement(f"pin {name}"))
        elif word == "USE":
            pin["use"] = " ".join(tokens.statement(f"pin {name}"))
        elif word in PIN_STATEMENTS:
            tokens.statement(f"pin {name}")
        else:
            raise Unreadable(f"statement {word} in pin {name} is not read here")
    if pin["direction"] is None:
        raise Unreadable(f"pin {name} has no DIRECTION")
    if not pin["shapes"]:
        raise Unreadable(f"pin {name} has no shapes")
    return pin


def read_macro(tokens, name):
    macro = {"size": None, "pins": {}}
    while True:
        word = tokens.next(f"macro {name}")
        if word == "END":
            end = tokens.next(f"macro {name}")
            if end != name:
                raise Unreadable(f"macro {name} ends as {end}")
            break
        if word == "PIN":
            pin = tokens.next(f"macro {name}")
            if pin in macro["pins"]:
                raise Unreadable(f"pin {pin} appears twice")
            macro["pins"][pin] = read_pin(tokens, pin)
        elif word == "OBS":
            while tokens.next(f"the obstructions of {name}") != "END":
                tokens.statement(f"the obstructions of {name}")
        elif word == "SIZE":
            words = tokens.statement(f"macro {name}")
            if len(words) != 3 or words[1] != "BY":
                raise Unreadable(f"SIZE {' '.join(words)} is not WIDTH BY HEIGHT")
            macro["size"] = (grid(words[0], "SIZE"), grid(words[2], "SIZE"))
        else:
            tokens.statement(f"macro {name}")
    if macro["size"] is None:
        raise Unreadable(f"macro {name} has no SIZE")
    if not macro["pins"]:
        raise Unreadable(f"macro {name} has no pins")
    return macro


def read_lef(path):
    try:
        with open(path) as lef:
            tokens = Tokens(lef.read())
    except OSError as error:
        raise Unreadable(str(error))
    macros = {}
    while tokens.more():
        word = tokens.next("the file")
        if word == "MACRO":
            name = tokens.next("the file")
            macros[name] = read_macro(tokens, name)
        elif word in ("UNITS", "PROPERTYDEFINITIONS"):
            while tokens.next(word) != "END":
                tokens.statement(word)
            tokens.next(word)
        elif word == "END":
            tokens.next("the file")
        else:
            tokens.statement("the file")
    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} macros, where one was expected")
    return macros.popitem()


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def microns(value):
    return f"{value / GRID_PER_UM:.3f}"


def shapes_text(shapes):
    return ", ".join(f"{layer} {' '.join(microns(value) for value in numbers)}"
                     for layer, _, numbers in sorted(shapes))


def main():
    parser = argparse.ArgumentParser(description="Compares the die and every pin of an abstract with a reference.")
    parser.add_argument("--reference", required=True, help="LEF whose die and pins must be kept")
    parser.add_argument("lef", help="LEF to check")
    arguments = parser.parse_args()

    try:
        built_name, built = read_lef(arguments.lef)
    except Unreadable as error:
        print(f"FAIL: cannot read {arguments.lef}: {error}")
        return 1
    try:
        reference_name, reference = read_lef(arguments.reference)
    except Unreadable as error:
        print(f"FAIL: cannot read the reference {arguments.reference}: {error}")
        return 1
    print(f"macro {built_name} of {arguments.lef} against {reference_name} of {arguments.reference}")

    failures = []
    if built_name != reference_name:
        failures.append(f"macro {built_name}, the reference has {reference_name}")
    if built["size"] != reference["size"]:
        failures.append("SIZE " + " BY ".join(microns(value) for value in built["size"])
                        + ", the reference has " + " BY ".join(microns(value) for value in reference["size"]))

    differing = []
    for name in sorted(set(reference["pins"]) | set(built["pins"])):
        if name not in built["pins"]:
            differing.append(f"pin {name} is missing")
            continue
        if name not in reference["pins"]:
            differing.append(f"pin {name} is not in the reference")
            continue
        ours, theirs = built["pins"][name], reference["pins"][name]
        faults = []
        if ours["direction"] != theirs["direction"]:
            faults.append(f"direction {ours['direction']}, the reference has {theirs['direction']}")
        if Counter(ours["shapes"]) != Counter(theirs["shapes"]):
            faults.append(f"shapes {shapes_text(ours['shapes'])}, the reference has {shapes_text(theirs['shapes'])}")
        if faults:
            differing.append(f"pin {name}: " + "; ".join(faults))

    compared = len(set(reference["pins"]) & set(built["pins"]))
    print(f"FIGURE pins_compared {compared}")
    print(f"FIGURE pins_differing {len(differing)}")
    for fault in failures + differing:
        print(f"FAIL: {fault}")
    if failures or differing:
        die = "differs" if built["size"] != reference["size"] else "is equal"
        print(f"FAIL: the die {die}, and {len(differing)} of {len(reference['pins'])} pins of the reference "
              "are missing or differ")
        return 1
    print(f"PASS: die {' x '.join(microns(value) for value in built['size'])} um and {compared} pins "
          "equal the reference in direction, layer and shape")
    return 0


if __name__ == "__main__":
    sys.exit(main())
