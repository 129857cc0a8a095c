#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift.py  Scan shift simulation of the gate netlist
# ----------------------------------------------------------------------------

import json
import os
import random
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT        = Path(__file__).resolve().parent.parent
LIBRARY_DIR = Path("/opt/orfs/flow/platforms/asap7/lib/NLDM")
FLAVOURS    = ("LVT", "RVT", "SLVT")
FAMILIES    = ("AO_{}_TT_nldm_211120.lib.gz",
               "INVBUF_{}_TT_nldm_220122.lib.gz",
               "OA_{}_TT_nldm_211120.lib.gz",
               "SEQ_{}_TT_nldm_220123.lib",
               "SIMPLE_{}_TT_nldm_211120.lib.gz")
MODEL_FILES = [ROOT / "tb/models/ICGx1_ASAP7_75t_R.sv",
               ROOT / "rtl/models/fakeram7_2048x39.sv",
               ROOT / "rtl/models/fakeram7_64x256.sv",
               ROOT / "rtl/models/fakeregfile_128x64.sv"]
TESTBENCH   = ROOT / "tests/scan_shift/scan_shift_tb.sv"

CORE_CHAINS        = 16
RING_CHAIN         = 16
WALK_BITS          = 64
SPARE_BITS         = 64
MAX_CYCLES         = 65536
SIMULATION_TIMEOUT = 3600

SCAN_FLOP = re.compile(r"SDF[HL]x\d+_ASAP7_75t_(L|R|SL)$")
BUFFER    = re.compile(r"(BUFx|HB\d)\w*_ASAP7_75t_(L|R|SL)$")
INVERTER  = re.compile(r"(INVx|CKINVDCx)\w*_ASAP7_75t_(L|R|SL)$")

# Statements end at a semicolon outside an escaped identifier
STATEMENT = re.compile(r"(?:\\\S+\s|[^;\\])+;")
INSTANCE = re.compile(r"\s*([A-Za-z_]\w*)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((.*)\)\s*;", re.S)
PIN = re.compile(r"\.(\w+)\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")
ASSIGN = re.compile(r"\s*assign\s+(\\\S+\s|[\w$\[\]]+)\s*=\s*(\\\S+\s|[\w$\[\]']+)\s*;", re.S)


class Failure(Exception):
    pass


