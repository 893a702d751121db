#!/usr/bin/env python3
import argparse
import hashlib
import json
import re
import subprocess
import sys
from pathlib import Path

CONTENTS = [
    (r"\.gds$", "GDS, the final stream"),
    (r"\.def$", "routed DEF"),
    (r"\.lef$", "abstract LEF"),
    (r"_slow\.lib$", "Liberty, SS"),
    (r"_typ\.lib$", "Liberty, TT"),
    (r"_fast\.lib$", "Liberty, FF"),
    (r"\.pg\.v$", "routed netlist with supply ports"),
    (r"\.v$", "routed netlist"),
    (r"\.spef$", "parasitics"),
    (r"\.func\.sdc$", "constraints, functional mode"),
    (r"\.shift\.sdc$", "constraints, scan shift mode"),
    (r"\.pins\.tsv$", "pin order"),
]


def fail(message):
    sys.exit("handoff_manifest: " + message)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(values, option):
    found = []
    for value in values:
        if "=" not in value:
            fail("%s takes NAME=PATH, not '%s'" % (option, value))
        found.append(tuple(value.split("=", 1)))
    return found


def git_state():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode or status.returncode:
        fail("git cannot tell the commit: " + (head.stderr or status.stderr).strip())
    changed = [line[3:] for line in status.stdout.splitlines() if line.strip()]
    if not changed:
        return head.stdout.strip(), "clean"
    listed = ", ".join(changed[:8]) + (" and %d more" % (len(changed) - 8) if len(changed) > 8 else "")
    return head.stdout.strip(), "dirty, %d paths differ from it: %s" % (len(changed), listed)


# Other runs beside this one that recorded the handed-off file, with their verdicts
def other_runs(run, path, digest):
    found = []
    for report in sorted(run.parent.glob("*/report.json")):
        if report.parent == run:
            continue
        try:
            other = json.loads(report.read_text())
        except ValueError:
            continue
        if other.get("inputs", {}).get(path) == digest:
            found.append("%s (SIGNOFF %s)" % (report.parent, other.get("verdict", "?")))
    return found


def rc_models(rules):
    text = Path(rules).read_text()
    models = re.findall(r"^DensityModel\s+(\d+)", text, re.M)
    if not models:
        fail("%s names no DensityModel, so its RC corners are unknown" % rules)
    return models


