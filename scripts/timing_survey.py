#!/usr/bin/env python3
import argparse
import fnmatch
import json
import os
import re
import shlex
import signal
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

LEVELS = ("port", "top", "flat")
SLACK_MATCH = 0.011
PATH_MATCH = 0.011

# CLASSES
# Table order
CLASSES = ("detector", "buffer read and bank mux", "aligner shifter", "launcher and lane outputs", "port inputs",
           "feedthrough", "register port", "grant windows", "statistics", "partition boundary", "scan and reset",
           "unclassified")

MODULES = {
    "u_detect": "detector",
    "u_buffer": "buffer read and bank mux",
    "u_align": "aligner shifter",
    "u_launch": "launcher and lane outputs",
    "u_feedthrough": "feedthrough",
    "u_regport": "register port",
    "u_regfile": "register port",
    "u_grant": "grant windows",
    "u_stats": "statistics",
    "u_capture": "port inputs",
}
RESET_MODULES = ("u_reset", "u_reset_smp", "u_reset_cfg")
OUTPUT_PORTS = (("lane*", "launcher and lane outputs"), ("ft_out*", "feedthrough"), ("mac_*", "grant windows"),
                ("cfg_*", "register port"))
TIMED_INPUTS = ("rx*", "ft_in*", "mac_*", "lane*_ready", "win_*", "ctl_*")
SCAN_RESET_INPUTS = ("scan_in*", "rst*")


class End:
    """One side of a path: a port, a partition pin at the top, or a pin inside the top or a partition copy."""

    def __init__(self, pin, cell, port, partitions, partition_cell):
        self.pin = pin
        self.cell = cell
        self.port = port
        self.copy = None
        self.local = pin
        head, slash, rest = pin.partition("/")
        if slash and head in partitions and cell != partition_cell:
            self.copy, self.local = head, rest
        self.on_partition = cell == partition_cell
        self.instance = None if port else self.local.rpartition("/")[0]
        self.module = None if port or self.on_partition else self.instance.split(".")[0]
        self.pin_name = self.local.rpartition("/")[2]


def matches(name, patterns):
    bare = re.sub(r"\[\d+\]$", "", name)
    return any(fnmatch.fnmatchcase(bare, pattern) for pattern in patterns)


def classify(row, level, macro_cell):
    """The class of one endpoint's worst path. The first rule that holds wins:
    1. scan and reset: from a scan or reset input port, to a scan output port or a register's scan input (SI), a
       recovery or removal check, or either end in a reset synchronizer;
    2. register port: either end in u_regport or u_regfile, or at a cfg_* port, or the path crosses clocks;
    3. port inputs: from a timed input port (rx*, ft_in*, mac_*, lane*_ready, win_*, ctl_*);
    4. partition boundary: in the partition, to a status output (st_*), which the top's budget splits at half the
       period; at the top and flat, either end on a partition's pin, or the ends in different copies or in a copy and
       the top;
    5. buffer read and bank mux: from a register file's output;
    6. by the endpoint's module, or the class of its output port;
    7. by the startpoint's module, where the rx capture stage (u_capture) counts with the port inputs;
    8. partition boundary: either end a status register (st_*) of the partition;
    9. unclassified."""
    start, end = row["start"], row["end"]
    if ((start.port and matches(start.pin, SCAN_RESET_INPUTS)) or (end.port and matches(end.pin, ("scan_out*",)))
            or (not end.port and end.pin_name == "SI") or row["role"] in ("recovery", "removal")
            or start.module in RESET_MODULES or end.module in RESET_MODULES):
        return "scan and reset"
    if ("register port" in (MODULES.get(start.module), MODULES.get(end.module))
            or (start.port and matches(start.pin, ("cfg_*",))) or (end.port and matches(end.pin, ("cfg_*",)))
            or ("-" not in (row["launch"], row["capture"]) and row["launch"] != row["capture"])):
        return "register port"
    if start.port and matches(start.pin, TIMED_INPUTS):
        return "port inputs"
    if level == "port" and end.port and matches(end.pin, ("st_*",)):
        return "partition boundary"
    if level != "port" and (start.on_partition or end.on_partition or start.copy != end.copy):
        return "partition boundary"
    if start.cell == macro_cell:
        return "buffer read and bank mux"
    if end.port:
        for pattern, name in OUTPUT_PORTS:
            if matches(end.pin, (pattern,)):
                return name
    for side in (end, start):
        if side.module in MODULES:
            return MODULES[side.module]
    if any(side.module and fnmatch.fnmatchcase(side.module, "st_*") for side in (start, end)):
        return "partition boundary"
    return "unclassified"


# SESSIONS
class Session:
    def __init__(self, level, constraints, corner, side, folder, kind="survey"):
        self.level = level
        self.constraints = constraints
        self.corner = corner
        self.side = side
        self.folder = folder
        self.kind = kind
        self.swaps = None
        self.before = None
        self.rounds = []
        self.remaining = None
        self.applied = None
        self.collected = {}
        self.swapped = []
        self.leakage = None
        self.problems = []
        self.runs = []
        self.worst = None
        self.tns = None
        self.violations = None
        self.endpoints = {}
        self.classes = {}
        self.paths = {}
        self.warnings = {}

    @property
    def name(self):
        if self.kind == "power":
            return "%s %s %s leakage" % (self.level, self.constraints, self.corner)
        text = "%s %s %s %s" % (self.level, self.constraints, self.corner, "setup" if self.side == "max" else "hold")
        return text + " swapped" if self.kind in ("swap", "apply") else text


def session_inputs(args, session, sdcs):
    corner = session.corner
    libs = [expand(lib, corner) for lib in args.libs]
    inputs = {
        "LEVEL": session.level,
        "CONSTRAINTS": session.constraints,
        "CORNER": corner,
        "SIDE": session.side,
        "PARTITION_CELL": args.partition_cell,
        "SDC_FILES": " ".join(os.path.abspath(sdc) for sdc in sdcs[session.level]),
    }
    if session.level == "port":
        inputs.update(DEF_FILE=os.path.abspath(args.port_def), LEF_FILES=" ".join(map(os.path.abspath, args.lefs)),
                      SPEF_FILE=expand(args.port_spef, corner))
    elif session.level == "top":
        if corner not in args.views:
            raise SystemExit("--views has no partition view for %s" % corner)
        libs.append(os.path.abspath(args.views[corner]))
        inputs.update(DEF_FILE=os.path.abspath(args.top_def),
                      LEF_FILES=" ".join(map(os.path.abspath, args.lefs + args.top_lefs)),
                      SPEF_FILE=expand(args.top_spef, corner))
    else:
        inputs.update(NETLIST_FILES=" ".join(map(os.path.abspath, (args.port_netlist, args.top_netlist))),
                      TOP_CELL=args.top_cell, SPEF_FILE=expand(args.top_spef, corner),
                      PARTITION_SPEF=expand(args.port_spef, corner))
    inputs["LIB_FILES"] = " ".join(libs)
    return inputs


def expand(template, corner):
    return os.path.abspath(template.replace("{corner}", corner))


def missing_files(inputs):
    names = ("DEF_FILE", "SPEF_FILE", "PARTITION_SPEF")
    files = [inputs[name] for name in names if name in inputs]
    for name in ("LIB_FILES", "LEF_FILES", "NETLIST_FILES", "SDC_FILES"):
        files += inputs.get(name, "").split()
    return [path for path in files if not os.path.isfile(path)]


