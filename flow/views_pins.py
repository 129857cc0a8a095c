#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_pins.py  Pin file of a revision as its layout places the pins
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import pins  # noqa: E402

PLACE = re.compile(r"^place_pin -pin_name \{(?P<name>[^}]+)\} ")


def read_layout(path):
    die = None
    found = {}
    for line in Path(path).read_text().splitlines():
        name, _direction, signal, layer, *box = line.split("\t")
        box = [float(value) for value in box]
        if name == "die":
            die = box
        elif signal not in ("POWER", "GROUND"):
            if name in found:
                sys.exit(f"views_pins: {name} has more than one shape in {path}")
            found[name] = (layer, box)
    if die is None:
        sys.exit(f"views_pins: {path} gives no die area")
    return die, found


# The committed file gives a north pin's height from the die's top edge, and
# this file does the same for a pin that touches that edge.
def place(name, layer, box, die_top):
    xmin, ymin, xmax, ymax = box
    x = f"{(xmin + xmax) / 2:.3f}"
    if abs(ymax - die_top) < 0.0005:
        y = f"[expr {{$die_top - {(ymax - ymin) / 2:.3f}}}]"
    else:
        y = f"{(ymin + ymax) / 2:.3f}"
    return f'place_pin -pin_name {{{name}}} -layer {layer} -location "{x} {y}" -pin_size {{{xmax - xmin:.3f} {ymax - ymin:.3f}}}'


def main():
    parser = argparse.ArgumentParser(description="Write a revision's pin file with each pin as the layout has it")
    parser.add_argument("--revision", choices=sorted(pins.BUS_ORDER), required=True)
    parser.add_argument("--layout", required=True, help="pin table written by views_physical.tcl")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    die, layout = read_layout(arguments.layout)
    lines = []
    written = set()
    missing = 0
    for line in pins.generate(arguments.revision).splitlines():
        match = PLACE.match(line)
        if not match:
            lines.append(line)
            continue
        name = match.group("name")
        if name in layout:
            lines.append(place(name, *layout[name], die[3]))
            written.add(name)
        else:
            lines.append(f"# {name} is not in the layout")
            missing += 1

    extra = sorted(set(layout) - written)
    if extra:
        lines += ["", "# Pins of the layout that the port table lacks"]
        lines += [place(name, *layout[name], die[3]) for name in extra]

    Path(arguments.output).write_text("\n".join(lines) + "\n")
    print(f"views_pins: {len(written)} pins of the table as the layout places them, {missing} missing "
          f"from the layout, {len(extra)} in the layout only")


if __name__ == "__main__":
    main()
