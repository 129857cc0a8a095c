#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# scan_shift_cases.py  Damaged inputs that the scan shift check must reject
# ----------------------------------------------------------------------------

import argparse
import importlib.util
import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE_DIR = ROOT / "tests/cases/scan_shift"
WORK = Path("build/scan_sim/cases")


# ============================================================================
# Netlist edits
# ============================================================================

def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return "\\" + name + " "


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def instance_span(text, instance):
    match = re.search(r"\s" + re.escape(verilog_name(instance).rstrip()) + r"\s+\(", text)
    if not match:
        raise ValueError(f"no instance {instance} in the netlist")
    return match.start(), text.index(";", match.end())


def pin_pattern(pin):
    return re.compile(r"\." + pin + r"\(\s*((?:\\\S+\s|[^()\\])*?)\s*\)")


def pin_net(text, instance, pin):
    start, end = instance_span(text, instance)
    match = pin_pattern(pin).search(text, start, end)
    if not match:
        raise ValueError(f"instance {instance} has no pin {pin}")
    return match.group(1).strip().lstrip("\\")


def reconnect(text, instance, pin, net):
    start, end = instance_span(text, instance)
    statement, count = pin_pattern(pin).subn(lambda _: f".{pin}({verilog_name(net)})", text[start:end], count=1)
    if not count:
        raise ValueError(f"instance {instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def chain(chains, index):
    return next(entry for entry in chains["chains"] if entry["index"] == index)


# ============================================================================
# Runs
# ============================================================================

def load_case(path):
    spec = importlib.util.spec_from_file_location(path.stem, path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def run_case(path, netlist, chains):
    case = load_case(path)
    work = WORK / path.stem
    folder = ROOT / work
    folder.mkdir(parents=True, exist_ok=True)
    try:
        case_netlist, case_chains = case.damage(netlist, chains, folder)
    except (ValueError, KeyError, StopIteration) as error:
        return f"FAIL {path.name}: the damage could not be made: {error!r}", []
    environment = dict(os.environ, SCAN_NETLIST=str(case_netlist), SCAN_CHAINS=str(case_chains),
                       SCAN_WORK=str(work / "run"))
    log = folder / "scan_shift.log"
    with open(log, "w") as output:
        status = subprocess.run([sys.executable, str(ROOT / "scripts/scan_shift.py")], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    text = log.read_text()
    missing = [pattern for pattern in case.EXPECT if not re.search(pattern, text, re.M)]
    if status == 0:
        verdict = f"FAIL {path.name}: accepted, see {log}"
    elif missing:
        verdict = f"FAIL {path.name}: rejected for another reason, no line matches {missing[0]!r}, see {log}"
    else:
        verdict = f"ok   {path.name}: rejected"
    reasons = [line for line in text.splitlines() if line.startswith("FAIL")]
    return verdict, reasons[:4]


def main():
    parser = argparse.ArgumentParser(description="Runs the scan shift check on damaged copies of its inputs")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--chains", required=True, type=Path)
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    for source in (arguments.netlist, arguments.chains):
        if not source.is_file():
            print(f"FAIL: no source file {source} to damage")
            return 1

    cases = sorted(CASE_DIR.glob("*.py"))
    if not cases:
        print(f"FAIL: no cases in {CASE_DIR}")
        return 1
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    netlist = arguments.netlist.resolve()
    chains = arguments.chains.resolve()
    with ThreadPoolExecutor(max_workers=max(1, arguments.jobs)) as pool:
        results = list(pool.map(lambda path: run_case(path, netlist, chains), cases))

    failed = 0
    for verdict, reasons in results:
        print(verdict)
        for reason in reasons:
            print(f"       {reason}")
        failed += verdict.startswith("FAIL")
    print(f"{'PASS' if not failed else 'FAIL'}: {len(cases) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