# RUN
def run(command, env, log_path, timeout):
    """(end, seconds, peak kB), where end 'exit 0' is the one good end."""
    start = time.time()
    with open(log_path, "w") as log:
        pid = os.posix_spawnp(command[0], command, env,
                              file_actions=[(os.POSIX_SPAWN_DUP2, log.fileno(), 1),
                                            (os.POSIX_SPAWN_DUP2, log.fileno(), 2)],
                              setsid=True)
    try:
        while True:
            done, status, usage = os.wait4(pid, os.WNOHANG)
            if done:
                break
            if time.time() - start > timeout:
                os.killpg(pid, signal.SIGKILL)
                os.wait4(pid, 0)
                return "timed out after %d s" % timeout, time.time() - start, None
            time.sleep(0.2)
    except BaseException:
        os.killpg(pid, signal.SIGKILL)
        os.wait4(pid, 0)
        raise
    seconds = time.time() - start
    if os.WIFSIGNALED(status):
        return "killed by %s" % signal.Signals(os.WTERMSIG(status)).name, seconds, usage.ru_maxrss
    return "exit %d" % os.WEXITSTATUS(status), seconds, usage.ru_maxrss


OWN_LINES = [
    ("session", re.compile(r"session (\S+) (\S+) (\S+) (max|min) (endpoints|paths|swap|power)$")),
    ("copies", re.compile(r"copies((?: \S+)*)$")),
    ("unannotated", re.compile(r"unannotated (\d+) loaded (\d+)$")),
    ("unannotated load", re.compile(r"unannotated load (\S+)$")),
    ("worst", re.compile(r"worst slack (max|min) (\S+)$")),
    ("tns", re.compile(r"tns (max|min) (\S+)$")),
    ("violations", re.compile(r"violations (max|min) (\d+)$")),
    ("endpoints", re.compile(r"endpoints (\d+)$")),
    ("paths", re.compile(r"paths (\d+)$")),
    ("finished", re.compile(r"finished$")),
    ("before", re.compile(r"before worst (\S+) tns (\S+) violations (\d+)$")),
    ("round", re.compile(r"round (\d+) endpoints (\d+) cells (\d+) swapped (\d+) worst (\S+) tns (\S+)$")),
    ("remaining", re.compile(r"remaining (\d+) of (\d+) cells on (\d+) endpoints after round (\d+)$")),
    ("applied", re.compile(r"applied (\d+) swaps$")),
    ("power", re.compile(r"power (\d+) instances$")),
]
STEP_LINES = {"endpoints": ["endpoints"], "paths": ["paths"], "swap": ["before", "remaining", "endpoints"],
              "power": ["applied", "power"]}
# The timer's own lines that carry no result
PASSED_OVER = re.compile(r"^(generated-by: |\[INFO |(read|wrote) \S+ (sha256=[0-9a-f]+ )?generated-by: )")
WARNING = re.compile(r"^\[WARNING (\S+)\]")


def read_log(session, path, step, partitions, applied=None):
    seen = {}
    for line_number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        line = line.rstrip()
        if not line.strip() or PASSED_OVER.match(line):
            continue
        warning = WARNING.match(line)
        if warning:
            session.warnings[warning.group(1)] = session.warnings.get(warning.group(1), 0) + 1
            continue
        for name, pattern in OWN_LINES:
            match = pattern.match(line)
            if match:
                break
        else:
            session.problems.append("%s log line %d not understood: %s" % (step, line_number, line[:160]))
            continue
        seen[name] = seen.get(name, 0) + 1
        if name == "session" and match.groups() != (session.level, session.constraints, session.corner,
                                                     session.side, step):
            session.problems.append("%s log is of session %s" % (step, " ".join(match.groups())))
        elif name == "copies":
            expected = sorted(partitions) if session.level != "port" else []
            if match.group(1).split() != expected:
                session.problems.append("partition copies %s, expected %s"
                                        % (match.group(1).strip() or "none", " ".join(expected) or "none"))
        elif name == "unannotated" and int(match.group(2)):
            session.problems.append("%s loaded nets have no parasitics" % match.group(2))
        elif name == "unannotated load":
            session.problems.append("no parasitics on the net of %s" % match.group(1))
        elif step in ("endpoints", "swap") and name == "worst" and match.group(1) == session.side:
            session.worst = number(session, match.group(2), "worst slack")
        elif step in ("endpoints", "swap") and name == "tns" and match.group(1) == session.side:
            session.tns = number(session, match.group(2), "tns")
        elif step in ("endpoints", "swap") and name == "violations" and match.group(1) == session.side:
            session.violations = int(match.group(2))
        elif name == "before":
            session.before = (number(session, match.group(1), "worst slack before the swap"),
                              number(session, match.group(2), "tns before the swap"), int(match.group(3)))
        elif name == "round":
            figures = [int(text) for text in match.groups()[:4]]
            session.rounds.append(dict(zip(("round", "endpoints", "cells", "swapped"), figures),
                                       worst=number(session, match.group(5), "worst slack of a round"),
                                       tns=number(session, match.group(6), "tns of a round")))
        elif name == "remaining":
            session.remaining = dict(zip(("candidates", "cells", "endpoints", "after"),
                                         [int(text) for text in match.groups()]))
        elif name == "applied" and applied is not None and int(match.group(1)) != applied:
            session.problems.append("%s pass applied %s swaps, the list holds %d" % (step, match.group(1), applied))
        elif name == "power" and applied is not None and int(match.group(1)) != applied:
            session.problems.append("power read on %s instances, the list holds %d" % (match.group(1), applied))
    needed = ["session", "copies", "unannotated", "worst", "tns", "violations"] + STEP_LINES[step] + ["finished"]
    if applied is not None and "applied" not in needed:
        needed.append("applied")
    for name in needed:
        if seen.get(name, 0) != 1:
            session.problems.append("%s log has %d '%s' lines, expected 1" % (step, seen.get(name, 0), name))


def number(session, text, what):
    try:
        return float(text)
    except ValueError:
        session.problems.append("%s is %s, not a number" % (what, text))
        return None


# ENDPOINTS
ENDPOINT_HEADER = "slack_ps role group end end_cell end_port start start_cell start_port launch capture".split()


def read_table(session, path, header):
    """(line number, fields) of each line of a tab-separated table below its header."""
    if not path.is_file():
        session.problems.append("%s is missing" % path.name)
        return None
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != header:
        session.problems.append("%s has no header" % path.name)
        return None
    rows = []
    for line_number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(header):
            session.problems.append("%s line %d can't be read: %s" % (path.name, line_number, line[:160]))
            continue
        rows.append((line_number, fields))
    return rows


def endpoint_row(session, fields, where, args):
    if fields[5] not in "01" or fields[8] not in "01":
        session.problems.append("%s can't be read: %s" % (where, "\t".join(fields)[:160]))
        return None
    row = dict(zip(ENDPOINT_HEADER, fields))
    try:
        row["slack"] = float(row["slack_ps"])
    except ValueError:
        session.problems.append("%s has slack %s" % (where, row["slack_ps"]))
        return None
    row["end"] = End(row["end"], row["end_cell"], row["end_port"] == "1", args.partitions, args.partition_cell)
    row["start"] = End(row["start"], row["start_cell"], row["start_port"] == "1", args.partitions,
                       args.partition_cell)
    return row


def read_endpoints(session, path, args):
    lines = read_table(session, path, ENDPOINT_HEADER)
    if lines is None:
        return
    for line_number, fields in lines:
        row = endpoint_row(session, fields, "%s line %d" % (path.name, line_number), args)
        if row is None:
            continue
        kept = session.endpoints.get(row["end"].pin)
        if kept is None or row["slack"] < kept["slack"]:
            session.endpoints[row["end"].pin] = row
    if not session.endpoints:
        session.problems.append("endpoints.tsv lists no endpoint")


