#!/usr/bin/env python3
import argparse
import math
import os
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

REPORTS = ("annotation.rpt", "check_setup.rpt", "constraints.sdc", "setup.rpt", "hold.rpt", "clock_latency.rpt",
           "clock_pins.rpt", "log.txt")
SLACK_MATCH = 0.011
LATENCY_MATCH = 0.011
CLASSES = ("top", "partitions", "macros")

OWN_LINES = [
    ("session", re.compile(r"session (\S+) (\S+)$")),
    ("copies", re.compile(r"copies((?: \S+)*)$")),
    ("unannotated", re.compile(r"unannotated (\d+) loaded (\d+)$")),
    ("unannotated load", re.compile(r"unannotated load (\S+)$")),
    ("worst", re.compile(r"worst slack (max|min) (\S+)$")),
    ("tns", re.compile(r"tns (max|min) (\S+)$")),
    ("arrival", re.compile(r"arrival (\S+) (\S+) pins (\d+) min (\S+) mean (\S+) max (\S+)$")),
    ("unclocked pin", re.compile(r"unclocked pin (\S+)$")),
    ("unclocked", re.compile(r"unclocked (\d+)$")),
    ("finished", re.compile(r"finished$")),
]


class Session:
    def __init__(self, mode, corner, folder):
        self.mode = mode
        self.corner = corner
        self.folder = folder
        self.problems = []
        self.slack = {}
        self.tns = {}
        self.paths = {"max": [], "min": []}
        self.arrivals = {}
        self.seconds = None

    def passed(self):
        slacks = [self.slack.get(side) for side in ("max", "min")]
        return not self.problems and all(slack is not None and slack >= 0 for slack in slacks)


# INPUTS
def expand(template, mode, corner):
    return os.path.abspath(template.replace("{mode}", mode).replace("{corner}", corner))


def session_inputs(args, sdcs, mode, corner):
    return {
        "MODE": mode,
        "CORNER": corner,
        "TOP_CELL": args.top_cell,
        "PORT_CELL": args.port_cell,
        "TOP_NETLIST": expand(args.top_netlist, mode, corner),
        "PORT_NETLIST": expand(args.port_netlist, mode, corner),
        "TOP_SPEF": expand(args.top_spef, mode, corner),
        "PORT_SPEF": expand(args.port_spef, mode, corner),
        "LIB_FILES": " ".join(expand(lib, mode, corner) for lib in args.libs),
        "SDC_FILES": " ".join(expand(sdc, mode, corner) for sdc in sdcs),
        "MACRO_CELL": args.macro_cell,
        "PATHS": str(args.paths),
    }


def missing_files(inputs):
    files = [inputs[name] for name in ("TOP_NETLIST", "PORT_NETLIST", "TOP_SPEF", "PORT_SPEF")]
    files += inputs["LIB_FILES"].split() + inputs["SDC_FILES"].split()
    return [path for path in files if not os.path.isfile(path)]


# RUN
def run(command, env, log_path, timeout):
    """How the session ended: 'exit 0' is the one good end."""
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=env, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return "timed out after %d s" % timeout
        except BaseException:
            os.killpg(process.pid, signal.SIGKILL)
            raise
    if code < 0:
        return "killed by %s" % signal.Signals(-code).name
    return "exit %d" % code


# LOG
def number(session, text, what):
    try:
        value = float(text)
    except ValueError:
        value = math.nan
    if not math.isfinite(value):
        session.problems.append("%s is %s, not a number" % (what, text))
        return None
    return value


