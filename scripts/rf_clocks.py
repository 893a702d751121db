#!/usr/bin/env python3
import argparse
import json
import re
import shlex
import sys
from pathlib import Path

from scan_shift import read_cells, run, wrappers

SUMMARY = re.compile(r"RF CLOCKS (\S+): wclk (\d+) edges, (\d+) needed, (\d+) unknown; "
                     r"rclk (\d+) edges, (\d+) needed, (\d+) unknown; last unknown at ([\d.]+) ns$")
EDGE_ERROR = re.compile(r"[wr]clk rising edge at .* with (wen|ren)_in low")


def read_log(lines, macros, settle_ns):
    """The misses of one case's log, and its clock counts summed over the register files."""
    misses = []
    counts = {}
    errors = 0
    for line in lines:
        text = line.strip()
        if "RF CLOCKS" in text:
            match = SUMMARY.search(text)
            if not match:
                misses.append("unparsed summary: %s" % text)
                continue
            path = match.group(1)
            numbers = [int(value) for value in match.groups()[1:7]]
            last_unknown = float(match.group(8))
            if path in counts:
                misses.append("two summaries for %s" % path)
            counts[path] = numbers
            if numbers[0] != numbers[1] + numbers[2] or numbers[3] != numbers[4] + numbers[5]:
                misses.append("%s: wclk %d edges for %d writes and %d unknown, rclk %d edges for %d reads and %d "
                              "unknown" % (path, *numbers))
            if last_unknown >= settle_ns:
                misses.append("%s: a clock edge with its enable unknown at %.3f ns" % (path, last_unknown))
        elif EDGE_ERROR.search(text):
            errors += 1
    if errors:
        misses.append("%d clock edges with the enable low" % errors)
    if len(counts) != macros:
        misses.append("%d register-file summaries, %d expected" % (len(counts), macros))
    verdicts = [text for text in lines if text.startswith("BENCH ")]
    if not verdicts or verdicts[-1].strip() != "BENCH PASS" or any("BENCH FAIL" in text for text in verdicts):
        misses.append("the bench did not end with BENCH PASS")
    totals = [sum(numbers[index] for numbers in counts.values()) for index in (0, 1, 3, 4)]
    return misses, totals


def main():
    parser = argparse.ArgumentParser(description="Runs a level's bench with the register-file clock checker bound "
                                                 "into every macro, and compares each macro's clock edges with its "
                                                 "writes and reads.")
    parser.add_argument("--design", required=True, help="the level's description (JSON)")
    parser.add_argument("--checker", required=True, help="bench file with the checker and its bind")
    parser.add_argument("--macros", type=int, required=True, help="register files in the level")
    parser.add_argument("--cells", required=True, help="folder of the kit's cell models")
    parser.add_argument("--models", nargs="*", default=[], help="macro models")
    parser.add_argument("--out", required=True)
    parser.add_argument("--simulate", required=True,
                        help="simulator command, with {files}, {top} and {plusargs} standing for its inputs")
    parser.add_argument("--settle-ns", type=float, required=True,
                        help="time from which every clock edge must meet a known enable")
    parser.add_argument("--timeout", type=int, default=600, help="seconds for each case")
    args = parser.parse_args()

    design = json.loads(Path(args.design).read_text())
    bench = design["bench"]
    sources = [Path(name) for name in design["files"]]
    files = sources + [Path(name) for name in bench["files"]] + [Path(args.checker)] + [Path(m) for m in args.models]
    for path in files:
        if not path.is_file():
            sys.exit("missing input %s" % path)
    period = design["clocks"][0]["period_ns"]

    # CELL MODELS
    # The RTL instantiates some kit cells by name (the clock gates' ICG).
    masters = set()
    for path in sources:
        masters |= set(re.findall(r"^\s*(\w+_ASAP7_75t_(?:L|SL|R))\s", path.read_text(), re.M))
    if not masters:
        sys.exit("no kit cell found in the RTL")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "cells.v").write_text(wrappers(masters, read_cells(args.cells)))
    files += [out / "cells.v"] + sorted(Path(args.cells).glob("asap7sc7p5t_*.v"))

    # CASES
    failed = []
    for plusarg in bench["plusargs"]:
        name = plusarg.split("=", 1)[-1]
        case_out = out / name
        case_out.mkdir(exist_ok=True)
        (case_out / "files.f").write_text("".join("%s\n" % path.resolve() for path in files))
        words = {"{files}": str(case_out / "files.f"), "{top}": bench["top"]}
        command = []
        for word in shlex.split(args.simulate):
            if word == "{plusargs}":
                command += [plusarg, "+period_ns=%g" % period]
            else:
                command.append(words.get(word, word))
        status, lines = run(command, case_out, args.timeout)
        misses, totals = read_log(lines, args.macros, args.settle_ns)
        if status:
            misses.append("simulator exit %d" % status)
        print("RF CLOCKS CASE %s: wclk %d edges for %d writes, rclk %d edges for %d reads, %s"
              % (name, *totals, "pass" if not misses else "FAIL"), flush=True)
        for miss in misses[:20]:
            print("  %s" % miss)
        if misses:
            failed.append(name)
    if failed:
        sys.exit("register-file clock check failed in %d of %d cases: %s"
                 % (len(failed), len(bench["plusargs"]), " ".join(failed)))
    print("register-file clock check passed in %d cases" % len(bench["plusargs"]))


if __name__ == "__main__":
    main()
