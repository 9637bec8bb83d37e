#!/usr/bin/env python3
"""Reads each standalone SDC back on the delivered netlist and SPEF and holds
its timing to the routed block under the project's own constraints.

For each mode (func, shift, capture) two sessions of scripts/sdc_readback.tcl
run: the block side in openroad on the routed database with constraints/MODE.sdc,
and the standalone side in sta on build/views/cxl_arbmux.v, cxl_arbmux.spef and
cxl_arbmux_MODE.sdc. Both give the worst slack of every timed endpoint for setup
at SS and hold at FF. The check fails when an endpoint is timed on one side
only, when any endpoint's slack differs by more than the tolerance, or when a
session fails or its output is incomplete.

--bad FILE applies the edits that FILE lists to a copy of one mode's
standalone SDC, which must then fail.
"""

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

MODES = ("func", "shift", "capture")
CHECKS = ("setup", "hold")

# The standalone files give every port delay from the register clock pin
# nearest the mean arrival at SS, TT and FF; the project's shift constraints
# take the mean of SS and FF only, so a port path may move by a fraction of a
# picosecond. Anything beyond 1 ps is a different constraint.
TOLERANCE_PS = 1.0

problems = []


def fail(message):
    problems.append(message)
    print("FAIL " + message)


def run_session(side, mode, sdc, out, views, db, log):
    env = dict(os.environ, READBACK_SIDE=side, READBACK_MODE=mode, READBACK_OUT=out,
               VIEWS_DIR=views, VIEWS_DB=db)
    if sdc:
        env["READBACK_SDC"] = sdc
    tool = "openroad" if side == "block" else "sta"
    command = [tool, "-no_init", "-exit", "-threads", "1", "scripts/sdc_readback.tcl"]
    if os.path.exists(out):
        os.remove(out)
    with open(log, "w") as output:
        result = subprocess.run(command, env=env, stdout=output, stderr=subprocess.STDOUT, timeout=3600)
    return result.returncode


def read_output(path):
    """{(check, endpoint): slack} and {check: (count, worst, tns)} of one session."""
    slacks = {}
    summaries = {}
    with open(path) as source:
        header = source.readline().split()
        if not header or header[0] != "side":
            raise ValueError(f"{path}: no header line")
        for number, line in enumerate(source, 2):
            fields = line.split()
            if len(fields) == 4 and fields[0] == "endpoint" and fields[1] in CHECKS:
                key = (fields[1], fields[2])
                value = float(fields[3])
                slacks[key] = min(value, slacks.get(key, value))
            elif len(fields) == 8 and fields[0] == "summary" and fields[1] in CHECKS:
                summaries[fields[1]] = (int(fields[3]), float(fields[5]), float(fields[7]))
            else:
                raise ValueError(f"{path}: line {number} not understood: {line.strip()}")
    for check in CHECKS:
        if check not in summaries:
            raise ValueError(f"{path}: no summary for {check}")
    return slacks, summaries


def compare(mode, block_file, standalone_file):
    block, block_summary = read_output(block_file)
    standalone, standalone_summary = read_output(standalone_file)
    for check in CHECKS:
        count, worst, tns = block_summary[check]
        s_count, s_worst, s_tns = standalone_summary[check]
        print(f"{mode} {check}: block {count} endpoints, worst {worst:.3f} ps, TNS {tns:.3f} ps; "
              f"standalone {s_count} endpoints, worst {s_worst:.3f} ps, TNS {s_tns:.3f} ps")
    only_block = sorted(set(block) - set(standalone))
    only_standalone = sorted(set(standalone) - set(block))
    for what, names in (("timed in the block only", only_block), ("timed standalone only", only_standalone)):
        for check, endpoint in names[:10]:
            fail(f"{mode} {check} {endpoint}: {what}")
        if len(names) > 10:
            fail(f"{mode}: {len(names)} endpoints {what} in all")
    largest = (0.0, None)
    outside = 0
    for key in sorted(set(block) & set(standalone)):
        difference = abs(block[key] - standalone[key])
        if difference > largest[0]:
            largest = (difference, key)
        if difference > TOLERANCE_PS:
            outside += 1
            if outside <= 10:
                fail(f"{mode} {key[0]} {key[1]}: block {block[key]:.3f} ps, standalone {standalone[key]:.3f} ps")
    if outside > 10:
        fail(f"{mode}: {outside} endpoint slacks outside the tolerance in all")
    if largest[1] is None:
        print(f"{mode}: {len(block)} endpoint checks compared, all equal")
    else:
        print(f"{mode}: {len(block)} endpoint checks compared, largest difference {largest[0]:.3f} ps "
              f"({largest[1][0]} {largest[1][1]})")


