#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# views_modes.py  Timing modes of a sign-off configuration
# ----------------------------------------------------------------------------

import argparse
import sys
import tomllib
from pathlib import Path


def tcl_word(text):
    return "{" + str(text) + "}"


def load(config):
    modes = tomllib.loads(Path(config).read_text()).get("mode", [])
    if not modes:
        sys.exit(f"views_modes: {config} defines no [[mode]]")
    return {mode["name"]: mode for mode in modes}


# Sign-off hands each mode its name and vars as Tcl and environment
# variables, so the session that writes the view does the same.
def session(mode, budget):
    lines = [f"set ::SIGNOFF_MODE {tcl_word(mode['name'])}",
             f"set ::env(SIGNOFF_MODE) {tcl_word(mode['name'])}"]
    variables = dict(mode.get("vars", {}))
    if budget:
        variables.setdefault("SOUTH_BUDGET_PS", budget)
    for name, value in sorted(variables.items()):
        lines.append(f"set ::{name} {tcl_word(value)}")
        lines.append(f"set ::env({name}) {tcl_word(value)}")
    for sdc in mode.get("sdc", []):
        lines.append(f"source {tcl_word(sdc)}")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="List the modes of a sign-off configuration, or write one mode's session")
    parser.add_argument("--config", required=True)
    parser.add_argument("--mode")
    parser.add_argument("--south-budget", default="")
    parser.add_argument("--output")
    arguments = parser.parse_args()
    modes = load(arguments.config)

    if not arguments.mode:
        print(" ".join(modes))
        return
    if arguments.mode not in modes:
        sys.exit(f"views_modes: no mode {arguments.mode} in {arguments.config}")
    if not modes[arguments.mode].get("sdc"):
        sys.exit(f"views_modes: mode {arguments.mode} names no SDC")
    Path(arguments.output).write_text(session(modes[arguments.mode], arguments.south_budget))


if __name__ == "__main__":
    main()