def read_log(session, path, accepted, partitions):
    seen = {}
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if not line.strip() or any(pattern.search(line) for pattern in accepted):
            continue
        for name, pattern in OWN_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            session.problems.append("log line %d not understood: %s" % (line_number, line[:160]))
            continue
        seen[name] = seen.get(name, 0) + 1
        if name == "session" and match.groups() != (session.mode, session.corner):
            session.problems.append("log is of session %s %s" % match.groups())
        elif name == "copies" and match.group(1).split() != sorted(partitions):
            session.problems.append("partition copies in the netlist: %s, expected %s"
                                    % (match.group(1).strip() or "none", " ".join(sorted(partitions))))
        elif name == "unannotated" and int(match.group(2)):
            session.problems.append("%s loaded nets have no parasitics" % match.group(2))
        elif name == "unannotated load":
            session.problems.append("no parasitics on the net of %s" % match.group(1))
        elif name == "worst":
            session.slack[match.group(1)] = number(session, match.group(2), "worst %s slack" % match.group(1))
        elif name == "tns":
            session.tns[match.group(1)] = number(session, match.group(2), "%s tns" % match.group(1))
        elif name == "arrival":
            clock, group, pins = match.group(1), match.group(2), int(match.group(3))
            if (clock, group) in session.arrivals:
                session.problems.append("log repeats the %s arrival at %s" % (clock, group))
            figures = [number(session, text, "%s %s arrival %s" % (clock, group, label))
                       for text, label in zip(match.groups()[3:], ("min", "mean", "max"))]
            session.arrivals[(clock, group)] = (pins, *figures)
        elif name == "unclocked pin":
            session.problems.append("no clock rises at %s" % match.group(1))
        elif name == "unclocked" and int(match.group(1)):
            session.problems.append("%s clock pins have no rise arrival" % match.group(1))

    for name in ("session", "copies", "unannotated", "unclocked", "finished"):
        if seen.get(name, 0) != 1:
            session.problems.append("log has %d '%s' lines, expected 1" % (seen.get(name, 0), name))
    for side in ("max", "min"):
        if side not in session.slack:
            session.problems.append("no worst %s slack in the log" % side)
        if side not in session.tns:
            session.problems.append("no %s tns in the log" % side)
    if seen.get("worst", 0) > 2 or seen.get("tns", 0) > 2:
        session.problems.append("log repeats a worst slack or tns line")