def net_name(text):
    text = text.strip()
    return text[1:] if text.startswith("\\") else text


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def run_tool(command, log_path, timeout=None):
    with open(log_path, "w") as log:
        try:
            return subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except FileNotFoundError:
            raise Failure(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise Failure(f"{command[0]} ran past {timeout} s, see {log_path}")


# ============================================================================
# Chain file
# ============================================================================

def read_chains(path):
    if not path.is_file():
        raise Failure(f"no chain file {path}")
    try:
        chains = json.loads(path.read_text())["chains"]
    except (ValueError, KeyError, TypeError) as error:
        raise Failure(f"chain file {path} is not readable: {error}")
    if not isinstance(chains, list) or not all(isinstance(chain, dict) for chain in chains):
        raise Failure(f"chain file {path} holds no list of chains")

    problems = []
    indices = sorted(chain.get("index", -1) for chain in chains)
    if indices != list(range(CORE_CHAINS + 1)):
        problems.append(f"chain indices are {indices}, expected 0 to {RING_CHAIN}")
    owner = {}
    for chain in chains:
        index = chain.get("index")
        clock = "ring_clk" if index == RING_CHAIN else "core_clk"
        flops = chain.get("flops", [])
        if chain.get("clock") != clock:
            problems.append(f"chain {index} is on {chain.get('clock')}, expected {clock}")
        if chain.get("length") != len(flops):
            problems.append(f"chain {index} gives length {chain.get('length')} but lists {len(flops)} flops")
        if not flops:
            problems.append(f"chain {index} lists no flops")
        output = "inverter" if len(flops) % 2 else "buffer"
        if chain.get("output") != output:
            problems.append(f"chain {index} ends on {chain.get('output')}, expected {output} for {len(flops)} flops")
        for flop in flops:
            name = unescape(flop)
            if name in owner:
                problems.append(f"flop {name} is on chains {owner[name]} and {index}")
            owner[name] = index
    if problems:
        raise Failure("chain file: " + "; ".join(problems[:8]))
    return sorted(chains, key=lambda chain: chain["index"])


# ============================================================================
# Netlist
# ============================================================================

def read_netlist(path):
    if not path.is_file():
        raise Failure(f"no netlist {path}")
    text = path.read_text()
    if not re.search(r"^\s*module\s+l3_lco\b", text, re.M):
        raise Failure(f"netlist {path} holds no module l3_lco")
    instances = []
    assigns = []
    unread = []
    for match in STATEMENT.finditer(text):
        statement = match.group(0)
        head = statement.lstrip().split(None, 1)[0] if statement.strip() else ""
        if head in ("module", "input", "output", "inout", "wire", "endmodule", ";"):
            continue
        if head == "assign":
            assign = ASSIGN.match(statement)
            if assign:
                assigns.append((net_name(assign.group(1)), net_name(assign.group(2))))
            else:
                unread.append(statement)
            continue
        instance = INSTANCE.match(statement)
        if instance:
            pins = {pin: net_name(net) for pin, net in PIN.findall(instance.group(3))}
            instances.append((instance.group(1), net_name(instance.group(2)), pins))
        else:
            unread.append(statement)
    if unread:
        raise Failure(f"netlist {path} has {len(unread)} statements not understood, first {unread[0].strip()[:120]!r}")
    if not instances:
        raise Failure(f"netlist {path} holds no instances")
    return instances, assigns


# Follows each chain from scan_in through SI and QN, across buffers and
# inverters, and returns the flop order and the inverter count per chain.
def trace_chains(instances, assigns):
    sinks = {}
    scan_flops = {}
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell):
            scan_flops[name] = pins
            sinks.setdefault(pins.get("SI"), []).append(("flop", name))
        elif BUFFER.match(cell) or INVERTER.match(cell):
            inverting = bool(INVERTER.match(cell))
            sinks.setdefault(pins.get("A"), []).append(("cell", (pins.get("Y"), inverting)))
    for target, source in assigns:
        sinks.setdefault(source, []).append(("cell", (target, False)))

    traces = {}
    chained = set()
    for index in range(CORE_CHAINS + 1):
        port_out = f"scan_out[{index}]"
        net = f"scan_in[{index}]"
        order = []
        inverters = 0
        problem = None
        while problem is None:
            reached = []
            ports = []
            frontier = [(net, 0)]
            seen = {net}
            while frontier:
                current, parity = frontier.pop()
                if re.fullmatch(r"scan_out\[\d+\]", current):
                    ports.append((current, parity))
                for kind, item in sinks.get(current, []):
                    if kind == "flop":
                        reached.append((item, parity))
                        continue
                    output, inverting = item
                    if output and output not in seen:
                        seen.add(output)
                        frontier.append((output, parity + inverting))
            if len(reached) > 1:
                names = ", ".join(flop for flop, _ in reached[:3])
                problem = f"net {net} fans out to {len(reached)} scan inputs ({names})"
            elif reached:
                flop, parity = reached[0]
                if flop in chained:
                    problem = f"flop {flop} is reached twice"
                    break
                chained.add(flop)
                order.append(flop)
                inverters += parity
                net = scan_flops[flop].get("QN")
                if not net:
                    problem = f"flop {flop} has no QN net"
            elif ports:
                port, parity = ports[0]
                inverters += parity
                if port != port_out or len(ports) > 1:
                    problem = f"chain ends at {', '.join(port for port, _ in ports)}, expected {port_out}"
                break
            else:
                problem = f"net {net} reaches neither a scan input nor {port_out}"
        traces[index] = (order, inverters, problem)
    unchained = sorted(set(scan_flops) - chained)
    return traces, len(scan_flops), unchained


# ============================================================================
# Models
# ============================================================================

