#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_model_sdc.py  Mode SDC without driving cells, for timing models
# ----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

# write_timing_model counts an input's driving cell into every arc from that
# input, the clock ports' included, so the models are written without one.
DROPPED = "set_driving_cell"


def commands(text):
    """Logical lines: a line that ends in a backslash goes on in the next."""
    lines = []
    current = ""
    for line in text.splitlines(keepends=True):
        current += line
        if not re.search(r"\\\n?$", line):
            lines.append(current)
            current = ""
    if current:
        lines.append(current)
    return lines


def main():
    parser = argparse.ArgumentParser(description="Write a mode's SDC without set_driving_cell")
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    kept = []
    dropped = 0
    for command in commands(Path(arguments.input).read_text()):
        words = command.split()
        if words and words[0] == DROPPED:
            dropped += 1
        else:
            kept.append(command)

    if not dropped:
        sys.exit(f"views_model_sdc: {arguments.input} has no {DROPPED}")
    if any(DROPPED in command for command in kept):
        sys.exit(f"views_model_sdc: {DROPPED} left inside another command of {arguments.input}")

    Path(arguments.output).write_text("".join(kept))
    print(f"views_model_sdc: {dropped} {DROPPED} commands left out of {arguments.input}")


if __name__ == "__main__":
    main()