def tally(session, macro_cell):
    for name in CLASSES:
        session.classes[name] = {"count": 0, "worst": None, "tns": 0.0, "failing": 0, "row": None}
    for row in session.endpoints.values():
        row["class"] = classify(row, session.level, macro_cell)
        entry = session.classes[row["class"]]
        entry["count"] += 1
        if entry["worst"] is None or row["slack"] < entry["worst"]:
            entry["worst"], entry["row"] = row["slack"], row
        if row["slack"] < 0:
            entry["tns"] += row["slack"]
            entry["failing"] += 1

    # Checks against the timer's own totals
    if not session.endpoints:
        return
    rows = session.endpoints.values()
    worst = min(row["slack"] for row in rows)
    failing = sum(1 for row in rows if row["slack"] < 0)
    tns = sum(row["slack"] for row in rows if row["slack"] < 0)
    if session.worst is not None and abs(worst - session.worst) > SLACK_MATCH:
        session.problems.append("worst endpoint %.3f differs from the timer's worst slack %.3f"
                                % (worst, session.worst))
    if session.tns is not None and abs(tns - session.tns) > 0.01 + 0.0005 * failing:
        session.problems.append("endpoints add up to tns %.3f, the timer has %.3f" % (tns, session.tns))
    if session.violations is not None and failing != session.violations:
        session.problems.append("%d failing endpoints, the timer counts %d" % (failing, session.violations))


# PATHS
ROW = re.compile(r"^\s*((?:-?\d+\.\d+|\d+)(?:\s+(?:-?\d+\.\d+|\d+))*)?\s*(?:([\^v])\s+)?(\S.*?)\s*$")
PIN = re.compile(r"^(\S+) \(([^()]+)\)$")


def parse_rows(lines, session, where):
    rows = []
    for line in lines:
        if not line.strip() or set(line.strip()) == {"-"}:
            continue
        match = ROW.match(line)
        if not match:
            session.problems.append("%s: row can't be read: %s" % (where, line.strip()[:120]))
            return None
        numbers = [float(text) for text in (match.group(1) or "").split()]
        text = match.group(3)
        pin = PIN.match(text)
        row = {"numbers": numbers, "text": text, "line": line.rstrip()}
        if pin and pin.group(2) == "net":
            row["kind"] = "net"
        elif pin and match.group(2):
            if len(numbers) not in (3, 5):
                session.problems.append("%s: pin row with %d figures: %s" % (where, len(numbers), text[:120]))
                return None
            row.update(kind="driver" if len(numbers) == 5 else "load", pin=pin.group(1), cell=pin.group(2),
                       delay=numbers[-2], time=numbers[-1])
        else:
            row.update(kind="label", delay=numbers[-2] if len(numbers) >= 2 else None,
                       time=numbers[-1] if numbers else None)
        rows.append(row)
    return rows


def read_path(block, session, pair, row):
    """The stages and the split of one path from report_checks."""
    where = "paths.rpt %s -> %s" % pair
    head = {}
    for key in ("Startpoint", "Endpoint", "Path Group", "Path Type"):
        match = re.search(r"^%s: (\S+)" % key, block, re.M)
        if not match:
            session.problems.append("%s: no %s line" % (where, key))
            return None
        head[key] = match.group(1)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", block, re.M)
    table = block.split("-" * 20, 1)
    if not slack or len(table) < 2 or "data arrival time" not in table[1] or "data required time" not in table[1]:
        session.problems.append("%s: report has no arrival, required time or slack" % where)
        return None
    arrival_text, required_text = table[1].split("data arrival time", 1)
    required_text = required_text.split("data required time", 1)[0]
    arrival = parse_rows(arrival_text.splitlines()[:-1], session, where)
    required = parse_rows(required_text.splitlines()[:-1], session, where)
    if arrival is None or required is None:
        return None

    path = {"start": pair[0], "end": pair[1], "group": head["Path Group"], "slack": float(slack.group(1)),
            "arrival": float(arrival_text.splitlines()[-1].split()[0]), "lines": block.rstrip().splitlines()}
    launch_edge = next((line["time"] for line in arrival if line["kind"] == "label"
                        and re.match(r"clock \S+ \((rise|fall) edge\)", line["text"])), 0.0)
    capture_edge = next((line["time"] for line in required if line["kind"] == "label"
                         and re.match(r"clock \S+ \((rise|fall) edge\)", line["text"])), None)

    # Launch
    external = next((index for index, line in enumerate(arrival) if line["text"] == "input external delay"), None)
    if row["start"].port and external is not None:
        first = external
        path["launch_kind"] = "input delay"
    else:
        first = next((index for index, line in enumerate(arrival)
                      if line["kind"] in ("driver", "load") and line["pin"] == pair[0]), None)
        if first is None:
            session.problems.append("%s: the startpoint's row is missing" % where)
            return None
        path["launch_kind"] = "clock to output"
    clock_pins = [line for line in arrival[:first] if line["kind"] in ("driver", "load")]
    path["launch_latency"] = clock_pins[-1]["time"] - launch_edge if clock_pins else None
    path["launch_delay"] = arrival[first]["delay"]
    path["launch_cell"] = arrival[first].get("cell", "port")

    # Data stages
    data = [line for line in arrival[first + 1:] if line["kind"] in ("driver", "load")]
    path["cells"] = [line for line in data if line["kind"] == "driver"]
    path["wire"] = sum(line["delay"] for line in data if line["kind"] == "load")
    if path["launch_kind"] == "input delay" and path["cells"] and path["cells"][0]["cell"] == "in":
        path["port_drive"] = path["cells"].pop(0)["delay"]
    else:
        path["port_drive"] = 0.0
    path["buffers"] = sum(line["delay"] for line in path["cells"] if re.match(r"(BUF|HB)", line["cell"]))
    path["logic"] = sum(line["delay"] for line in path["cells"]) - path["buffers"]

    # Capture
    capture_pins = [line for line in required if line["kind"] in ("driver", "load")]
    path["capture_latency"] = (capture_pins[-1]["time"] - capture_edge
                               if capture_pins and capture_edge is not None else None)
    labels = {line["text"]: line["delay"] for line in required if line["kind"] == "label" and line["delay"] is not None}
    path["labels"] = labels
    path["output_delay"] = -labels.get("output external delay", 0.0)
    path["check"] = next((-delay if session.side == "max" else delay for text, delay in labels.items()
                          if text.startswith("library") or "gating" in text), 0.0)
    if path["launch_latency"] is not None and path["capture_latency"] is not None:
        path["skew"] = path["capture_latency"] - path["launch_latency"]
    else:
        path["skew"] = None
    path["crpr"] = labels.get("clock reconvergence pessimism", 0.0)
    return path


def limiter(path, row, macro_cell):
    """The largest share of the data path: the port budget, the register file's access time, the logic, or the
    transport (wire and repeaters)."""
    start, end = row["start"], row["end"]
    budget = 0.0
    if path["launch_kind"] == "input delay":
        budget += path["launch_delay"] + path["port_drive"]
    if start.on_partition:
        budget += path["launch_delay"]
    budget += path["output_delay"]
    if end.on_partition:
        budget += path["check"]
    shares = {
        "port budget": budget,
        "macro access": path["launch_delay"] if start.cell == macro_cell else 0.0,
        "logic depth": path["logic"] + (path["launch_delay"] if path["launch_kind"] == "clock to output"
                                        and start.cell != macro_cell and not start.on_partition else 0.0),
        "long wire": path["wire"] + path["buffers"],
    }
    ranked = sorted(shares, key=shares.get, reverse=True)
    return [name for name in ranked[:2] if shares[name] >= shares[ranked[0]] / 3], shares


def read_paths(session, path_file, readings):
    if not path_file.is_file():
        session.problems.append("paths.rpt is missing")
        return
    blocks = re.split(r"^(?=Startpoint: )", path_file.read_text(errors="replace"), flags=re.M)
    if blocks[0].strip():
        session.problems.append("paths.rpt starts with text outside any path")
    blocks = blocks[1:]
    if len(blocks) != len(readings):
        session.problems.append("paths.rpt holds %d paths for %d readings" % (len(blocks), len(readings)))
        return
    for (label, row), block in zip(readings, blocks):
        path = read_path(block, session, (row["start"].pin, row["end"].pin), row)
        if path is None:
            continue
        if abs(path["slack"] - row["slack"]) > PATH_MATCH:
            session.problems.append("%s: reported slack %.2f, endpoint slack %.3f"
                                    % (label, path["slack"], row["slack"]))
        path["row"] = row
        session.paths[label] = path


