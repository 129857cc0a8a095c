#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# inbound_count.py  Summary of the castout-in probe trace
# ----------------------------------------------------------------------------
"""Counts what takes the castout-in path in each castout-in phase of a probed
bench log, over 100 lines after the first 20 as the bench counts its figure.
A line is counted at every fourth install beat read on the inbound side."""

import re
import sys
from collections import Counter

PROBE = re.compile(r"^PROBE (\d+) (.*)$")
FIRST_LINE = 20
LINES = 100


def parse(path):
    """Yields ('probe', cycle, fields) and ('text', line) in log order."""
    with open(path) as log:
        for line in log:
            match = PROBE.match(line)
            if match:
                fields = dict(item.split("=") for item in match.group(2).split())
                yield "probe", int(match.group(1)), fields
            else:
                yield "text", line.rstrip(), None


def phases(path):
    """Yields the cycles of each castout-in phase: those after the case line
    of the castout-out phase, up to the castout-in phase's own."""
    records = []
    inside = False
    for kind, value, fields in parse(path):
        if kind == "text":
            if "workload.castout_out_throughput" in value:
                inside = True
                records = []
            elif "workload.castout_in_throughput" in value and inside:
                yield records
                inside = False
        elif inside:
            records.append((value, fields))


def window(records):
    """Cycles after the FIRST_LINE-th line up to the (FIRST_LINE + LINES)-th."""
    done = 0
    start = end = None
    install_beats = 0
    for index, (_, fields) in enumerate(records):
        if fields["read"] == "1" or fields["held_read"] == "1":
            install_beats += 1
            if install_beats % 4 == 0:
                done += 1
                if done == FIRST_LINE:
                    start = index
                elif done == FIRST_LINE + LINES:
                    end = index
                    break
    if start is None or end is None:
        return None
    return records[start + 1:end + 1]


def summary(records):
    cycles = len(records)
    count = Counter()
    busy_states = Counter()
    for _, fields in records:
        count["hold_cycles"] += int(fields["holds"])
        write = fields["write"] == "1"
        read = fields["read"] == "1"
        wb = fields["wb"] == "1"
        request = fields["request"]
        count["write"] += write
        count["read"] += read
        count["wb"] += wb
        count["held_write"] += fields["held_write"] == "1"
        count["held_read"] += fields["held_read"] == "1"
        count["pass"] += fields["pass"] == "1"
        count["lookup"] += fields["lookup"] == "1"
        rx = fields["rx"] == "1"
        cls = fields["cls"]
        count["rx_req"] += rx and cls == "0"
        count["rx_rsp"] += rx and cls == "1"
        count["rx_data"] += rx and cls == "2"
        count["accept"] += fields["accept"] == "1"
        count["refuse"] += fields["refuse"] == "1"
        credit = fields["credit"]
        count["credit_req"] += credit[2] == "1"
        count["credit_rsp"] += credit[1] == "1"
        count["credit_data"] += credit[0] == "1"
        port = "busy" if write or read or wb else "idle"
        if port == "busy" and request.count("1") > 1:
            busy_states["busy, another request waits"] += 1
        elif port == "busy":
            busy_states["busy, nothing waits"] += 1
        elif request != "000":
            busy_states["idle with a request"] += 1
        elif fields["held_write"] == "1" or fields["held_read"] == "1":
            busy_states["idle: beat held or taken from a hold"] += 1
        else:
            reason = []
            if fields["head"][0] == "0":
                reason.append("receive queue empty")
            elif fields["head"][1] == "0":
                reason.append("head not settled")
            elif fields["head"][2] == "0":
                reason.append("head not kept")
            if fields["copy"] == "0":
                reason.append("no install beat ready")
            elif fields["outbuf"] == "1":
                reason.append("install turn of a reinstall")
            elif fields["install_credit"] == "0":
                reason.append("no install credit")
            busy_states["idle: " + ", ".join(reason)] += 1
    return cycles, count, busy_states


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: inbound_count.py LOG")
    found = 0
    for records in phases(sys.argv[1]):
        selected = window(records)
        if selected is None:
            print("FAIL fewer than %d inbound lines in the castout-in phase" % (FIRST_LINE + LINES))
            sys.exit(1)
        found += 1
        cycles, count, states = summary(selected)
        lines = LINES
        print("castout-in window: %d lines in %d cycles (%.2f cycles per line)"
              % (lines, cycles, cycles / lines))
        print("%-34s %8s %10s" % ("Event", "Count", "Per line"))
        for key, label in (("rx_req", "rx REQ messages"), ("rx_rsp", "rx RSP messages"),
                           ("rx_data", "rx DATA beats"), ("accept", "ACCEPT sent"),
                           ("refuse", "REFUSE sent"), ("write", "buffer writes"),
                           ("read", "buffer install reads"), ("wb", "buffer writeback reads"),
                           ("held_write", "beats held, no buffer write"),
                           ("held_read", "install beats from the hold"),
                           ("pass", "victim pass-through hits"), ("lookup", "install lookups"),
                           ("credit_req", "REQ credits returned"), ("credit_rsp", "RSP credits returned"),
                           ("credit_data", "DATA credits returned")):
            print("%-34s %8d %10.2f" % (label, count[key], count[key] / lines))
        port = count["write"] + count["read"] + count["wb"]
        print("%-34s %8d %10.2f" % ("buffer port cycles", port, port / lines))
        if count["held_write"]:
            print("%-34s %8.2f" % ("mean holds in use", count["hold_cycles"] / cycles))
            print("%-34s %8.1f cycles" % ("mean hold residency", count["hold_cycles"] / count["held_write"]))
        print("Port state per cycle:")
        for state, number in sorted(states.items(), key=lambda item: -item[1]):
            print("  %-44s %6d %6.1f%%" % (state, number, 100.0 * number / cycles))
    if found == 0:
        print("FAIL no castout-in phase in the log")
        sys.exit(1)


if __name__ == "__main__":
    main()
