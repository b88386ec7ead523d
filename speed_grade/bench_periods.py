#!/usr/bin/env python3
"""Run bench runs of a design file at several clk_sym periods and seeds, and judge each.

The bench and the design come from a sign-off design file (paths from the project's root). The simulator's
command comes from the make include of the tools (BENCH_SIM) with {seed} in it; this script adds the file
list, the bench's top and the plusargs '+test=NAME +period_ns=P' (last, as the sign-off adds the period).

A run passes when its log has a line 'BENCH PASS', no line with 'BENCH FAIL' and the command exits with 0.
With --expect-fail TEXT every run must instead fail, with TEXT in a 'BENCH FAIL' line: the bad input of a
check that must still fail. Every run's log stays in --out, and --table gets one line a run with the bench's
own summary lines (the workload's and the in-flight case's); --same-as compares the workload's with another
table's, run by run.
A missing log, a crash, a time-out or an unread line is a failure, never a pass.
"""
import argparse
import concurrent.futures
import json
import os
import re
import shlex
import subprocess
import sys

SUMMARY = re.compile(r"^(workload: .*|inflight: .*|FIGURE .*|LLR_LIMIT in flight: .*)$")


def periods(text):
    values = []
    for part in text.split(","):
        if ":" in part:
            first, last, step = (int(round(float(v) * 1000)) for v in part.split(":"))
            values += [p / 1000 for p in range(first, last + 1, step)]
        else:
            values.append(float(part))
    return values


def file_list(design, out, rtl_from=None):
    entry = json.load(open(design))
    rtl = json.load(open(rtl_from))["files"] if rtl_from else entry["files"]
    files = rtl + entry["bench"]["files"]
    for name in files:
        if not os.path.isfile(name):
            sys.exit("bench_periods: %s (from %s) is missing" % (name, design))
    path = os.path.abspath(os.path.join(out, "files.f"))
    with open(path, "w") as handle:
        for name in entry["inc"] + entry["bench"]["inc"]:
            handle.write("+incdir+%s\n" % os.path.abspath(name))
        handle.write("\n".join(os.path.abspath(name) for name in files) + "\n")
    return path, entry["bench"]["top"], [p.split("=", 1)[1] for p in entry["bench"]["plusargs"]]


def run(job):
    command, cwd, log, timeout = job
    try:
        result = subprocess.run(command, cwd=cwd, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout)
        text, code = result.stdout, result.returncode
    except subprocess.TimeoutExpired as error:
        text, code = (error.stdout or b"").decode(errors="replace") + "\nTIME-OUT\n", -1
    with open(log, "w") as handle:
        handle.write(text)
    return text, code


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--design", required=True)
    parser.add_argument("--command", required=True, help="simulator command with {seed} and {cache}")
    parser.add_argument("--tests", default="all", help="comma-separated test names, or all of the design's runs")
    parser.add_argument("--periods", required=True, help="P, or FIRST:LAST:STEP in ns, comma-separated")
    parser.add_argument("--seeds", default="1")
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl-from", default=None, help="another design file whose RTL the bench runs on")
    parser.add_argument("--cwd", default=".", help="folder to run from (default: the project's root)")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--timeout", type=int, default=300)
    parser.add_argument("--expect-fail", default=None)
    parser.add_argument("--table", default=None)
    parser.add_argument("--same-as", default=None, help="a table whose workload summary must match, run by run")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    files, top, design_tests = file_list(args.design, args.out, args.rtl_from)
    tests = design_tests if args.tests == "all" else args.tests.split(",")
    for test in tests:
        if test not in design_tests:
            sys.exit("bench_periods: run test=%s is not in %s" % (test, args.design))
    cache = os.path.abspath(os.path.join(args.out, "cache"))
    seeds = [int(s) for s in args.seeds.split(",")]
    keys, jobs = [], []
    for test in tests:
        for period in periods(args.periods):
            for seed in seeds:
                log = os.path.abspath(os.path.join(args.out, "test=%s,period=%.3f,seed=%d.log" % (test, period, seed)))
                command = shlex.split(args.command.format(seed=seed, cache=cache)) + [
                    "-f", files, "--top", top, "+test=%s" % test, "+period_ns=%.3f" % period]
                keys.append((test, "%.3f" % period, seed))
                jobs.append((command, args.cwd, log, args.timeout))
    with open(os.path.join(args.out, "command.txt"), "w") as handle:
        handle.write("cd %s && %s\n" % (os.path.abspath(args.cwd), shlex.join(jobs[0][0])))

    failed, rows = 0, []
    # the first run alone builds the cache that the others share
    results = [run(jobs[0])]
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results += list(pool.map(run, jobs[1:]))
    for (test, period, seed), (text, code) in zip(keys, results):
        lines = text.splitlines()
        passed = code == 0 and "BENCH PASS" in lines and not any("BENCH FAIL" in line for line in lines)
        summary = [line.strip() for line in lines if SUMMARY.match(line.strip())]
        if args.expect_fail is None:
            ok = passed
            verdict = "PASS" if ok else "FAIL"
        else:
            ok = not passed and any("BENCH FAIL" in line and args.expect_fail in line for line in lines)
            verdict = "FAILS AS EXPECTED" if ok else "FAIL (expected '%s')" % args.expect_fail
        failure = next((line.strip() for line in lines if "BENCH FAIL" in line), "")
        rows.append("%s\t%s\t%d\t%s\t%s" % (test, period, seed, verdict, " | ".join(summary)))
        print("%-18s test=%-10s period %s ns seed %d%s" % (verdict, test, period, seed,
                                                           ("  " + failure) if failure else ""))
        failed += not ok
    if args.table:
        with open(args.table, "w") as handle:
            handle.write("\n".join(rows) + "\n")
    if args.same_as:
        reference = {}
        for line in open(args.same_as):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5:
                sys.exit("bench_periods: unread line in %s: %r" % (args.same_as, line))
            reference[tuple(fields[:3])] = fields[4]
        compared = 0
        for row in rows:
            fields = row.split("\t")
            key = tuple(fields[:3])
            if fields[0] != "workload":
                continue
            compared += 1
            if key not in reference:
                print("FAIL %s: no run in %s" % (" ".join(key), args.same_as))
                failed += 1
            elif not fields[4] or reference[key] != fields[4]:
                print("FAIL %s: workload summary differs or is missing:\n  %s\n  %s" % (" ".join(key), fields[4],
                                                                                       reference[key]))
                failed += 1
            else:
                print("SAME workload summary at %s ns seed %s: %s" % (key[1], key[2], fields[4]))
        if compared == 0:
            print("FAIL --same-as: no workload run to compare")
            failed += 1
    print("%d runs, %d failed" % (len(rows), failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