# THRESHOLD SWAP
VT_CELL = re.compile(r"^(.*_ASAP7_75t)_(L|R|SL)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL_ONLY = (("taps", "TAPCELL"), ("fillers", "FILLER"), ("decaps", "DECAP"), ("endcaps", "ENDCAP"))
SWAP_HEADER = ["instance", "from", "to"]


def vt_of(cell):
    match = VT_CELL.match(cell)
    return VT_NAMES[match.group(2)] if match else None


def read_swap(session, args):
    """The swap pass's collections and swaps, checked against its own log lines."""
    folder = session.folder
    ends = read_table(session, folder / "collected_ends.tsv", ["round"] + ENDPOINT_HEADER)
    cells = read_table(session, folder / "collected_cells.tsv", ["round", "end", "instance", "cell"])
    swaps = read_table(session, folder / "swaps.tsv", ["round"] + SWAP_HEADER)
    if ends is None or cells is None or swaps is None or session.remaining is None:
        session.problems.append("the swap pass left no complete record")
        return

    # Collections
    for line_number, fields in ends:
        row = endpoint_row(session, fields[1:], "collected_ends.tsv line %d" % line_number, args)
        if row is None:
            continue
        row["class"] = classify(row, session.level, args.macro_cell)
        collection = session.collected.setdefault(int(fields[0]), {"paths": 0, "ends": {}, "cells": {},
                                                                   "on path": {}})
        collection["paths"] += 1
        kept = collection["ends"].get(row["end"].pin)
        if kept is None or row["slack"] < kept["slack"]:
            collection["ends"][row["end"].pin] = row
    for line_number, (round_text, end, instance, cell) in cells:
        collection = session.collected.get(int(round_text))
        row = collection and collection["ends"].get(end)
        if row is None or vt_of(cell) is None:
            session.problems.append("collected_cells.tsv line %d has no collected endpoint or no threshold: %s %s"
                                    % (line_number, end, cell))
            continue
        collection["on path"].setdefault(end, []).append(cell)
        kept = collection["cells"].get(instance)
        if kept is None or row["slack"] < kept["slack"]:
            collection["cells"][instance] = {"cell": cell, "class": row["class"], "slack": row["slack"]}

    # Swaps
    seen = set()
    for line_number, (round_text, instance, old, new) in swaps:
        match = VT_CELL.match(old)
        found = session.collected.get(int(round_text), {"cells": {}})["cells"].get(instance)
        if not match or match.group(2) == "SL" or new != match.group(1) + "_SL" or instance in seen or not found \
                or found["cell"] != old:
            session.problems.append("swaps.tsv line %d is not a swap of a collected LVT or RVT cell: %s %s %s"
                                    % (line_number, instance, old, new))
            continue
        seen.add(instance)
        session.swapped.append({"round": int(round_text), "instance": instance, "from": old, "to": new,
                                "class": found["class"]})

    # Against the log
    last = len(session.rounds) + 1
    if sorted(session.collected) != list(range(1, last + 1)) or session.remaining["after"] != last - 1:
        session.problems.append("collections of rounds %s, the log has %d rounds"
                                % (" ".join(map(str, sorted(session.collected))), len(session.rounds)))
        return
    for entry in session.rounds + [dict(session.remaining, round=last, swapped=None)]:
        collection = session.collected[entry["round"]]
        swapped = sum(1 for swap in session.swapped if swap["round"] == entry["round"])
        candidates = sum(1 for cell in collection["cells"].values() if vt_of(cell["cell"]) in ("LVT", "RVT"))
        if collection["paths"] != entry["endpoints"] or len(collection["cells"]) != entry["cells"] \
                or (entry["swapped"] is not None and swapped != entry["swapped"]) \
                or (entry["swapped"] is None and (swapped or candidates != entry["candidates"])):
            session.problems.append("round %d: %d paths, %d cells and %d swaps on file, the log has %d, %d and %s"
                                    % (entry["round"], collection["paths"], len(collection["cells"]), swapped,
                                       entry["endpoints"], entry["cells"], entry["swapped"]))


def write_swaps(path, groups):
    """A swap list from (swaps, prefixes) groups, each swap once under every prefix of its group."""
    lines = ["\t".join(SWAP_HEADER)]
    for swaps, prefixes in groups:
        for prefix in prefixes:
            lines += ["%s%s\t%s\t%s" % (prefix, swap["instance"], swap["from"], swap["to"]) for swap in swaps]
    path.write_text("\n".join(lines) + "\n")
    return len(lines) - 1


def read_leakage(session, swaps):
    """Leakage in nW before and after the swap: of the swapped cells, the level's standard cells and the level."""
    names = {swap["instance"] for swap in swaps}
    figures = {}
    for stage in ("before", "after"):
        cells, level = session.folder / ("power_%s.json" % stage), session.folder / ("level_%s.json" % stage)
        try:
            entries = json.loads(cells.read_text())
            values = {entry["name"]: float(entry["leakage"]) for entry in entries}
            groups = {name: float(group["leakage"]) for name, group in json.loads(level.read_text()).items()}
            standard = sum(groups[name] for name in ("Sequential", "Combinational", "Clock"))
            total = groups["Total"]
        except (OSError, ValueError, KeyError, TypeError, AttributeError) as error:
            session.problems.append("%s or %s can't be read: %r" % (cells.name, level.name, error))
            return
        if set(values) != names or len(entries) != len(names):
            session.problems.append("%s has %d cells, %d of them swapped, for %d swaps"
                                    % (cells.name, len(entries), len(set(values) & names), len(names)))
            return
        figures[stage] = (sum(values.values()) * 1e9, standard * 1e9, total * 1e9)
    session.leakage = figures


def vt_share(def_path, swaps, problems):
    """Standard cells by threshold in a layout, before and after the swaps, with the physical-only cells left out."""
    declared = None
    counted = 0
    masters = {}
    left_out = {name: 0 for name, prefix in PHYSICAL_ONLY}
    other = 0
    section = False
    with open(def_path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("COMPONENTS "):
                declared = int(stripped.split()[1])
                section = True
            elif stripped.startswith("END COMPONENTS"):
                section = False
            elif section and stripped.startswith("- "):
                counted += 1
                fields = stripped.split()
                if not re.search(r"\+ (PLACED|FIXED) ", stripped):
                    problems.append("%s: component %s is not placed" % (def_path, fields[1]))
                    return None
                physical = next((name for name, prefix in PHYSICAL_ONLY if fields[2].startswith(prefix)), None)
                if physical:
                    left_out[physical] += 1
                elif vt_of(fields[2]):
                    masters[fields[1].replace("\\", "")] = fields[2]
                else:
                    other += 1
    if declared is None or counted != declared:
        problems.append("%s: %d components read, %s declared" % (def_path, counted, declared))
        return None
    before = {name: 0 for name in VT_NAMES.values()}
    for master in masters.values():
        before[vt_of(master)] += 1
    after = dict(before)
    for swap in swaps:
        if masters.get(swap["instance"]) != swap["from"]:
            problems.append("%s: %s is a %s, the swap has %s" % (def_path, swap["instance"],
                                                                masters.get(swap["instance"]), swap["from"]))
            return None
        after[vt_of(swap["from"])] -= 1
        after["SLVT"] += 1
    return {"cells": len(masters), "before": before, "after": after, "left out": left_out, "other": other}


# GEOMETRY
def read_def(path, names):
    """{name: (x, y) in um} of the named components and pins, and the die's size."""
    found = {}
    units = 1000.0
    die = None
    section = None
    pin = None
    with open(path, errors="replace") as handle:
        for line in handle:
            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                figures = [float(text) for text in re.findall(r"-?\d+", stripped)]
                die = ((figures[2] - figures[0]) / units, (figures[3] - figures[1]) / units)
            elif re.match(r"(COMPONENTS|PINS) ", stripped):
                section = stripped.split()[0]
            elif stripped.startswith("END "):
                section = None
            elif section == "COMPONENTS" and stripped.startswith("- "):
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", stripped)
                name = match and match.group(1).replace("\\", "")
                if name in names:
                    found[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(5))
            elif section == "PINS":
                if stripped.startswith("- "):
                    pin = stripped.split()[1].replace("\\", "")
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", stripped)
                if match and pin in names and pin not in found:
                    found[pin] = (int(match.group(1)) / units, int(match.group(2)) / units, "N")
    return found, die


def locate(sessions, args):
    """Start, end and stage places of each path read, in the level's own frame (the top's for flat)."""
    wanted = {"port": set(), "top": set()}
    for session in sessions:
        for path in session.paths.values():
            path["places"] = []
            for name in [path["start"]] + [row["pin"] for row in path["cells"]] + [path["end"]]:
                head, slash, rest = name.partition("/")
                if session.level == "port":
                    item = ("port", name if "/" not in name else name.rpartition("/")[0])
                elif head in args.partitions and slash:
                    item = ("copy", head, rest if "/" not in rest else rest.rpartition("/")[0])
                else:
                    item = ("top", name if "/" not in name else name.rpartition("/")[0])
                path["places"].append(item)
                if item[0] == "port":
                    wanted["port"].add(item[1])
                elif item[0] == "copy":
                    wanted["top"].add(item[1])
                    wanted["port"].add(item[2])
                else:
                    wanted["top"].add(item[1])
    places = {"port": ({}, None), "top": ({}, None)}
    if wanted["port"]:
        places["port"] = read_def(args.port_def, wanted["port"])
    if wanted["top"]:
        places["top"] = read_def(args.top_def, wanted["top"])
    for session in sessions:
        for path in session.paths.values():
            points = []
            for item in path["places"]:
                if item[0] == "copy":
                    origin = places["top"][0].get(item[1])
                    inner = places["port"][0].get(item[2])
                    # Every partition copy is placed unrotated, so its own frame is only moved.
                    if origin and inner and origin[2] == "N":
                        points.append((origin[0] + inner[0], origin[1] + inner[1]))
                    else:
                        points.append(None)
                else:
                    place = places[item[0]][0].get(item[1])
                    points.append(place[:2] if place else None)
            path["points"] = points
            known = [point for point in points if point]
            if points[0] and points[-1] and len(known) == len(points):
                path["span"] = abs(points[0][0] - points[-1][0]) + abs(points[0][1] - points[-1][1])
                path["route"] = sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))
            else:
                path["span"] = path["route"] = None
            path["die"] = places["port" if session.level == "port" else "top"][1]