# REPORTS
def read_paths(session, path, side):
    if not path.is_file():
        session.problems.append("%s is missing" % path.name)
        return
    text = path.read_text(errors="replace")
    blocks = re.split(r"^(?=Startpoint: )", text, flags=re.M)
    if blocks[0].strip():
        session.problems.append("%s starts with text outside any path" % path.name)
    for block in blocks[1:]:
        start = re.search(r"^Startpoint: (\S+)", block, re.M)
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        kind = re.search(r"^Path Type: (\w+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.M)
        if not (start and end and kind and slack):
            first = block.splitlines()[0]
            session.problems.append("%s: a path can't be read (%s)" % (path.name, first[:120]))
            continue
        if kind.group(1) != side:
            session.problems.append("%s holds a %s path" % (path.name, kind.group(1)))
        value = float(slack.group(1))
        if (value < 0) != (slack.group(2) == "VIOLATED"):
            session.problems.append("%s: slack %s marked %s" % (path.name, slack.group(1), slack.group(2)))
        session.paths[side].append((value, start.group(1), end.group(1)))
    if not session.paths[side]:
        session.problems.append("%s has no path" % path.name)
        return
    session.paths[side].sort()
    worst = session.slack.get(side)
    if worst is not None and abs(session.paths[side][0][0] - worst) > SLACK_MATCH:
        session.problems.append("%s: worst path slack %.2f differs from the worst slack %.2f"
                                % (path.name, session.paths[side][0][0], worst))


def read_checks(session, folder):
    path = folder / "check_setup.rpt"
    if not path.is_file():
        session.problems.append("check_setup.rpt is missing")
        return
    lines = [line.strip() for line in path.read_text(errors="replace").splitlines() if line.strip()]
    for line in lines[:10]:
        session.problems.append("check_setup: %s" % line)
    if len(lines) > 10:
        session.problems.append("check_setup: %d more lines" % (len(lines) - 10))
    annotation = folder / "annotation.rpt"
    if not annotation.is_file() or not re.search(r"^Found \d+ unannotated drivers", annotation.read_text(), re.M):
        session.problems.append("annotation.rpt is missing or has no count")


# CLOCK ARRIVALS
def expected_arrivals(specs, partitions):
    """{clock: groups} from CLOCK:CLASS,... entries, with 'all' and, inside the partitions, each copy."""
    expected = {}
    for spec in specs:
        clock, _, names = spec.partition(":")
        classes = names.split(",") if names else []
        unknown = [name for name in classes if name not in CLASSES]
        if not clock or not classes or unknown:
            sys.exit("--arrivals %s: give CLOCK:CLASS,... with classes from %s" % (spec, ", ".join(CLASSES)))
        copies = list(partitions) if {"partitions", "macros"} & set(classes) else []
        expected[clock] = classes + ["all"] + copies
    return expected


def read_latency(session, path):
    """{clock: (min, max)} of the rise -> rise latency in the timer's own report."""
    if not path.is_file():
        session.problems.append("%s is missing" % path.name)
        return {}
    found = {}
    for block in re.split(r"^Clock ", path.read_text(errors="replace"), flags=re.M)[1:]:
        clock = block.split()[0]
        rise = block.split("fall -> fall")[0]
        latency = re.search(r"^\s*(-?[\d.]+)\s+(-?[\d.]+) latency$", rise, re.M)
        if "rise -> rise" not in rise or not latency:
            session.problems.append("%s: no rise latency of %s" % (path.name, clock))
            continue
        found[clock] = (float(latency.group(1)), float(latency.group(2)))
    return found


def check_arrivals(session, expected, folder):
    for clock, groups in expected.items():
        for group in groups:
            if (clock, group) not in session.arrivals:
                session.problems.append("no %s arrival at %s clock pins in the log" % (clock, group))
    for (clock, group), (pins, least, mean, most) in sorted(session.arrivals.items()):
        if group not in expected.get(clock, []):
            session.problems.append("%s reaches %s clock pins, which are not expected" % (clock, group))
        if pins == 0:
            session.problems.append("%s arrival at %s counts no pin" % (clock, group))
        if None not in (least, mean, most) and not least <= mean <= most:
            session.problems.append("%s arrival at %s: mean %.2f outside %.2f to %.2f"
                                    % (clock, group, mean, least, most))

    # The timer's report covers the register clock pins, a subset of 'all' without the macros' write clocks.
    latency = read_latency(session, folder / "clock_latency.rpt")
    for clock in expected:
        figures = session.arrivals.get((clock, "all"))
        if clock not in latency:
            session.problems.append("clock_latency.rpt has no %s" % clock)
        elif figures and None not in figures:
            least, most = latency[clock]
            if figures[1] > least + LATENCY_MATCH or figures[3] < most - LATENCY_MATCH:
                session.problems.append("%s arrival %.2f to %.2f does not cover the timer's latency %.2f to %.2f"
                                        % (clock, figures[1], figures[3], least, most))


# SUMMARY
def figure(value):
    return "-" if value is None else "%.2f" % value


def arrival_table(sessions, expected, copies):
    """Insertion delay by class: min is the earliest early arrival, max the latest late one, skew their difference."""
    rows = [("mode", "corner", "clock", "class", "pins", "min ps", "mean ps", "max ps", "skew ps")]
    for session in sessions:
        for clock, groups in expected.items():
            for group in groups:
                if (clock, group) not in session.arrivals or not (copies or group in CLASSES + ("all",)):
                    continue
                pins, least, mean, most = session.arrivals[(clock, group)]
                skew = None if None in (least, most) else most - least
                rows.append((session.mode, session.corner, clock, group, str(pins), figure(least), figure(mean),
                             figure(most), figure(skew)))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.rjust(width) if column >= 4 else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def summary(sessions, paths, expected):
    rows = [("mode", "corner", "setup ps", "setup tns", "hold ps", "hold tns", "seconds", "result")]
    for session in sessions:
        rows.append((session.mode, session.corner, figure(session.slack.get("max")), figure(session.tns.get("max")),
                     figure(session.slack.get("min")), figure(session.tns.get("min")),
                     "-" if session.seconds is None else "%.0f" % session.seconds,
                     "pass" if session.passed() else "FAIL"))
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    lines = ["  ".join(cell.rjust(width) if column >= 2 and column < 7 else cell.ljust(width)
                       for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]
    lines += [""] + arrival_table(sessions, expected, False)

    for session in sessions:
        lines += ["", "%s %s" % (session.mode, session.corner)]
        for side, label in (("max", "setup"), ("min", "hold")):
            for slack, start, end in session.paths[side][:paths]:
                lines.append("  %-5s %9.2f  %s -> %s" % (label, slack, start, end))
        for side, label in (("max", "setup"), ("min", "hold")):
            if session.slack.get(side) is not None and session.slack[side] < 0:
                lines.append("  FAIL: negative %s slack" % label)
        lines += ["  FAIL: %s" % problem for problem in session.problems]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description="Times the top with every partition copy flattened in, one session "
                                                 "per mode and corner, measures the clock arrivals at both levels, "
                                                 "and fails on negative slack or any gap.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command line of one session; its inputs come in the environment")
    parser.add_argument("--top-cell", default="bsa_top")
    parser.add_argument("--port-cell", default="bsa_port")
    parser.add_argument("--macro-cell", default="fakeregfile_64x64", help="register file inside the partition")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-spef", required=True, help="{corner} stands for the corner's name")
    parser.add_argument("--port-spef", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--mode", nargs="+", action="append", required=True, metavar=("NAME", "SDC"),
                        help="a mode's name and its SDC files, read in this order")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--partitions", nargs="+", required=True, help="instances of the partition in the top")
    parser.add_argument("--arrivals", nargs="+", required=True, metavar="CLOCK:CLASS,...",
                        help="clock and the classes of clock pins it must reach: %s" % ", ".join(CLASSES))
    parser.add_argument("--paths", type=int, default=3, help="worst paths listed per session and side")
    parser.add_argument("--timeout", type=int, default=900, help="seconds per session")
    parser.add_argument("--accept", action="append", default=[], help="regular expression of a log line to pass over")
    args = parser.parse_args()

    # The session runs in a process group of its own, so an interrupt reaches it only through this handler.
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))

    out = Path(args.out)
    command = shlex.split(args.run)
    accepted = [re.compile(pattern) for pattern in args.accept]
    expected = expected_arrivals(args.arrivals, args.partitions)
    sessions = []
    for mode, *sdcs in args.mode:
        if not sdcs:
            sys.exit("mode %s has no SDC" % mode)
        for corner in args.corners:
            folder = out / mode / corner
            folder.mkdir(parents=True, exist_ok=True)
            for name in REPORTS:
                (folder / name).unlink(missing_ok=True)
            session = Session(mode, corner, folder)
            sessions.append(session)

            # INPUTS
            inputs = session_inputs(args, sdcs, mode, corner)
            missing = missing_files(inputs)
            session.problems += ["missing input %s" % path for path in missing]
            if missing:
                print("%s %s: not run, %d inputs missing" % (mode, corner, len(missing)), flush=True)
                continue

            # SESSION
            env = dict(os.environ, OUT=str(folder.resolve()), **inputs)
            start = time.time()
            end = run(command, env, folder / "log.txt", args.timeout)
            session.seconds = time.time() - start
            print("%s %s: %.0f s, %s" % (mode, corner, session.seconds, end), flush=True)
            if end != "exit 0":
                session.problems.append("session ended: %s" % end)

            # RESULTS
            read_log(session, folder / "log.txt", accepted, args.partitions)
            read_paths(session, folder / "setup.rpt", "max")
            read_paths(session, folder / "hold.rpt", "min")
            read_checks(session, folder)
            check_arrivals(session, expected, folder)

    (out / "clock_arrival.txt").write_text("\n".join(arrival_table(sessions, expected, True)) + "\n")
    text = summary(sessions, args.paths, expected)
    (out / "summary.txt").write_text(text)
    sys.stdout.write(text)
    failed = [session for session in sessions if not session.passed()]
    print("%d passed, %d failed" % (len(sessions) - len(failed), len(failed)))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
