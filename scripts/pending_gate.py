#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pending_gate.py  Own check's misses against signoff/pending
# ----------------------------------------------------------------------------
"""Run one of the project's own checks against signoff/pending.

pending_gate.py PREFIX CLOSING -- COMMAND...
    passes when every FAIL or SKIP line that the check prints is listed under
    PREFIX_NAME and the check printed its closing line.
pending_gate.py --key KEY -- COMMAND...
    passes when the check passes and KEY is not listed, or when it fails and
    KEY is listed."""

import re
import subprocess
import sys


def listed_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                keys.add(words[0])
    return keys


def whole_check(key, command):
    result = subprocess.run(command)
    listed = key in listed_keys("signoff/pending")
    if result.returncode == 0 and listed:
        sys.exit(f"pending_gate: {key} passes but is listed in signoff/pending, remove it")
    if result.returncode != 0 and not listed:
        sys.exit(f"pending_gate: {key} failed (exit {result.returncode}) and is not listed in signoff/pending")
    state = "failed, listed" if listed else "passed"
    print(f"pending_gate: {key} {state}")


def main():
    if len(sys.argv) > 3 and sys.argv[1] == "--key" and sys.argv[3] == "--":
        whole_check(sys.argv[2], sys.argv[4:])
        return
    if "--" not in sys.argv or sys.argv.index("--") != 3:
        sys.exit("usage: pending_gate.py PREFIX CLOSING -- COMMAND...")
    prefix, closing = sys.argv[1], sys.argv[2]
    command = sys.argv[4:]
    result = subprocess.run(command, capture_output=True, text=True)
    print(result.stdout, end="")
    print(result.stderr, end="", file=sys.stderr)

    if not any(line.startswith(closing) for line in result.stdout.splitlines()):
        sys.exit(f"pending_gate: {command[0]} ended without its closing line (exit {result.returncode})")

    misses = re.findall(r"^(?:FAIL|SKIP) +([a-z_]+)", result.stdout, re.MULTILINE)
    listed = listed_keys("signoff/pending")
    unlisted = [name for name in misses if f"{prefix}_{name}" not in listed]
    stale = [key for key in listed
             if key.startswith(prefix + "_") and key[len(prefix) + 1:] not in misses]
    if unlisted:
        sys.exit(f"pending_gate: not listed in signoff/pending: {', '.join(unlisted)}")
    if stale:
        sys.exit(f"pending_gate: listed but no longer failing, remove: {', '.join(stale)}")
    if result.returncode != 0 and not misses:
        sys.exit(f"pending_gate: {command[0]} failed (exit {result.returncode}) with no FAIL line")
    print(f"pending_gate: {len(misses)} listed misses, nothing else failed")


if __name__ == "__main__":
    main()