# SUMMARY
def figure(value, digits=1):
    return "-" if value is None else "%.*f" % (digits, value)


def align(rows, right_from=1):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    return ["  ".join(cell.rjust(width) if column >= right_from else cell.ljust(width)
                      for column, (cell, width) in enumerate(zip(row, widths))).rstrip() for row in rows]


def class_table(session):
    if not session.endpoints:
        return ["no result, see PROBLEMS"]
    rows = [("class", "endpoints", "WNS ps", "TNS ps", "failing")]
    for name in CLASSES:
        entry = session.classes.get(name)
        if not entry or not entry["count"]:
            rows.append((name, "0", "-", "-", "-"))
            continue
        rows.append((name, str(entry["count"]), figure(entry["worst"], 2), figure(entry["tns"], 1),
                     str(entry["failing"])))
    total = session.endpoints.values()
    rows.append(("all", str(len(total)), figure(session.worst, 2), figure(session.tns, 1),
                 figure(session.violations, 0)))
    return align(rows) + (["incomplete, see PROBLEMS"] if session.problems else [])


def stage_chain(path):
    cells = [re.sub(r"_ASAP7_75t_(\w+)$", r"_\1", row["cell"]) for row in path["cells"]]
    return " ".join([re.sub(r"_ASAP7_75t_(\w+)$", r"_\1", path["launch_cell"])] + cells)


def path_reading(session, label, args):
    path = session.paths.get(label)
    if path is None:
        return ["  %s: no path read" % label]
    kinds, shares = limiter(path, path["row"], args.macro_cell)
    title = label if label in CLASSES else "%s (%s)" % (label, path["row"]["class"])
    lines = ["  %s  slack %.2f ps (%s)" % (title, path["slack"], path["group"]),
             "    %s -> %s" % (path["start"], path["end"]),
             "    stages: %s -> endpoint" % stage_chain(path),
             "    %s %.1f, port drive %.1f, logic cells %.1f (%d cells), buffers %.1f, wire and pins %.1f, "
             "arrival %.1f" % (path["launch_kind"], path["launch_delay"], path["port_drive"], path["logic"],
                               sum(1 for cell in path["cells"] if not re.match(r"(BUF|HB)", cell["cell"])),
                               path["buffers"], path["wire"], path["arrival"]),
             "    launch clock %s, capture clock %s, skew %s, crpr %.1f, net skew %s, check %.1f, output delay %.1f"
             % (figure(path["launch_latency"]), figure(path["capture_latency"]), figure(path["skew"]),
                path["crpr"], figure(None if path["skew"] is None else path["skew"] + path["crpr"]),
                path["check"], path["output_delay"]),
             "    span %s um, stage route %s um%s; set by %s (%s)"
             % (figure(path.get("span")), figure(path.get("route")),
                "" if not path.get("die") else " on a %.0f x %.0f um die" % path["die"], ", then ".join(kinds),
                ", ".join("%s %.0f" % item for item in shares.items()))]
    return lines


def excerpt(session, name):
    """A few lines of the report: the launch clock pin, the first and last stages, the capture clock pin and the
    check."""
    path = session.paths.get(name)
    if path is None:
        return []
    lines = path["lines"]
    head = [line for line in lines if re.match(r"(Startpoint|Endpoint|Path Group):", line)]
    arrival_at = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data arrival time"))
    required_at = next(index for index, line in enumerate(lines) if line.rstrip().endswith("data required time"))
    stage = re.compile(r"[\^v] \S+ \([^()]+\)\s*$")
    arrival = [line for line in lines[:arrival_at] if (stage.search(line) and not line.rstrip().endswith("(net)"))
               or line.rstrip().endswith("input external delay")]
    start = next((index for index, line in enumerate(arrival)
                  if re.search(r"[\^v] %s \(" % re.escape(path["start"]), line)), 0)
    data = arrival[start:]
    if len(data) > 8:
        data = data[:4] + ["    ... %d pins ..." % (len(data) - 8)] + data[-4:]
    capture = [line for line in lines[arrival_at + 1:required_at] if stage.search(line)][-1:]
    checks = [line for line in lines[arrival_at + 1:required_at + 1] if re.search(
        r"(clock uncertainty|clock reconvergence pessimism|library \w+ time|output external delay|max_delay|min_delay|"
        r"data required time)$",
        line.rstrip())]
    slack = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    return (["== %s: %s" % (session.name, name)] + head + arrival[max(0, start - 2):start] + data
            + [lines[arrival_at]] + capture + checks + slack + [""])


