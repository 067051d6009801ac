#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import subprocess
import sys

# Hand-off and sign-off read the same parasitics. They differ only in the
# reference pin of the port delays, since sign-off picks the register nearest
# the mean arrival of each corner alone. Such registers have the same mean
# but early and late arrivals up to 1.6 ps apart at SS, which moves a
# port-limited slack by as much, so 2 ps is allowed.
TOLERANCE_PS = 2.0

MODES = ["func", "shift"]
CORNERS = {"SS": "SLOW_LIB_FILES", "FF": "FAST_LIB_FILES"}
CHECKS = {"setup": "worst setup slack", "hold": "worst hold slack"}
SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "handoff_timing.tcl")


def run(mode, corner, constraints, arguments):
    log = os.path.join(arguments.work, f"{mode}_{corner}.log")
    environment = dict(os.environ,
                       HANDOFF_LIBS=os.environ.get(CORNERS[corner], ""),
                       HANDOFF_NETLIST=os.path.join(arguments.handoff, "quena_rcs.v"),
                       HANDOFF_SPEF=os.path.join(arguments.handoff, "quena_rcs.spef"),
                       HANDOFF_SDC=constraints)
    with open(log, "w") as output:
        status = subprocess.run(["sta", "-no_splash", "-exit", SCRIPT], env=environment,
                                stdout=output, stderr=subprocess.STDOUT).returncode
    found = {}
    if status != 0:
        return found
    with open(log) as text:
        for line in text:
            for check, label in CHECKS.items():
                match = re.fullmatch(rf"{label} (\S+) ns", line.strip())
                if match:
                    found[check] = float(match.group(1)) * 1000
    return found


def signoff_figures(path):
    try:
        with open(path) as report:
            return json.load(report)["checks"]["slack"]["figures"]
    except (OSError, ValueError, KeyError):
        return {}


def shown(value):
    return "unread" if value is None else f"{value:.2f} ps"


def main():
    parser = argparse.ArgumentParser(description="Time the hand-off views in sta and compare them with sign-off.")
    parser.add_argument("--handoff", default="build/handoff", help="folder of quena_rcs.v, quena_rcs.spef and MODE.sdc")
    parser.add_argument("--signoff", default="build/signoff/quena_rcs/report.json")
    parser.add_argument("--work", default="build/checks/handoff_timing")
    parser.add_argument("--edit", help="sed script applied to each SDC before it is read")
    arguments = parser.parse_args()
    os.makedirs(arguments.work, exist_ok=True)

    # constraints of each mode, edited in the work folder for a planted fault
    constraints = {}
    changed = False
    for mode in MODES:
        constraints[mode] = os.path.join(arguments.handoff, f"{mode}.sdc")
        if arguments.edit:
            edited = os.path.join(arguments.work, f"{mode}.sdc")
            with open(edited, "w") as output:
                subprocess.run(["sed", "-f", arguments.edit, constraints[mode]], stdout=output, check=True)
            changed |= subprocess.run(["cmp", "-s", constraints[mode], edited]).returncode != 0
            constraints[mode] = edited
    if arguments.edit and not changed:
        print(f"handoff timing: {arguments.edit} changes no SDC, nothing to compare")
        return 2

    # one sta session for each mode and corner
    sessions = [(mode, corner) for mode in MODES for corner in CORNERS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=4) as pool:
        jobs = {session: pool.submit(run, *session, constraints[session[0]], arguments) for session in sessions}
    results = {session: job.result() for session, job in jobs.items()}

    figures = signoff_figures(arguments.signoff)
    failed = 0
    total = 0
    for mode, corner in sessions:
        for check in CHECKS:
            total += 1
            handoff = results[(mode, corner)].get(check)
            signoff = figures.get(f"{check}_slack_{mode}_{corner}_ns", {}).get("value")
            signoff = None if signoff is None else signoff * 1000
            if handoff is None or signoff is None:
                failed += 1
                print(f"{mode} {corner} {check}: hand-off {shown(handoff)}, sign-off {shown(signoff)}, FAIL")
                continue
            difference = handoff - signoff
            verdict = "PASS" if abs(difference) <= TOLERANCE_PS else "FAIL"
            failed += verdict == "FAIL"
            print(f"{mode} {corner} {check}: hand-off {shown(handoff)}, sign-off {shown(signoff)}, "
                  f"difference {difference:+.2f} ps, {verdict}")

    if failed:
        print(f"handoff timing: FAIL, {failed} of {total} figures outside {TOLERANCE_PS:g} ps")
        return 1
    print("handoff timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