def build_models(work, cells_used):
    libraries = [LIBRARY_DIR / f"asap7sc7p5t_{family.format(flavour)}"
                 for flavour in FLAVOURS for family in FAMILIES]
    missing = [str(library) for library in libraries + MODEL_FILES + [TESTBENCH] if not library.is_file()]
    if missing:
        raise Failure(f"missing input files: {', '.join(missing)}")

    # The clock gate's state table is left out by read_liberty, so its model
    # comes from the lint model of the cell.
    cells = work / "cells.v"
    script = " ".join(f"read_liberty -ignore_miss_func {library};" for library in libraries)
    if cells.exists():
        cells.unlink()
    status = run_tool(["yosys", "-q", "-p", f"{script} write_verilog -noattr {cells}"], work / "yosys.log")
    if status != 0 or not cells.is_file():
        raise Failure(f"yosys failed to write the cell models, see {work / 'yosys.log'}")

    modules = set(re.findall(r"^module\s+(\w+)", cells.read_text(), re.M))
    for model in MODEL_FILES:
        modules.update(re.findall(r"^module\s+(\w+)", model.read_text(), re.M))
    unmodelled = sorted(cell for cell in cells_used if cell not in modules)
    if unmodelled:
        raise Failure(f"no simulation model for {', '.join(unmodelled)}")
    return [cells] + MODEL_FILES


# ============================================================================
# Stimulus
# ============================================================================

