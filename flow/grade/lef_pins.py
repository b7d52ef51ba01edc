#!/usr/bin/env python3
# ==============================================================================
# lef_pins.py : pins and outline of two abstracts compared
# ==============================================================================

import argparse
import sys
from decimal import Decimal, InvalidOperation


# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

def statement(line):
    """A LEF line as words, with numbers compared by value"""
    words = []
    for word in line.split("#", 1)[0].replace(";", " ;").split():
        if word[0] in "-.0123456789":
            try:
                word = Decimal(word)
            except InvalidOperation:
                pass
        words.append(word)
    return tuple(words)


def read_macro(path, macro):
    """The macro's own statements, and each pin's statements by pin name"""
    outline = []
    pins = {}
    obstructions = []
    inside = False
    section = None
    pin = None
    with open(path) as lef:
        for number, line in enumerate(lef, 1):
            words = statement(line)
            if not words:
                continue
            if not inside:
                inside = words[:2] == ("MACRO", macro)
                continue
            if words == ("END", macro):
                break

            if section == "pin":
                if words == ("END", pin):
                    section = None
                else:
                    pins[pin].append(words)
            elif section == "obs":
                if words == ("END",):
                    section = None
                else:
                    obstructions.append(words)
            elif words[0] == "PIN":
                pin = words[1]
                if pin in pins:
                    sys.exit(f"lef_pins: {path}:{number}: pin {pin} is given twice")
                pins[pin] = []
                section = "pin"
            elif words == ("OBS",):
                section = "obs"
            else:
                outline.append(words)
    if not inside:
        sys.exit(f"lef_pins: {path} holds no macro {macro}")
    if not pins:
        sys.exit(f"lef_pins: macro {macro} in {path} has no pins")
    return outline, pins, obstructions


def text(words):
    return " ".join(map(str, words))


def first_difference(old, new):
    """The first statement that differs between two sections, or None"""
    for index in range(max(len(old), len(new))):
        before = old[index] if index < len(old) else ("nothing",)
        after = new[index] if index < len(new) else ("nothing",)
        if before != after:
            return f"{text(before)} became {text(after)}"
    return None


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Fail where two abstracts differ in their pins or outline")
    parser.add_argument("--old", required=True, help="the earlier release's LEF")
    parser.add_argument("--new", required=True, help="the LEF to hold to it")
    parser.add_argument("--macro", required=True)
    arguments = parser.parse_args()

    old_outline, old_pins, old_obstructions = read_macro(arguments.old, arguments.macro)
    new_outline, new_pins, new_obstructions = read_macro(arguments.new, arguments.macro)
    faults = []

    # Size, origin, class and site
    fault = first_difference(old_outline, new_outline)
    if fault:
        faults.append(f"macro {arguments.macro}: {fault}")

    # Pin names
    for pin in sorted(set(old_pins) - set(new_pins)):
        faults.append(f"pin {pin} is missing")
    for pin in sorted(set(new_pins) - set(old_pins)):
        faults.append(f"pin {pin} is new")

    # Direction, use, layers and shapes
    for pin in sorted(set(old_pins) & set(new_pins)):
        fault = first_difference(old_pins[pin], new_pins[pin])
        if fault:
            faults.append(f"pin {pin}: {fault}")

    if faults:
        print(f"lef_pins: {arguments.new} differs from {arguments.old} in {arguments.macro}'s pins or outline:")
        for fault in faults[:20]:
            print(f"  {fault}")
        if len(faults) > 20:
            print(f"  and {len(faults) - 20} more")
        return 1

    obstructions = "equal" if old_obstructions == new_obstructions else "different"
    print(f"lef pins {arguments.macro}: {len(new_pins)} pins and the outline equal to {arguments.old}, "
          f"obstructions {obstructions}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