def compare_hold(level, sessions):
    """Endpoint by endpoint, the hold slack of each constraint set against the first."""
    lines = []
    base = sessions[0]
    for other in sessions[1:]:
        shared = set(base.endpoints) & set(other.endpoints)
        only = (len(base.endpoints) - len(shared), len(other.endpoints) - len(shared))
        moved = sorted(((other.endpoints[pin]["slack"] - base.endpoints[pin]["slack"], pin) for pin in shared
                        if abs(other.endpoints[pin]["slack"] - base.endpoints[pin]["slack"]) > 0.0005),
                       key=lambda item: -abs(item[0]))
        lines.append("  %s %s against %s: %d endpoints in both, %d and %d in one only, %d with another slack"
                     % (level, other.constraints, base.constraints, len(shared), only[0], only[1], len(moved)))
        for change, pin in moved[:10]:
            lines.append("    %+.3f ps  %s (%s)" % (change, pin, base.endpoints[pin]["class"]))
    return lines


def summary(sessions, args):
    lines = []
    for level in args.levels:
        for side, label in (("max", "setup at %s" % args.setup_corner), ("min", "hold at %s" % args.hold_corner)):
            for session in [s for s in sessions if s.level == level and s.side == side]:
                lines += ["%s, %s, %s constraints" % (level, label, session.constraints), ""]
                lines += class_table(session) + [""]

    lines += ["WORST PATHS", ""]
    for session in sessions:
        if session.paths and session.side == "max" and session.constraints == args.constraints[0][0]:
            lines.append(session.name)
            for label in [name for name in CLASSES if session.classes[name]["count"]] + \
                    [label for label in session.paths if label not in CLASSES]:
                lines += path_reading(session, label, args)
            lines.append("")

    lines += ["HOLD BY CONSTRAINTS", ""]
    for level in args.levels:
        group = [s for s in sessions if s.level == level and s.side == "min"]
        rows = [("level", "constraints", "worst ps", "TNS ps", "failing")]
        rows += [(level, s.constraints, figure(s.worst, 3), figure(s.tns, 3), figure(s.violations, 0)) for s in group]
        lines += align(rows, 2)
        if len(group) > 1 and all(s.endpoints for s in group):
            lines += compare_hold(level, group)
        lines.append("")

    unclassified = [(session, row) for session in sessions for row in session.endpoints.values()
                    if row["class"] == "unclassified"]
    lines += ["UNCLASSIFIED", ""]
    lines += ["  %s  %.2f  %s -> %s" % (session.name, row["slack"], row["start"].pin, row["end"].pin)
              for session, row in unclassified[:50]] or ["  none"]
    if len(unclassified) > 50:
        lines.append("  %d more" % (len(unclassified) - 50))
    lines.append("")

    lines += ["RUNS", ""]
    rows = [("session", "pass", "seconds", "peak MB", "end")]
    for session in sessions:
        for step, end, seconds, peak in session.runs:
            rows.append((session.name, step, figure(seconds, 0), figure(peak and peak / 1024, 0), end))
    lines += align(rows, 2) + [""]

    problems = [(session, problem) for session in sessions for problem in session.problems]
    lines += ["PROBLEMS", ""] + (["  %s: %s" % (session.name, problem) for session, problem in problems]
                                 or ["  none"])
    return "\n".join(lines) + "\n", not problems


# WHAT-IF SUMMARY
def before_after(before, after):
    """Per class, the survey's figures against those with the swaps applied."""
    if not before.endpoints or not after.endpoints:
        return ["no result, see PROBLEMS"]
    rows = [("class", "endpoints", "WNS before", "WNS after", "TNS before", "TNS after", "failing before",
             "failing after")]
    for name in CLASSES:
        old, new = before.classes[name], after.classes[name]
        if not old["count"] and not new["count"]:
            continue
        rows.append((name, "%d/%d" % (old["count"], new["count"]) if old["count"] != new["count"] else str(old["count"]),
                     figure(old["worst"], 2), figure(new["worst"], 2), figure(old["tns"], 1), figure(new["tns"], 1),
                     str(old["failing"]), str(new["failing"])))
    rows.append(("all", str(len(after.endpoints)), figure(before.worst, 2), figure(after.worst, 2),
                 figure(before.tns, 1), figure(after.tns, 1), figure(before.violations, 0),
                 figure(after.violations, 0)))
    return align(rows)


def moved(before, after):
    """The endpoints whose slack the swap changed."""
    changes = [(after.endpoints[pin]["slack"] - row["slack"], after.endpoints[pin]["slack"], pin)
               for pin, row in before.endpoints.items()
               if pin in after.endpoints and abs(after.endpoints[pin]["slack"] - row["slack"]) > 0.0005]
    if not changes:
        return ["  no endpoint's slack moved"]
    lower = [change for change in changes if change[0] < 0]
    least = min(changes, key=lambda change: change[1])
    return ["  %d endpoints moved, %d of them to less slack (by up to %.2f ps); the least slack among them is %.2f ps "
            "at %s" % (len(changes), len(lower), -min(change[0] for change in lower) if lower else 0.0, least[1],
                       least[2])]


def block(side):
    if side.port:
        return "port %s" % re.sub(r"\[\d+\]$", "", side.pin)
    if side.on_partition:
        return re.sub(r"\[\d+\]$", "", side.pin)
    return ".".join(side.instance.split(".")[:2])


def still_failing(session, args):
    """Each failing class's worst path, and its failing endpoints by the blocks they join."""
    last = session.collected.get(len(session.rounds) + 1)
    lines = []
    for label in CLASSES:
        rows = [row for row in session.endpoints.values() if row["class"] == label and row["slack"] < 0]
        if not rows:
            continue
        lines += path_reading(session, label, args)
        text = "    %d failing endpoints" % len(rows)
        if last:
            left = [row for row in rows if any(vt_of(cell) in ("LVT", "RVT")
                                               for cell in last["on path"].get(row["end"].pin, []))]
            text += ", %d of them with an LVT or RVT cell left on the worst path" % len(left)
        groups = {}
        for row in rows:
            groups.setdefault((block(row["start"]), block(row["end"])), []).append(row["slack"])
        ranked = sorted(groups.items(), key=lambda item: min(item[1]))
        lines.append(text + "; " + ", ".join("%s -> %s %d (worst %.2f)" % (pair[0], pair[1], len(slacks),
                                                                           min(slacks))
                                             for pair, slacks in ranked[:6])
                     + (", %d more pairs" % (len(ranked) - 6) if len(ranked) > 6 else ""))
    return lines or ["  none"]


def collection_table(session):
    first = session.collected.get(1)
    if not first:
        return ["no collection"]
    rows = [("class", "endpoints", "cells", "LVT", "RVT", "SLVT")]
    for name in CLASSES + ("all",):
        ends = [row for row in first["ends"].values() if name in ("all", row["class"])]
        cells = [cell for cell in first["cells"].values() if name in ("all", cell["class"])]
        if not ends:
            continue
        rows.append((name, str(len(ends)), str(len(cells)))
                    + tuple(str(sum(1 for cell in cells if vt_of(cell["cell"]) == vt)) for vt in ("LVT", "RVT", "SLVT")))
    return align(rows)


def rounds_table(session):
    rows = [("round", "endpoints", "cells", "swapped", "WNS ps", "TNS ps")]
    if session.before:
        rows.append(("before", "-", "-", "-", figure(session.before[0], 2), figure(session.before[1], 1)))
    for entry in session.rounds:
        rows.append((str(entry["round"]), str(entry["endpoints"]), str(entry["cells"]), str(entry["swapped"]),
                     figure(entry["worst"], 2), figure(entry["tns"], 1)))
    lines = align(rows)
    if session.remaining:
        lines.append("  left after round %d: %d endpoints under the margin, %d cells on their paths, %d of them LVT "
                     "or RVT" % (session.remaining["after"], session.remaining["endpoints"],
                                 session.remaining["cells"], session.remaining["candidates"]))
    return lines