# A walking one and a walking zero at a place of the chain's own, then a
# pseudo-random sequence seeded by the chain index.
def chain_pattern(index, cycles):
    walk = [0] * (WALK_BITS // 2) + [1] * (WALK_BITS // 2)
    walk[4 + index] = 1
    walk[WALK_BITS // 2 + 4 + index] = 0
    generator = random.Random(0x5CA4 + 7919 * index)
    return walk + [generator.getrandbits(1) for _ in range(cycles - WALK_BITS)]


def write_stimulus(path, patterns, cycles):
    with open(path, "w") as stimulus:
        for cycle in range(cycles):
            stimulus.write("".join(str(patterns[index][cycle]) for index in reversed(range(CORE_CHAINS + 1))) + "\n")


# ============================================================================
# Simulation
# ============================================================================

def simulate(work, netlist, models, stimulus, response, cycles):
    binary = work / "scan_shift.vvp"
    command = ["iverilog", "-g2012", "-o", str(binary), "-s", "scan_shift_tb",
               *map(str, models), str(netlist), str(TESTBENCH)]
    if binary.exists():
        binary.unlink()
    status = run_tool(command, work / "compile.log")
    if status != 0 or not binary.is_file():
        raise Failure(f"iverilog failed (exit {status}), see {work / 'compile.log'}")

    run_log = work / "simulation.log"
    if response.exists():
        response.unlink()
    command = ["vvp", "-n", str(binary), f"+stimulus={stimulus}", f"+response={response}", f"+cycles={cycles}"]
    status = run_tool(command, run_log, SIMULATION_TIMEOUT)
    if status != 0 or f"scan_shift_tb: {cycles} cycles" not in run_log.read_text():
        raise Failure(f"vvp did not finish the shift (exit {status}), see {run_log}")

    lines = response.read_text().split() if response.is_file() else []
    if len(lines) != cycles or any(len(line) != CORE_CHAINS + 1 for line in lines):
        raise Failure(f"response {response} has {len(lines)} lines of the wrong form")
    return lines


# Lag and polarity at which the output best repeats the input
def best_lag(sent, seen):
    plain = "".join(map(str, sent))
    inverse = plain.translate(str.maketrans("01", "10"))
    lags = range(len(seen) - SPARE_BITS + 1)
    for lag in lags:
        for inverted, expected in ((False, plain), (True, inverse)):
            if seen[lag:] == expected[:len(seen) - lag]:
                return lag, inverted, True
    scores = []
    for lag in lags:
        for inverted, expected in ((False, plain), (True, inverse)):
            errors = sum(found != wanted for found, wanted in zip(seen[lag:], expected))
            scores.append((errors / (len(seen) - lag), lag, inverted))
    _, lag, inverted = min(scores)
    return lag, inverted, False


# ============================================================================
# Check
# ============================================================================

def main():
    start = time.time()
    netlist = Path(os.environ.get("SCAN_NETLIST", ""))
    chain_file = Path(os.environ.get("SCAN_CHAINS", ""))
    work = ROOT / os.environ.get("SCAN_WORK", "build/scan_sim/run")
    work.mkdir(parents=True, exist_ok=True)
    failures = []

    try:
        if not os.environ.get("SCAN_NETLIST") or not os.environ.get("SCAN_CHAINS"):
            raise Failure("SCAN_NETLIST and SCAN_CHAINS must both be set")
        absent = [f"no {kind} {path}" for kind, path in (("netlist", netlist), ("chain file", chain_file))
                  if not path.is_file()]
        if absent:
            raise Failure(", ".join(absent))
        chains = read_chains(chain_file)
        instances, assigns = read_netlist(netlist)
        traces, scan_flop_count, unchained = trace_chains(instances, assigns)
        models = build_models(work, {cell for cell, _, _ in instances})
    except Failure as failure:
        print(f"FAIL: {failure}")
        print("FAIL: 0 passed, 1 failed")
        return 1

    print(f"scan_shift: netlist {netlist}, {len(instances)} cells, {scan_flop_count} scan flops", flush=True)
    if unchained:
        failures.append(f"scan flops on no chain: {len(unchained)}, first {unchained[0]}")

    # Every chain sees its whole length plus SPARE_BITS or more
    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + SPARE_BITS
    if cycles > MAX_CYCLES:
        print(f"FAIL: {cycles} shift cycles exceed the testbench's {MAX_CYCLES}")
        print("FAIL: 0 passed, 1 failed")
        return 1
    patterns = {chain["index"]: chain_pattern(chain["index"], cycles) for chain in chains}
    stimulus = work / "stimulus.txt"
    response = work / "response.txt"
    write_stimulus(stimulus, patterns, cycles)
    print(f"scan_shift: {cycles} shift cycles on core_clk and ring_clk", flush=True)

    try:
        lines = simulate(work, netlist, models, stimulus, response, cycles)
    except Failure as failure:
        failures.append(str(failure))
        lines = None

    print("chain  clock     length  netlist  latency  compared  unknown  mismatches  result")
    passed = 0
    for chain in chains:
        index = chain["index"]
        length = chain["length"]
        order, inverters, problem = traces[index]
        reasons = []

        # Structure
        expected = [unescape(flop) for flop in chain["flops"]]
        if problem:
            reasons.append(f"netlist trace stops after {len(order)} flops: {problem}")
        elif order != expected:
            position = next((place for place, (found, listed) in enumerate(zip(order, expected))
                             if found != listed), min(len(order), len(expected)))
            found = order[position] if position < len(order) else "the chain's end"
            listed = expected[position] if position < len(expected) else "the chain's end"
            reasons.append(f"flop {position} is {found} in the netlist, {listed} in the chain file")
        if not problem and (len(order) + inverters) % 2:
            reasons.append(f"{len(order)} flops and {inverters} inverters make the chain inverting")

        # Shift
        column = CORE_CHAINS - index
        compared = unknown = mismatches = 0
        latency = "-"
        if lines is None:
            reasons.append("not simulated")
        else:
            sent = patterns[index]
            seen = "".join(line[column] for line in lines)
            compared = cycles - length
            unknown = sum(1 for cycle in range(length, cycles) if seen[cycle] not in "01")
            mismatches = sum(1 for cycle in range(length, cycles) if seen[cycle] != str(sent[cycle - length]))
            lag, inverted, exact = best_lag(sent, seen)
            latency = f"{'' if exact else '~'}{lag}{' inv' if inverted else ''}"
            if mismatches or unknown:
                repeats = "repeats" if exact else "comes closest to"
                reasons.append(f"{mismatches} of {compared} bits differ, the output {repeats} the input "
                               f"{'inverted ' if inverted else ''}after {lag} cycles, the chain file gives {length}")

        result = "ok" if not reasons else "FAIL"
        passed += not reasons
        print(f"{index:5d}  {chain['clock']:8s}  {length:6d}  {len(order):7d}  {latency:>7s}  "
              f"{compared:8d}  {unknown:7d}  {mismatches:10d}  {result}")
        failures.extend(f"chain {index}: {reason}" for reason in reasons)

    for failure in failures:
        print(f"FAIL {failure}")
    failed = len(chains) - passed
    verdict = "PASS" if not failures else "FAIL"
    print(f"scan_shift: {time.time() - start:.0f} s in all")
    print(f"{verdict}: {passed} passed, {failed} failed")
    return 0 if not failures else 1


if __name__ == "__main__":
    sys.exit(main())