def liberty_corner(path):
    head = Path(path).read_text()[:4000]
    found = {key: re.search(r"\b%s\s*:\s*([-\d.]+)" % key, head) for key in ("nom_voltage", "nom_temperature")}
    if not all(found.values()):
        return "no nominal conditions"
    return "%s V, %s C" % (found["nom_voltage"].group(1), found["nom_temperature"].group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--dir", required=True)
    parser.add_argument("--run", required=True)
    parser.add_argument("--rules", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--made-from", nargs="*", default=[])
    parser.add_argument("--recorded", nargs="*", default=[])
    parser.add_argument("--start", nargs="*", default=[],
                        help="layouts that the run read as an ECO's start ([frozen] start), which are not handed off")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    folder = Path(args.dir)
    out = Path(args.out)
    out.unlink(missing_ok=True)
    files = sorted(path for path in folder.iterdir() if path.is_file() and path != out)
    if not files:
        fail("%s holds no files" % folder)

    commit, state = git_state()
    report_path = Path(args.run) / "report.json"
    if not report_path.is_file():
        fail("no sign-off report at %s" % report_path)
    report = json.loads(report_path.read_text())
    inputs = report.get("inputs", {})

    lines = ["%s hand-off" % args.level, ""]
    lines.append("commit    %s (%s)" % (commit, state))
    lines.append("sign-off  %s: SIGNOFF %s (signoff %s, %s)" % (
        args.run, report.get("verdict", "?"), report.get("version", "?"),
        "release" if report.get("release") else "not a release run"))

    # SIGN-OFF INPUTS
    # Every layout file that the run recorded is compared, so that a GDS or DEF the run did not judge shows.
    recorded = pairs(args.recorded, "--recorded")
    compared = {path for _, path in recorded}
    rows = []
    misses = []
    # An ECO's start is compared with the file that now lies at its path.
    for path in args.start:
        if not Path(path).is_file():
            fail("the ECO's start %s is missing" % path)
        actual = sha256(path)
        compared.add(path)
        if path not in inputs:
            rows.append(("-", actual, "-", "NOT RECORDED as the ECO's start " + path))
            misses.append("the ECO's start %s was not recorded by the run" % path)
        elif inputs[path] == actual:
            rows.append((inputs[path], actual, "-", "match, the ECO's start, recorded as " + path))
        else:
            rows.append((inputs[path], actual, "-", "MISMATCH, the ECO's start, recorded as " + path))
            misses.append("the run's ECO start %s differs from the file at that path" % path)
    for name, path in recorded:
        handed = folder / name
        if not handed.is_file():
            fail("%s is listed for comparison but was not handed off" % handed)
        actual = sha256(handed)
        if path not in inputs:
            rows.append(("-", actual, name, "NOT RECORDED as " + path))
            misses.append("%s was not recorded by the run" % name)
            continue
        if inputs[path] == actual:
            rows.append((inputs[path], actual, name, "match, recorded as " + path))
            continue
        rows.append((inputs[path], actual, name, "MISMATCH, recorded as " + path))
        others = other_runs(Path(args.run), path, actual)
        misses.append("the run judged another %s than the one handed off%s" % (
            name, "; runs that recorded this one: " + ", ".join(others) if others else ""))
    for path in sorted(inputs):
        if path.endswith((".def", ".gds")) and path not in compared:
            rows.append((inputs[path], "-", "-", "NOT COMPARED, recorded as " + path))
            misses.append("%s was recorded by the run and not compared" % path)
    if misses:
        for miss in misses:
            lines.append("MISMATCH  " + miss)
    else:
        lines.append("          every file that the run recorded and that is handed off here matches")
    lines.append("")
    lines.append("recorded by the run (sha256)                                      handed off (sha256)"
                 "                                               file")
    for was, now, name, verdict in rows:
        lines.append("%-64s  %-64s  %s: %s" % (was, now, name, verdict))

    # CORNERS
    models = rc_models(args.rules)
    lines.append("")
    if len(models) == 1:
        lines.append("RC corners: one. The kit's extraction rules (%s) hold a single model (DensityModel %s), which "
                     "serves SS, TT and FF alike, so %s is the only SPEF." % (Path(args.rules).name, models[0],
                                                                            args.spef))
    else:
        fail("the rules hold %d models (%s), and the hand-off has one SPEF" % (len(models), ", ".join(models)))
    corners = ["%s (%s)" % (path.name, liberty_corner(path)) for path in files if path.suffix == ".lib"]
    lines.append("Liberty: " + ", ".join(corners) + ".")
    for path in files:
        if path.suffix == ".sdc":
            for source in re.findall(r"^\s*source\s+(\S+)", path.read_text(), re.M):
                lines.append("%s sources %s, which the chip's timer must read as well." % (path.name, source))

    # MADE FROM
    lines.append("")
    lines.append("made from (sha256)")
    for name, path in pairs(args.made_from, "--made-from"):
        if not Path(path).is_file():
            fail("the input %s is missing" % path)
        lines.append("%s  %s (%s)" % (sha256(path), path, name))

    # FILES
    lines.append("")
    lines.append("files (sha256, bytes, file, contents)")
    for path in files:
        contents = next((text for pattern, text in CONTENTS if re.search(pattern, path.name)), "")
        lines.append("%s  %11d  %-24s %s" % (sha256(path), path.stat().st_size, path.name, contents))

    out.write_text("\n".join(lines) + "\n")
    print("handoff_manifest: %s, %d files, %s SIGNOFF %s, %s" % (
        out, len(files), args.run, report.get("verdict", "?"),
        "recorded files match" if not misses else "%d MISMATCH" % len(misses)))
    for miss in misses:
        print("handoff_manifest: MISMATCH " + miss)


if __name__ == "__main__":
    main()