def swapped_table(session):
    rounds = sorted({swap["round"] for swap in session.swapped})
    rows = [("class", "from LVT", "from RVT") + tuple("round %d" % number for number in rounds) + ("all",)]
    for name in CLASSES + ("all",):
        swaps = [swap for swap in session.swapped if name in ("all", swap["class"])]
        if not swaps:
            continue
        rows.append((name, str(sum(1 for swap in swaps if vt_of(swap["from"]) == "LVT")),
                     str(sum(1 for swap in swaps if vt_of(swap["from"]) == "RVT")))
                    + tuple(str(sum(1 for swap in swaps if swap["round"] == number)) for number in rounds)
                    + (str(len(swaps)),))
    return align(rows) if len(rows) > 1 else ["  none"]


def whatif_summary(swappers, checks, sessions, args, shares):
    name = args.constraints[0][0]
    lines = ["WHAT-IF: SLVT SWAP ON PATHS UNDER %+g ps" % args.whatif, "",
             "Every LVT or RVT standard cell on the worst %s setup path of each endpoint under %+g ps is changed to its "
             "SLVT twin in place, in up to %d rounds, with the %s constraints and the routed parasitics as they are."
             % (args.setup_corner, args.whatif, args.whatif_rounds, name), ""]
    for level, session in swappers.items():
        lines += ["%s, cells on the worst paths under %+g ps, first round (each cell counted with its worst "
                  "endpoint's class)" % (level, args.whatif), ""] + collection_table(session) + [""]
        lines += ["%s, swap rounds (endpoints under the margin and the cells on their paths at the start of a round, "
                  "WNS and TNS after it)" % level, ""] + rounds_table(session) + [""]
        lines += ["%s, swapped cells (list in %s_swaps.txt)" % (level, level), ""] + swapped_table(session) + [""]

    lines += ["SLVT SHARE", ""]
    rows = [("level", "standard cells", "SLVT before", "share", "swapped", "SLVT after", "share")]
    for level, share in shares.items():
        if share is None:
            rows.append((level, "-", "-", "-", "-", "-", "-"))
            continue
        swapped = share["after"]["SLVT"] - share["before"]["SLVT"]
        rows.append((level, str(share["cells"]), str(share["before"]["SLVT"]),
                     "%.1f%%" % (100.0 * share["before"]["SLVT"] / share["cells"]), str(swapped),
                     str(share["after"]["SLVT"]), "%.1f%%" % (100.0 * share["after"]["SLVT"] / share["cells"])))
    lines += align(rows)
    for level, share in shares.items():
        if share:
            lines.append("  %s: placed cells of the LVT, RVT and SLVT libraries, leaving out %s; %d macros and "
                         "partitions aside" % (level, ", ".join("%s %d" % item for item in share["left out"].items()),
                                               share["other"]))
    lines.append("")

    setup = {s.level: s for s in sessions if s.side == "max" and s.constraints == name}
    hold = {s.level: s for s in sessions if s.side == "min" and s.constraints == name}
    after = {(s.level, s.side): s for s in list(swappers.values()) + checks if s.kind in ("swap", "apply")}
    for level in args.levels:
        for side, corner, table in (("max", args.setup_corner, setup), ("min", args.hold_corner, hold)):
            if (level, side) in after and level in table:
                lines += ["%s, %s at %s, %s constraints, before and after the swap"
                          % (level, "setup" if side == "max" else "hold", corner, name), ""]
                lines += before_after(table[level], after[(level, side)])
                if table[level].endpoints and after[(level, side)].endpoints:
                    lines += moved(table[level], after[(level, side)])
                lines.append("")

    lines += ["LEAKAGE AT %s" % args.power_corner, ""]
    rows = [("level", "cells", "swapped cells nW", "standard cells nW", "level nW")]
    for session in [s for s in checks if s.kind == "power"]:
        count = sum(len(swaps) for swaps, prefixes in session.swaps or [])
        if session.leakage:
            for stage in ("before", "after"):
                rows.append(("%s %s" % (session.level, stage), str(count))
                            + tuple("%.1f" % value for value in session.leakage[stage]))
        else:
            rows.append((session.level, str(count), "-", "-", "-"))
    lines += align(rows)
    lines += ["  from report_power at %s with its libraries and extraction, on the swapped instances and on the "
              "level, under the timer's default activity (no activity file: 0.1 transitions a clock period and duty "
              "0.5 at the inputs, propagated through the logic); standard cells are the sequential, combinational and "
              "clock groups, the level adds the macros or partitions" % args.power_corner, ""]

    lines += ["STILL FAILING AFTER THE SWAP", ""]
    for session in list(swappers.values()) + [s for s in checks if s.kind == "apply" and s.side == "max"]:
        if session.level not in args.levels:
            continue
        lines += [session.name] + still_failing(session, args) + [""]

    lines += ["WHAT-IF RUNS", ""]
    rows = [("session", "pass", "seconds", "peak MB", "end")]
    for session in list(swappers.values()) + checks:
        for step, end, seconds, peak in session.runs:
            rows.append((session.name, step, figure(seconds, 0), figure(peak and peak / 1024, 0), end))
    lines += align(rows, 2) + [""]

    problems = [(session, problem) for session in list(swappers.values()) + checks for problem in session.problems]
    lines += ["WHAT-IF PROBLEMS", ""] + (["  %s: %s" % (session.name, problem) for session, problem in problems]
                                         or ["  none"])
    return "\n".join(lines) + "\n\n", not problems


# SURVEY
def run_pass(session, step, env, args, command, lock, applied=None):
    log = session.folder / ("%s.log" % step)
    end, seconds, peak = run(command, env, log, args.timeout)
    session.runs.append((step, end, seconds, peak))
    with lock:
        print("%s %s: %.0f s, %s" % (session.name, step, seconds, end), flush=True)
    if end != "exit 0":
        session.problems.append("%s pass ended: %s" % (step, end))
    read_log(session, log, step, args.partitions, applied)


def survey(session, args, command, sdcs, lock):
    folder = session.folder
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.iterdir():
        old.unlink()
    inputs = session_inputs(args, session, sdcs)
    applied = None
    if session.swaps is not None:
        inputs["SWAP_LIST"] = str((folder / "swaps.txt").resolve())
        applied = write_swaps(folder / "swaps.txt", session.swaps)
    missing = missing_files(inputs)
    if missing:
        session.problems += ["missing input %s" % path for path in missing]
        return
    (folder / "inputs.txt").write_text("".join("%s=%s\n" % item for item in sorted(inputs.items())))
    base = {key: value for key, value in os.environ.items()
            if key not in ("DEF_FILE", "LEF_FILES", "NETLIST_FILES", "PARTITION_SPEF", "PATH_LIST", "SWAP_LIST",
                           "MARGIN_PS", "ROUNDS")}
    base.update(inputs, OUT=str(folder.resolve()))

    # Leakage
    if session.kind == "power":
        run_pass(session, "power", dict(base, PASS="power"), args, command, lock, applied)
        if applied and not session.problems:
            read_leakage(session, [swap for swaps, prefixes in session.swaps for swap in swaps])
        return

    # Endpoints
    if session.kind == "swap":
        env = dict(base, PASS="swap", MARGIN_PS="%g" % args.whatif, ROUNDS=str(args.whatif_rounds))
        run_pass(session, "swap", env, args, command, lock)
        read_swap(session, args)
        if session.problems:
            return
        level_list = Path(args.out) / ("%s_swaps.txt" % session.level)
        applied = write_swaps(level_list, [(session.swapped, ("",))])
        base["SWAP_LIST"] = str(level_list.resolve())
        with open(folder / "inputs.txt", "a") as record:
            record.write("SWAP_LIST=%s\n" % base["SWAP_LIST"])
    else:
        run_pass(session, "endpoints", dict(base, PASS="endpoints"), args, command, lock, applied)
    read_endpoints(session, folder / "endpoints.tsv", args)
    tally(session, args.macro_cell)
    if session.problems:
        return

    # The worst path of each class, and the worst from a register file's output where that leads no class
    readings = [(name, entry["row"]) for name, entry in session.classes.items() if entry["row"]]
    reads = [row for row in session.endpoints.values() if row["start"].cell == args.macro_cell]
    if reads:
        access = min(reads, key=lambda row: row["slack"])
        if access is not session.classes[access["class"]]["row"]:
            readings.append(("register file access", access))
    (folder / "path_list.txt").write_text("".join("%s\t%s\n" % (row["start"].pin, row["end"].pin)
                                                  for label, row in readings))
    env = dict(base, PASS="paths", PATH_LIST=str((folder / "path_list.txt").resolve()))
    run_pass(session, "paths", env, args, command, lock, applied)
    read_paths(session, folder / "paths.rpt", readings)


