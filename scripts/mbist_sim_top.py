#!/usr/bin/env python3
# Chip-level memory test simulation

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import kit_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BENCH = os.path.join(ROOT, "tests", "mbist_top_tb.sv")
PACKAGE = os.path.join(ROOT, "model", "ecs_macro_fault_pkg.sv")
SEQUENTIAL = os.path.join(ROOT, "tests", "models", "asap7_sequential.v")
MODELS = [SEQUENTIAL, os.path.join(ROOT, "model", "fakeregfile_128x64.sv")]
PARTITIONS = 8
MACROS = 8

# Each run: plusargs and the expected first failing address per (partition, macro).
# A stuck-on mask bit is first seen at address 0, by the read that follows the
# fully masked write of the first mask element.
RUNS = {
    "clean": (["+fault=none"], {}),
    "cell": (["+fault=cell1", "+fault_partition=6", "+fault_macro=3", "+fault_address=77", "+fault_bit=13"],
             {(6, 3): 77}),
    "mask": (["+fault=mask", "+fault_partition=1", "+fault_macro=2", "+fault_bit=40"],
             {(1, 2): 0}),
}

RESULT = re.compile(r"mbist_sim_top: partition (\d+) macro (\d+) fail ([01]) address (\d+)$")
DONE = re.compile(r"mbist_sim_top: simulation done, (\d+) errors$")


def say(text):
    print("mbist_sim_top: " + text, flush=True)


def fail(text):
    say(text)
    say("FAIL")
    sys.exit(1)


def count_instances(path, pattern):
    expression = re.compile(pattern)
    with open(path) as handle:
        return sum(1 for line in handle if expression.match(line))


# Read a case file: plusargs on their own lines, and 'expect clean' or 'expect PARTITION MACRO ADDRESS'
def read_case(path):
    if not os.path.isfile(path):
        fail("case file " + path + " is missing")
    plusargs = []
    expected = {}
    expectation = False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if all(word.startswith("+") for word in words):
                plusargs += words
            elif words == ["expect", "clean"]:
                expectation = True
            elif words[0] == "expect" and len(words) == 4 and all(word.isdigit() for word in words[1:]):
                expected[(int(words[1]), int(words[2]))] = int(words[3])
                expectation = True
            else:
                fail("%s:%d: unparsed line: %s" % (path, number, line.strip()))
    if not plusargs or not expectation:
        fail("case file %s needs plusargs and an expect line" % path)
    return plusargs, expected


# Copy the flop models with a random power-up state. Icarus starts every flop
# at X, and the synthesized next state of a flop without reset can keep it
# through the load that sets it, as the MBIST engine's flag second does
# (D = QN & ~QN while launch is high). Icarus seeds $random the same in every
# run, so a run repeats.
def power_up_models(work_dir):
    with open(SEQUENTIAL) as handle:
        text = handle.read()
    flops = len(re.findall(r"\boutput\s+reg\s+QN\b", text))
    flop = re.compile(r"^(\s*module name \(output reg QN,[^\n]*\\\n)", re.M)
    text, count = flop.subn(lambda match: match.group(1) + "    initial QN = $random; \\\n", text)
    if count == 0 or count != flops:
        fail("%s: %d of %d flop models given a power-up state" % (SEQUENTIAL, count, flops))
    os.makedirs(work_dir, exist_ok=True)
    target = os.path.join(work_dir, "asap7_sequential_power_up.v")
    with open(target, "w") as handle:
        handle.write(text)
    say("%d flop models start from a random power-up state (%s)" % (count, target))
    return target


def build(args, sources):
    objects = os.path.join(args.work, "obj")
    os.makedirs(objects, exist_ok=True)
    image = os.path.join(objects, "mbist_top_tb.vvp")
    stamp = os.path.join(objects, "sources.md5")
    digest = hashlib.md5()
    for path in sources:
        with open(path, "rb") as handle:
            digest.update(handle.read())
    if os.path.isfile(image) and os.path.isfile(stamp) and open(stamp).read() == digest.hexdigest():
        say("build: unchanged sources, reusing " + image)
        return image

    # Compile with Icarus
    if os.path.isfile(stamp):
        os.remove(stamp)
    log_path = os.path.join(args.work, "build.log")
    say("build: iverilog on %s and %s, log %s" % (args.top_netlist, args.partition_netlist, log_path))
    command = ["iverilog", "-g2012", "-s", "mbist_top_tb", "-o", image] + sources
    start = time.time()
    try:
        with open(log_path, "w") as log:
            result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    except FileNotFoundError as error:
        fail("build could not start: %s" % error)
    except subprocess.TimeoutExpired:
        fail("build timed out after %d s" % args.timeout)
    if result.returncode != 0 or not os.path.isfile(image):
        os.system("tail -15 " + log_path)
        fail("build exited with %d" % result.returncode)
    say("build took %.1f s" % (time.time() - start))
    with open(stamp, "w") as handle:
        handle.write(digest.hexdigest())
    return image