def make_bad_copy(bad_file, views, work):
    """A copy of one mode's standalone SDC with the listed edits; returns (mode, path)."""
    mode = None
    edits = []
    with open(bad_file) as source:
        for line in source:
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            entry = line.split(None, 1)
            if entry[0] == "mode" and len(entry) == 2 and entry[1] in MODES:
                mode = entry[1]
            elif entry[0] in ("replace", "delete") and len(entry) == 2:
                edits.append((entry[0], entry[1]))
            else:
                raise ValueError(f"{bad_file}: line not understood: {line}")
    if mode is None or not edits:
        raise ValueError(f"{bad_file}: needs a mode and at least one edit")
    with open(os.path.join(views, f"cxl_arbmux_{mode}.sdc")) as source:
        text = source.read()
    for kind, argument in edits:
        if kind == "replace":
            old, new = argument.split(" => ")
            if old not in text:
                raise ValueError(f"{bad_file}: '{old}' is not in the {mode} SDC")
            text = text.replace(old, new, 1)
            print(f"bad input: '{old}' made '{new}'")
        else:
            pattern = re.compile(r"(?m)^.*" + re.escape(argument) + r".*\n")
            if not pattern.search(text):
                raise ValueError(f"{bad_file}: no line of the {mode} SDC holds '{argument}'")
            text, count = pattern.subn("", text)
            print(f"bad input: {count} lines holding '{argument}' deleted")
    path = os.path.join(work, f"cxl_arbmux_{mode}.sdc")
    with open(path, "w") as output:
        output.write(text)
    return mode, path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--views", required=True, help="folder of the hand-off views")
    parser.add_argument("--db", required=True, help="the routed database (its .spef beside it)")
    parser.add_argument("--work", required=True, help="folder for the sessions' logs and outputs")
    parser.add_argument("--bad", help="a list of edits to a copy of one standalone SDC, which must then fail")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    if arguments.bad:
        mode, sdc = make_bad_copy(arguments.bad, arguments.views, arguments.work)
        runs = {mode: sdc}
    else:
        runs = {}
        for mode in MODES:
            sdc = os.path.join(arguments.views, f"cxl_arbmux_{mode}.sdc")
            if not os.path.isfile(sdc):
                fail(f"{sdc} is missing")
            runs[mode] = sdc
        if problems:
            return 1

    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=2) as pool:
        for mode, sdc in runs.items():
            for side in ("block", "standalone"):
                out = os.path.join(arguments.work, f"{mode}_{side}.txt")
                log = os.path.join(arguments.work, f"{mode}_{side}.log")
                jobs[(mode, side)] = (pool.submit(run_session, side, mode, sdc if side == "standalone" else "",
                                                  out, arguments.views, arguments.db, log), out, log)
    for (mode, side), (job, out, log) in sorted(jobs.items()):
        try:
            code = job.result()
        except subprocess.TimeoutExpired:
            fail(f"{mode} {side}: session timed out, see {log}")
            continue
        if code != 0:
            fail(f"{mode} {side}: session ended with {code}, see {log}")
    if not problems:
        for mode in runs:
            try:
                compare(mode, os.path.join(arguments.work, f"{mode}_block.txt"),
                        os.path.join(arguments.work, f"{mode}_standalone.txt"))
            except (OSError, ValueError) as error:
                fail(f"{mode}: {error}")
    print(f"tolerance: {TOLERANCE_PS} ps")
    if problems:
        print(f"check_sdc_readback: FAIL, {len(problems)} problems")
        return 1
    print("check_sdc_readback: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