def main():
    parser = argparse.ArgumentParser(description="Times each level of the routed design, sorts every endpoint's "
                                                 "slack into path classes, reads the worst path of each class, and "
                                                 "compares hold between constraint sets.")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", required=True, help="command line of one timer session; its inputs come in the "
                                                     "environment")
    parser.add_argument("--levels", nargs="+", choices=LEVELS, default=list(LEVELS))
    parser.add_argument("--top-cell", default="bsa_top")
    parser.add_argument("--partition-cell", default="bsa_port")
    parser.add_argument("--macro-cell", default="fakeregfile_64x64")
    parser.add_argument("--partitions", nargs="+", required=True, help="instances of the partition in the top")
    parser.add_argument("--libs", nargs="+", required=True, help="{corner} stands for the corner's name")
    parser.add_argument("--lefs", nargs="+", required=True, help="technology, cells and register file")
    parser.add_argument("--top-lefs", nargs="+", required=True, help="the partition's abstract")
    parser.add_argument("--views", nargs="+", required=True, metavar="CORNER=LIB",
                        help="the partition's timing view at each corner, for the top")
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-spef", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--constraints", nargs=3, action="append", required=True,
                        metavar=("NAME", "PORT_SDC", "TOP_SDC"),
                        help="a constraint set; the first is surveyed, the others are compared with it")
    parser.add_argument("--flat-sdc", nargs="+", required=True, help="read after the top's SDC at the flat level")
    parser.add_argument("--setup-corner", default="SS")
    parser.add_argument("--hold-corner", default="FF")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds per session")
    parser.add_argument("--whatif", type=float, metavar="MARGIN_PS",
                        help="also swap to SLVT the LVT and RVT cells on the worst setup path of every endpoint under "
                             "this slack, for the partition and the top, and time each level again with the swaps")
    parser.add_argument("--whatif-rounds", type=int, default=3, help="swap rounds at most")
    parser.add_argument("--power-corner", default="TT", help="corner of the swapped cells' leakage")
    args = parser.parse_args()
    views = {}
    for item in args.views:
        corner, equals, lib = item.partition("=")
        if not equals or not corner or not lib:
            parser.error("--views takes CORNER=LIB, not %s" % item)
        views[corner] = lib
    args.views = views
    if len({name for name, port, top in args.constraints}) != len(args.constraints):
        parser.error("constraint sets need names of their own")
    if args.whatif is not None and args.power_corner not in views:
        parser.error("--whatif needs a partition view at %s in --views" % args.power_corner)

    # Sessions run in process groups of their own, so an interrupt reaches them only through this handler.
    signal.signal(signal.SIGTERM, lambda number, frame: sys.exit(128 + number))

    out = Path(args.out)
    command = shlex.split(args.run)
    sdcs = {name: {"port": [port_sdc], "top": [top_sdc], "flat": [top_sdc] + args.flat_sdc}
            for name, port_sdc, top_sdc in args.constraints}
    sessions = []
    for level in args.levels:
        for side, corner in (("max", args.setup_corner), ("min", args.hold_corner)):
            for name, port_sdc, top_sdc in args.constraints:
                folder = out / level / ("%s.%s.%s" % (name, corner, "setup" if side == "max" else "hold"))
                sessions.append(Session(level, name, corner, side, folder))

    # What-if sessions, with the first constraint set
    name = args.constraints[0][0]
    swappers = {}
    checks = []
    if args.whatif is not None:
        for level in ("port", "top"):
            (out / ("%s_swaps.txt" % level)).unlink(missing_ok=True)
            folder = out / level / ("%s.%s.setup.swapped" % (name, args.setup_corner))
            swappers[level] = Session(level, name, args.setup_corner, "max", folder, "swap")
        for level in args.levels:
            checks.append(Session(level, name, args.hold_corner, "min",
                                  out / level / ("%s.%s.hold.swapped" % (name, args.hold_corner)), "apply"))
            if level == "flat":
                checks.append(Session(level, name, args.setup_corner, "max",
                                      out / level / ("%s.%s.setup.swapped" % (name, args.setup_corner)), "apply"))
            else:
                checks.append(Session(level, name, args.power_corner, "max",
                                      out / level / ("%s.%s.leakage" % (name, args.power_corner)), "power"))

    warnings = {}
    lock = threading.Lock()
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        # The swap sessions go first, so the sessions that apply their lists queue behind the survey's.
        futures = [pool.submit(survey, session, args, command, sdcs[name], lock) for session in swappers.values()]
        futures += [pool.submit(survey, session, args, command, sdcs[session.constraints], lock)
                    for session in sessions]
        for future in futures[:len(swappers)]:
            future.result()
        for session in checks:
            sources = ["port", "top"] if session.level == "flat" else [session.level]
            failed = [level for level in sources if swappers[level].problems]
            if failed:
                session.problems.append("no swap list from %s" % " or ".join(failed))
                continue
            session.swaps = [(swappers["port"].swapped, ["%s/" % copy for copy in args.partitions]),
                             (swappers["top"].swapped, [""])] if session.level == "flat" else \
                [(swappers[session.level].swapped, [""])]
            futures.append(pool.submit(survey, session, args, command, sdcs[name], lock))
        for future in futures:
            future.result()
    for session in sessions + list(swappers.values()) + checks:
        for code, count in session.warnings.items():
            warnings[code] = warnings.get(code, 0) + count
    locate(sessions + list(swappers.values()) + checks, args)

    text, clean = summary(sessions, args)
    if args.whatif is not None:
        # The swap sessions start from the survey's own state, so their first figures must be the survey's.
        for level, session in swappers.items():
            survey_session = next((s for s in sessions if s.level == level and s.side == "max"
                                   and s.constraints == name), None)
            if session.before and survey_session and survey_session.worst is not None and (
                    abs(session.before[0] - survey_session.worst) > SLACK_MATCH
                    or abs(session.before[1] - survey_session.tns) > 0.01 + 0.0005 * session.before[2]):
                session.problems.append("starts at WNS %.3f and TNS %.3f, the survey has %.3f and %.3f"
                                        % (session.before[0], session.before[1], survey_session.worst,
                                           survey_session.tns))
        shares = {}
        for level, layout in (("port", args.port_def), ("top", args.top_def)):
            session = swappers[level]
            shares[level] = None if session.problems else vt_share(layout, session.swapped, session.problems)
        whatif_text, whatif_clean = whatif_summary(swappers, checks, sessions, args, shares)
        text = whatif_text + text
        clean = clean and whatif_clean
    if warnings:
        text += "\nTIMER WARNINGS\n\n" + "\n".join("  %s: %d" % item for item in sorted(warnings.items())) + "\n"
    (out / "summary.txt").write_text(text)
    excerpts = []
    for session in sessions:
        if session.side == "max" and session.constraints == args.constraints[0][0]:
            for label in list(CLASSES) + [label for label in session.paths if label not in CLASSES]:
                excerpts += excerpt(session, label)
    (out / "excerpts.txt").write_text("\n".join(excerpts) + "\n")
    sys.stdout.write(text)
    every = sessions + list(swappers.values()) + checks
    print("%d sessions, %d with problems" % (len(every), sum(1 for s in every if s.problems)))
    sys.exit(0 if clean else 1)


if __name__ == "__main__":
    main()