def simulate(args, image, runs):
    waiting = list(runs)
    running = {}
    finished = {}
    last_note = time.time()
    while waiting or running:
        # Start runs up to the job limit
        while waiting and len(running) < args.jobs:
            name, plusargs, _ = waiting.pop(0)
            log_path = os.path.join(args.work, "sim_%s.log" % name)
            say("run %s started (%s), log %s" % (name, " ".join(plusargs), log_path))
            try:
                log = open(log_path, "w")
                process = subprocess.Popen(["vvp", "-n", image] + plusargs, stdout=log, stderr=subprocess.STDOUT)
            except FileNotFoundError as error:
                fail("run %s could not start: %s" % (name, error))
            running[name] = (process, log, log_path, time.time())

        time.sleep(2)
        for name, (process, log, log_path, start) in list(running.items()):
            elapsed = time.time() - start
            status = process.poll()
            if status is None and elapsed > args.timeout:
                process.kill()
                process.wait()
                status = "time-out"
            if status is not None:
                log.close()
                del running[name]
                finished[name] = (status, log_path, elapsed)
                say("run %s ended after %.1f s (exit %s)" % (name, elapsed, status))
        if running and time.time() - last_note >= 60:
            say("still running: " + ", ".join("%s %.0f s" % (name, time.time() - entry[3]) for name, entry in running.items()))
            last_note = time.time()
    return finished


def judge(name, expected, status, log_path, elapsed):
    problems = []
    results = {}
    done = None
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if not line.startswith("mbist_sim_top: "):
            continue
        match = RESULT.match(line)
        if not line.startswith("mbist_sim_top: partition "):
            say("%s: %s" % (name, line[len("mbist_sim_top: "):]))
        if match:
            key = (int(match.group(1)), int(match.group(2)))
            if key in results:
                problems.append("partition %d macro %d reported twice" % key)
            results[key] = (int(match.group(3)), int(match.group(4)))
        elif line.startswith("mbist_sim_top: partition "):
            problems.append("unparsed result line: " + line)
        match = DONE.match(line)
        if match:
            done = int(match.group(1))

    if status == "time-out":
        problems.append("the simulation timed out")
    elif status != 0:
        problems.append("the simulation exited with %s" % status)
    if done is None:
        problems.append("the log has no end line")
        for line in lines[-10:]:
            say("%s: log: %s" % (name, line))
    elif done != 0:
        problems.append("the testbench counted %d errors" % done)

    # Compare every partition and macro
    for partition in range(PARTITIONS):
        for macro in range(MACROS):
            key = (partition, macro)
            if key not in results:
                problems.append("no result for partition %d macro %d" % key)
                continue
            fail_flag, address = results[key]
            want = (1, expected[key]) if key in expected else (0, 0)
            if (fail_flag, address) != want:
                say("%s: partition %d macro %d fail %d address %d, expected fail %d address %d: MISMATCH"
                    % (name, partition, macro, fail_flag, address, want[0], want[1]))
                problems.append("partition %d macro %d mismatched" % key)
            elif fail_flag:
                say("%s: partition %d macro %d fail 1 address %d, as planted" % (name, partition, macro, address))
    passing = sum(1 for key in results if key not in expected and results[key] == (0, 0))
    say("%s: %d of %d macros pass, %.1f s" % (name, passing, PARTITIONS * MACROS, elapsed))
    for problem in problems:
        say("%s: %s" % (name, problem))
    say("run %s: %s" % (name, "pass" if not problems else "FAIL"))
    return not problems


def main():
    parser = argparse.ArgumentParser(description="Run the memory test on the top's and the partition's netlists through the APB")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--runs", default=",".join(RUNS), help="built-in runs, comma separated")
    parser.add_argument("--case", action="append", default=[], help="case file for one more run, named after the file")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()
    started = time.time()

    for path in [args.top_netlist, args.partition_netlist, BENCH, PACKAGE] + MODELS:
        if not os.path.isfile(path):
            fail("input " + path + " is missing")
    partitions = count_instances(args.top_netlist, r"^\s*ecs_partition\s")
    macros = count_instances(args.partition_netlist, r"^\s*fakeregfile_128x64\s")
    say("%s places %d partitions, %s places %d macros" % (args.top_netlist, partitions, args.partition_netlist, macros))
    if partitions != PARTITIONS or macros != MACROS:
        fail("expected %d partitions and %d macros in each" % (PARTITIONS, MACROS))

    runs = []
    for name in [name for name in args.runs.split(",") if name]:
        if name not in RUNS:
            fail("unknown run " + name)
        runs.append((name,) + RUNS[name])
    for path in args.case:
        runs.append((os.path.splitext(os.path.basename(path))[0],) + read_case(path))
    if not runs:
        fail("no run selected")

    # Build once for every run
    os.makedirs(args.work, exist_ok=True)
    cells = kit_models.flavour_copies(os.path.join(args.work, "cells"), kit_models.COMBINATIONAL + ("empty.v",))
    models = [power_up_models(os.path.join(args.work, "cells"))] + MODELS[1:]
    image = build(args, [PACKAGE, BENCH, args.top_netlist, args.partition_netlist] + cells + models)

    # Simulate and judge each run
    finished = simulate(args, image, runs)
    failures = []
    for name, _, expected in runs:
        status, log_path, elapsed = finished[name]
        if not judge(name, expected, status, log_path, elapsed):
            failures.append(name)

    say("%.0f s in all" % (time.time() - started))
    if failures:
        fail("failed runs: " + ", ".join(failures))
    say("PASS")


if __name__ == "__main__":
    main()
