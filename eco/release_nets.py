#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# release_nets.py  Fixed nets that a touched net's route runs into
# ----------------------------------------------------------------------------

import argparse
import re
import sys

MARGIN = 10000


def main():
    parser = argparse.ArgumentParser(description="List the fixed nets in the router's markers")
    parser.add_argument("--drc", required=True, help="the router's marker report")
    parser.add_argument("--def", dest="def_file", required=True, help="the step's full DEF")
    parser.add_argument("--touched", required=True)
    parser.add_argument("--windows", required=True)
    parser.add_argument("--released", required=True, help="output: nets, one a line")
    parser.add_argument("--windows-out", required=True)
    arguments = parser.parse_args()

    with open(arguments.touched) as handle:
        touched = {line.strip() for line in handle if line.strip()}
    with open(arguments.drc) as handle:
        report = handle.read()
    markers = report.count("violation type:")
    named = set(re.findall(r"net:(\S+)", report))
    released = sorted(name for name in named if name not in touched and name not in ("VDD", "VSS"))
    if markers and not named:
        sys.exit("release_nets: markers without nets")

    # Places of the released nets' cells and pins
    with open(arguments.def_file) as handle:
        text = handle.read()
    places = {}
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    for name, x, y in re.findall(r"^\s*- (\S+) \S+.*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", components, re.M):
        places[name] = (int(x), int(y))
    pins = text[text.index("\nPINS "):text.index("\nEND PINS")]
    for name, x, y in re.findall(r"^\s*- (\S+) .*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)", pins, re.M | re.S):
        places["PIN " + name] = (int(x), int(y))
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    statements = {}
    for statement in re.split(r"\n\s*- ", nets)[1:]:
        statements[statement.split(None, 1)[0]] = statement.split(" + ", 1)[0]

    windows = []
    for name in released:
        if name not in statements:
            sys.exit(f"release_nets: net {name} is not in {arguments.def_file}")
        points = []
        for component, pin in re.findall(r"\( (\S+) (\S+) \)", statements[name]):
            key = f"PIN {pin}" if component == "PIN" else component
            if key not in places:
                sys.exit(f"release_nets: no place for {key} of net {name}")
            points.append(places[key])
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        windows.append(f"{min(xs) - MARGIN} {min(ys) - MARGIN} {max(xs) + MARGIN} {max(ys) + MARGIN}")

    with open(arguments.released, "w") as handle:
        handle.write("".join(name + "\n" for name in released))
    with open(arguments.windows) as handle:
        previous = handle.read()
    with open(arguments.windows_out, "w") as handle:
        handle.write(previous + "".join(line + "\n" for line in windows))
    print(f"release_nets: {markers} markers, {len(released)} fixed nets released: {' '.join(released[:20])}")


if __name__ == "__main__":
    main()
