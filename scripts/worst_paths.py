#!/usr/bin/env python3
# Worst paths by group from a sign-off run

import argparse
import os
import re
import shlex
import subprocess
import sys
import time
from dataclasses import dataclass

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
TIMER = "openroad -exit -no_init -no_splash -threads 1"
SESSION_TCL = os.path.join(ROOT, "scripts", "worst_paths.tcl")
TOLERANCE_PS = 1.0
STARTED = time.time()

# Pin and port names of the flat netlist
REGISTER_OUT = r"/QN?$"
REGISTER_DATA = r"/D$"
SCAN_IN = r"/SI$"
SRAM_OUT = r"\.u_macro/rd_out\[\d+\]$"
SRAM_IN = r"\.u_macro/(addr_in\[\d+\]|wd_in\[\d+\]|we_in|ce_in)$"
GATE_ENABLE = r"\.u_icg/ENA$"
SRAM_GATE_ENABLE = r"\.u_sram_gate\.u_icg/ENA$"
REGISTER_PORT_SIDE = r"^(reg_[a-z_]+(\[\d+\])?|u_reg_port\..*|u_reg_reset\..*)$"


@dataclass
class Group:
    key: str
    title: str
    mode: str
    corner: str
    side: str
    start: str = ""
    end: str = ""
    either: str = ""
    scan: bool = False

    def takes(self, row):
        if not self.scan and re.search(SCAN_IN, row.end):
            return False
        if self.start and not re.search(self.start, row.start):
            return False
        if self.end and not re.search(self.end, row.end):
            return False
        if self.either and not (re.search(self.either, row.start) or re.search(self.either, row.end)):
            return False
        return True


# Every group by its endpoint and startpoint. A start and an end pattern must
# both match, and "either" matches the start or the end. Scan-in endpoints
# count only where scan is set, because scan_en is held at 0 in func.
GROUPS = [
    Group("vector", "Vector-link input", "func", "SS", "max", start=r"^vec_(valid|data\[\d+\])$"),
    Group("par_ready", "par_ready to the output register and FIFO", "func", "SS", "max", start=r"^par_ready$"),
    Group("parameter", "Parameter-link output", "func", "SS", "max", end=r"^par_(valid|data\[\d+\])$"),
    Group("register_port", "Register port and reg_clk", "func", "SS", "max", either=REGISTER_PORT_SIDE),
    Group("lanes", "Lane register to register", "func", "SS", "max",
          start=r"^g_lane\[\d+\]\..*" + REGISTER_OUT, end=r"^g_lane\[\d+\]\..*" + REGISTER_DATA),
    Group("accumulate", "Accumulate loop", "func", "SS", "max",
          start=r"^u_accumulator\..*" + REGISTER_OUT, end=r"^u_accumulator\.sums\[\d+\]\S*" + REGISTER_DATA),
    Group("solver", "Solver", "func", "SS", "max", start=REGISTER_OUT, end=r"^u_solver\..*" + REGISTER_DATA),
    Group("interpolator", "Interpolator", "func", "SS", "max", start=REGISTER_OUT, end=r"^u_interp\..*" + REGISTER_DATA),
    Group("sram_read", "SRAM read", "func", "SS", "max", start=SRAM_OUT),
    Group("sram_write", "SRAM write", "func", "SS", "max", end=SRAM_IN),
    Group("gate_enable", "Clock-gate enable", "func", "SS", "max", end=GATE_ENABLE),
    Group("sram_gate_enable", "SRAM clock-gate enable", "func", "SS", "max", end=SRAM_GATE_ENABLE),
    Group("sram_hold", "Hold into the SRAMs", "func", "FF", "min", end=SRAM_IN),
    Group("sram_gate_hold", "Hold at the SRAM clock gates", "func", "FF", "min", end=SRAM_GATE_ENABLE),
    Group("func_hold", "Hold in func", "func", "FF", "min", scan=True),
    Group("shift_setup", "Setup in shift", "shift", "SS", "max", scan=True),
    Group("shift_hold", "Hold in shift", "shift", "FF", "min", scan=True),
]

# Units of the clock-gate table, first match wins, after one row for each
# lane that the run's netlist has
LANE = r"^g_lane\[(\d+)\]\."
UNITS = [
    ("accumulator", r"^u_accumulator\."),
    ("solver", r"^u_solver\."),
    ("interpolator", r"^u_interp\."),
    ("registers", r"^u_(regs|reg_port)\."),
    ("sequencer", r"^u_sequencer\."),
    ("ring and input", r"^u_(ring|input)\."),
    ("the rest", r""),
]

RECORD_BEGIN = ".. Tables from make worst-paths, begin"
RECORD_END = ".. Tables from make worst-paths, end"


class Failure(Exception):
    pass


@dataclass
class Row:
    side: str
    role: str
    slack_ps: float
    end: str
    start: str


def say(text):
    print("[%5.1f min] %s" % ((time.time() - STARTED) / 60.0, text), flush=True)


def need(path):
    if not os.path.exists(path):
        raise Failure("missing %s" % path)
    return path


# Read sign-off's slack rows: slack, side, role, port flag, ns, end, start
def read_slacks(path):
    rows = []
    with open(need(path)) as table:
        for number, line in enumerate(table, 1):
            if not line.startswith("slack\t"):
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7 or fields[1] not in ("max", "min"):
                raise Failure("%s:%d: unexpected slack row %r" % (path, number, line.strip()))
            rows.append(Row(fields[1], fields[2], 1000.0 * float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise Failure("%s has no slack rows" % path)
    return rows


def worst(rows):
    return min(rows, key=lambda row: (row.slack_ps, row.end, row.start)) if rows else None


def lane_units(rows):
    lanes = sorted({int(lane) for row in rows for name in (row.start, row.end) for lane in re.findall(LANE, name)})
    if not lanes:
        raise Failure("no lane in the slack rows")
    return [("lane %d" % lane, r"^g_lane\[%d\]\." % lane) for lane in lanes]


# Take the files that sign-off's own timing script read
def script_values(path, names):
    text = open(need(path)).read()
    values = {}
    for name in names:
        match = re.search(r'^set ::so::%s (.*)$' % name, text, re.M)
        if not match:
            raise Failure("%s sets no ::so::%s" % (path, name))
        words = re.findall(r'"([^"]*)"', match.group(1))
        values[name] = words if match.group(1).startswith("[list") else (words[0] if words else "")
    return values


# The session reads the DEF that sign-off exported beside its database, with
# the LEF files of that export, because the database's schema is tied to the
# program that wrote it.
def signoff_inputs(path):
    inputs = script_values(path, ("odb", "libs", "spef", "sdc", "vars", "root"))
    if not inputs["spef"]:
        raise Failure("%s reads no parasitics" % path)
    layout_folder = os.path.dirname(inputs["odb"])
    inputs["def"] = os.path.splitext(inputs["odb"])[0] + ".def"
    inputs["lefs"] = script_values(os.path.join(layout_folder, "export.tcl"), ("lefs",))["lefs"]
    for name in ("def", "spef", "root"):
        need(inputs[name])
    for name in ("libs", "lefs", "sdc"):
        for file in inputs[name]:
            need(file)
    return inputs


def tcl_word(text):
    if re.search(r"[{}\\]", text):
        raise Failure("cannot quote %r for Tcl" % text)
    return "{%s}" % text


def tcl_list(words):
    return " ".join(tcl_word(word) for word in words)


def job_text(inputs, checks, report_file, constraints_file):
    lines = [
        "set liberty_files [list %s]" % tcl_list(inputs["libs"]),
        "set lef_files [list %s]" % tcl_list(inputs["lefs"]),
        "set layout %s" % tcl_word(inputs["def"]),
        "set parasitics %s" % tcl_word(inputs["spef"]),
        "set constraints [list %s]" % tcl_list(inputs["sdc"]),
        "set constraint_root %s" % tcl_word(inputs["root"]),
        "set mode_variables [list %s]" % tcl_list(inputs["vars"]),
        "set report_file %s" % tcl_word(report_file),
        "set constraints_file %s" % tcl_word(constraints_file),
        "set checks {",
    ]
    lines += ["    {%s %s %s %s}" % (key, side, tcl_word(start), tcl_word(end)) for key, side, start, end in checks]
    return "\n".join(lines + ["}", ""])


# A finished session of the same job, newer than everything it read
def reusable(folder, text, inputs):
    job, report, log = (os.path.join(folder, name) for name in ("job.tcl", "paths.rpt", "session.log"))
    if not all(os.path.exists(path) for path in (job, report, log)) or open(job).read() != text:
        return False
    if "WORST PATHS DONE" not in open(log).read():
        return False
    read = [inputs["def"], inputs["spef"], SESSION_TCL] + inputs["libs"] + inputs["lefs"] + inputs["sdc"]
    return all(os.path.getmtime(path) < os.path.getmtime(report) for path in read)


# Split one report_checks path into its point lines
POINT = re.compile(r"^(?P<numbers>(?:\s*-?\d+\.\d+|\s+\d+)+)\s+(?P<text>\S.*?)\s*$")


def points(lines):
    found = []
    for line in lines:
        match = POINT.match(line)
        if not match:
            continue
        numbers = [float(word) for word in match.group("numbers").split()]
        text = match.group("text")
        pin = re.match(r"^([\^v]) (\S+)(?: \((.*)\))?$", text)
        found.append({
            "line": line.rstrip(),
            "numbers": numbers,
            "time": numbers[-1],
            "delay": numbers[-2] if len(numbers) >= 2 else 0.0,
            "pin": pin.group(2) if pin else "",
            "cell": (pin.group(3) or "") if pin else "",
            "text": re.sub(r"^[\^v] ", "", text),
            "driver": pin is not None and len(numbers) == 5,
            "load": numbers[1] if pin is not None and len(numbers) == 5 else 0.0,
        })
    return found


def analyse(key, report, row):
    lines = report.splitlines()
    slack_lines = [line for line in lines if re.search(r"slack \((MET|VIOLATED)\)", line)]
    if len(slack_lines) != 1:
        raise Failure("%s: the report holds %d paths" % (key, len(slack_lines)))
    arrival_at = next(index for index, line in enumerate(lines) if line.strip().endswith("data arrival time"))
    launch = points(lines[:arrival_at])
    capture = points(lines[arrival_at + 1:])
    arrival = float(lines[arrival_at].split()[0])

    # Launch clock up to the startpoint
    start_at = next((index for index, point in enumerate(launch) if point["pin"] == row.start), None)
    if start_at is None:
        raise Failure("%s: %s is not in the path" % (key, row.start))
    clocked = launch[0]["text"].startswith("clock ")
    before = launch[start_at - 1] if start_at > 0 else None
    input_external = 0.0
    clock_pin = before
    if before and before["text"] == "input external delay":
        input_external = before["delay"]
        clock_pin = launch[start_at - 2]
    data_start = before["time"] if before else launch[start_at]["time"]
    launch_latency = clock_pin["time"] - launch[0]["time"] if clocked and clock_pin else None

    # Capture clock up to the check
    capture_latency = None
    if capture and capture[0]["text"].startswith("clock "):
        pins = [point for point in capture if point["pin"]]
        if pins:
            capture_latency = pins[-1]["time"] - capture[0]["time"]
    margins = {point["text"]: point["delay"] for point in capture if not point["pin"]}

    data = launch[start_at:]
    path = {
        "slack": float(slack_lines[0].split()[0]),
        "data_delay": arrival - data_start,
        "skew": None if launch_latency is None or capture_latency is None else capture_latency - launch_latency,
        "launch_latency": launch_latency,
        "capture_latency": capture_latency,
        "input_external": input_external,
        "output_external": -margins.get("output external delay", 0.0),
        "check_time": -margins.get("library setup time", 0.0),
        "crpr": margins.get("clock reconvergence pessimism"),
        "bound": margins.get("max_delay", margins.get("min_delay")),
        "start_delay": data[0]["delay"],
        "cells": [point for point in data[1:] if point["driver"]],
        "wires": [point for point in data[1:] if point["pin"] and not point["driver"]],
    }
    path["limit"] = limit(row, path)
    path["excerpt"] = excerpt(lines, launch, start_at, capture, slack_lines[0])
    return path


def cell_name(cell):
    return re.sub(r"_ASAP7_75t_\w+$", "", cell)


# Name what bounds the path, in one sentence
def limit(row, path):
    data = path["data_delay"]
    cells = path["cells"]
    skew = path["skew"] or 0.0
    types = {}
    for point in cells:
        types[cell_name(point["cell"])] = types.get(cell_name(point["cell"]), 0) + 1
    leading = " and ".join("%d %s" % (count, name)
                           for name, count in sorted(types.items(), key=lambda item: (-item[1], item[0]))[:2])
    wire = max(path["wires"], key=lambda point: point["delay"], default=None)
    load = max(cells, key=lambda point: point["load"], default=None)
    if row.side == "min" and not cells:
        return ("A direct connection from the launching flop, %.1f ps with its clock-to-output, against a capture "
                "clock %.1f ps later than the launch clock." % (data, skew))
    if row.side == "min":
        return ("A short path of %d cells and %.1f ps, against a capture clock %.1f ps later than the launch clock."
                % (len(cells), data, skew))
    if path["bound"] is not None:
        return ("The %.0f ps max-delay bound of the crossing, without clock latency, after %.1f ps of data delay."
                % (path["bound"], data))
    if re.search(SRAM_OUT, row.start) and path["start_delay"] > 0.3 * data:
        return ("The SRAM's clock-to-output of %.1f ps, in %.1f ps of data delay."
                % (path["start_delay"], data))
    if path["input_external"] > data:
        return ("The port budget: the input arrives %.0f ps after the mean clock, ahead of %.1f ps of data delay."
                % (path["input_external"], data))
    if path["output_external"] > data:
        return ("The port budget: the output is due %.0f ps before the next mean clock, after %.1f ps of data delay."
                % (path["output_external"], data))
    if re.search(GATE_ENABLE, row.end) and skew < 0:
        return ("The gate's clock pin, %.1f ps earlier in the tree than the launching clock pin, and its %.1f ps "
                "enable setup." % (-skew, path["check_time"]))
    if wire and wire["delay"] > max(40.0, 0.2 * data):
        return "A long wire: %.1f ps into %s, in %.1f ps of data delay." % (wire["delay"], wire["pin"], data)
    if load and load["load"] >= 20.0 and load["delay"] > 0.1 * data:
        return ("A long wire: %s drives %.1f fF in %.1f ps, in %.1f ps of data delay."
                % (load["pin"], load["load"], load["delay"], data))
    if skew < -0.1 * data:
        return "Clock skew: the capture clock comes %.1f ps before the launch clock." % -skew
    buffers = len([point for point in cells if re.match(r"(BUF|INV|HB)", point["cell"])])
    return ("The logic depth: %d cells, led by %s, with %d %s, in %.1f ps of data delay."
            % (len(cells), leading, buffers, "buffer or inverter" if buffers == 1 else "buffers or inverters", data))


# A few lines of the path: ends, launch pin, the slowest stages, the check
def excerpt(lines, launch, start_at, capture, slack_line):
    header = [line.rstrip() for line in lines if re.match(r"^(Startpoint|Endpoint):|^Fanout\s+Cap", line)]
    data = launch[start_at:]
    slowest = sorted(data[1:-1], key=lambda point: -point["delay"])[:3]
    keep = ([launch[start_at - 1]] if start_at > 0 else []) + [data[0]]
    keep += [point for point in data[1:-1] if point in slowest] + [data[-1]]
    body = []
    last = None
    for point in keep:
        index = launch.index(point)
        if last is not None and index > last + 1:
            body.append("    ...")
        body.append(point["line"])
        last = index
    checks = [point["line"] for point in capture if point["pin"]][-1:]
    checks += [point["line"] for point in capture
               if not point["pin"] and not point["text"].startswith(("clock source latency", "data ", "slack"))
               and not re.match(r"clock \S+ \((rise|fall) edge\)", point["text"])]
    return header + body + ["    ..."] + checks + [slack_line.rstrip()]


def run_session(timer, folder, text):
    job = os.path.join(folder, "job.tcl")
    for stale in ("paths.rpt", "session.sdc"):
        if os.path.exists(os.path.join(folder, stale)):
            os.remove(os.path.join(folder, stale))
    with open(job, "w") as file:
        file.write(text)
    command = shlex.split(timer) + [SESSION_TCL]
    log = open(os.path.join(folder, "session.log"), "w")
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, cwd=folder,
                               env=dict(os.environ, WORST_PATHS_JOB=job))
    return process, log


def split_reports(path):
    reports = {}
    key = None
    for line in open(need(path)):
        match = re.match(r"^=== (\S+)$", line.rstrip())
        if match:
            key = match.group(1)
            reports[key] = []
        elif key:
            reports[key].append(line)
    return {key: "".join(lines) for key, lines in reports.items()}


def derates(path):
    return sorted(line.strip() for line in open(need(path)) if line.startswith("set_timing_derate"))


def checkout(root):
    try:
        commit = subprocess.run(["git", "-C", root, "rev-parse", "--short", "HEAD"], capture_output=True,
                                text=True, check=True).stdout.strip()
        changed = subprocess.run(["git", "-C", root, "status", "--porcelain", "--untracked-files=no"],
                                 capture_output=True, text=True, check=True).stdout.split("\n")
    except (OSError, subprocess.CalledProcessError):
        return "unknown", 0
    return commit, len([line for line in changed if line.strip()])


def ps(value, signed=True):
    if value is None:
        return "n/a"
    return ("%+.1f" if signed else "%.1f") % value


def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = " ".join("=" * width for width in widths)
    lines = [rule, " ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append(" ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def checkout_path(path):
    """Path of a run folder relative to the checkout that holds it."""
    top = path
    while top != os.path.dirname(top) and not os.path.exists(os.path.join(top, ".git")):
        top = os.path.dirname(top)
    if top == os.path.dirname(top):
        return os.path.relpath(path, ROOT)
    return os.path.relpath(path, top)


def record_tables(run, commit, changed, results, gates):
    source = "commit %s" % commit + (" with %d changed files" % changed if changed else "")
    lines = [RECORD_BEGIN, "", "Figures from the sign-off run in ``%s`` (%s)." % (checkout_path(run), source), ""]
    rows = []
    for group in GROUPS:
        row, path = results[group.key]
        rows.append([group.title, "%s %s %s" % (group.mode, group.corner, "setup" if group.side == "max" else "hold"),
                     ps(row.slack_ps), ps(path["data_delay"], False), ps(path["skew"]), ps(path["crpr"])])
    lines += rst_table(["Group", "Check", "Slack ps", "Data ps", "Skew ps", "CRPR ps"], rows)
    lines.append("")
    rows = []
    for group in GROUPS:
        row, path = results[group.key]
        rows.append([group.title, "``%s``" % row.start, "``%s``" % row.end])
    lines += rst_table(["Group", "Startpoint", "Endpoint"], rows)
    lines.append("")
    rows = [[group.title, results[group.key][1]["limit"]] for group in GROUPS]
    lines += rst_table(["Group", "What limits it"], rows)
    lines.append("")
    rows = [[unit, count, ps(row.slack_ps) if row else "n/a", "``%s``" % row.end if row else ""]
            for unit, count, row in gates]
    lines += rst_table(["Unit", "Gates", "Worst ps", "Enable pin"], rows)
    lines += ["", RECORD_END]
    return lines


def update_record(path, lines):
    text = open(path).read() if os.path.exists(path) else ""
    block = "\n".join(lines)
    if RECORD_BEGIN in text and RECORD_END in text:
        head, rest = text.split(RECORD_BEGIN, 1)
        tail = rest.split(RECORD_END, 1)[1]
        text = head + block + tail
    else:
        text = text.rstrip("\n") + ("\n\n" if text else "") + block + "\n"
    with open(path, "w") as record:
        record.write(text)


def main():
    parser = argparse.ArgumentParser(description="worst paths by group from a sign-off run folder")
    parser.add_argument("--run", default=os.path.join(ROOT, "build", "signoff", os.environ.get("CONFIG", "mfit_1g25")),
                        help="sign-off output folder that holds timing/MODE/CORNER")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "paths"))
    parser.add_argument("--record", default="", help="run record whose tables are rewritten")
    parser.add_argument("--timer", default=TIMER, help="command that runs a Tcl script of OpenROAD commands")
    parser.add_argument("--jobs", type=int, default=2, help="timing sessions at once, one thread each")
    parser.add_argument("--reuse", action="store_true",
                        help="reuse a finished session whose job and inputs are unchanged")
    parser.add_argument("--groups", default="", help="time only these groups, comma-separated, and write no record")
    parser.add_argument("--parasitics-from", default="", metavar="CORNER",
                        help="read another corner's parasitics, to see the slack comparison fail")
    parser.add_argument("--liberty-from", default="", metavar="CORNER",
                        help="read another corner's libraries, to see the slack comparison fail")
    args = parser.parse_args()
    run = os.path.abspath(args.run)
    out = os.path.abspath(args.out)
    os.makedirs(out, exist_ok=True)

    # Pick the worst row of each group
    chosen = [key for key in args.groups.split(",") if key]
    unknown = [key for key in chosen if key not in [group.key for group in GROUPS]]
    if unknown:
        raise Failure("unknown groups %s" % ", ".join(unknown))
    groups = [group for group in GROUPS if not chosen or group.key in chosen]
    tables = {("func", "SS"): read_slacks(os.path.join(run, "timing", "func", "SS", "sta.tsv"))}
    results = {}
    for group in groups:
        place = (group.mode, group.corner)
        if place not in tables:
            tables[place] = read_slacks(os.path.join(run, "timing", group.mode, group.corner, "sta.tsv"))
            say("read %d slack rows of %s %s" % (len(tables[place]), *place))
        row = worst([row for row in tables[place] if row.side == group.side and group.takes(row)])
        if row is None:
            raise Failure("group %s has no path in %s %s" % (group.key, group.mode, group.corner))
        results[group.key] = (row, None)
        say("%-13s %+8.1f ps  %s -> %s" % (group.key, row.slack_ps, row.start, row.end))

    # Worst clock-gate enable of each unit
    enables = [row for row in tables[("func", "SS")] if row.side == "max" and re.search(GATE_ENABLE, row.end)]
    gates = []
    left = list(enables)
    units = lane_units(tables[("func", "SS")]) + UNITS
    say("lanes of the run: %s" % ", ".join(unit for unit, _ in units if unit.startswith("lane ")))
    for unit, pattern in units:
        mine = [row for row in left if re.search(pattern, row.end)]
        left = [row for row in left if row not in mine]
        gates.append((unit, len(mine), worst(mine)))

    # Time each path again in one session for each mode and corner
    sessions = {}
    for group in groups:
        row = results[group.key][0]
        sessions.setdefault((group.mode, group.corner), []).append((group.key, group.side, row.start, row.end))
    waiting = list(sessions.items())
    running = []
    finished = {}
    while waiting or running:
        while waiting and len(running) < max(1, args.jobs):
            (mode, corner), checks = waiting.pop(0)
            inputs = signoff_inputs(os.path.join(run, "timing", mode, corner, "sta.tcl"))
            if args.parasitics_from:
                inputs["spef"] = need(os.path.join(os.path.dirname(inputs["spef"]), args.parasitics_from + ".spef"))
            if args.liberty_from:
                inputs["libs"] = [need(re.sub(r"_%s_" % corner, "_%s_" % args.liberty_from, file))
                                  for file in inputs["libs"]]
            folder = os.path.join(out, "%s_%s" % (mode, corner))
            os.makedirs(folder, exist_ok=True)
            report_file = os.path.join(folder, "paths.rpt")
            constraints_file = os.path.join(folder, "session.sdc")
            log_path = os.path.join(folder, "session.log")
            text = job_text(inputs, checks, report_file, constraints_file)
            if args.reuse and reusable(folder, text, inputs):
                finished[(mode, corner)] = (report_file, constraints_file)
                say("reusing the finished session of %s %s" % (mode, corner))
                continue
            process, log = run_session(args.timer, folder, text)
            running.append(((mode, corner), process, log, report_file, constraints_file, log_path))
            say("timing %d paths of %s %s (log %s)" % (len(checks), mode, corner, log_path))
        if running:
            time.sleep(5)
        for entry in list(running):
            place, process, log, report_file, constraints_file, log_path = entry
            if process.poll() is None:
                continue
            running.remove(entry)
            log.close()
            if process.returncode != 0 or "WORST PATHS DONE" not in open(log_path).read():
                raise Failure("the timing session of %s %s failed, see %s" % (*place, log_path))
            finished[place] = (report_file, constraints_file)
            say("finished %s %s" % place)

    # Compare with sign-off, path by path
    failures = []
    for (mode, corner), (report_file, constraints_file) in sorted(finished.items()):
        theirs = derates(os.path.join(run, "timing", mode, corner, "effective.sdc"))
        ours = derates(constraints_file)
        if theirs != ours:
            failures.append("%s %s: derates differ from sign-off's: %s here against %s"
                            % (mode, corner, "; ".join(sorted(set(ours) - set(theirs))) or "none",
                               "; ".join(sorted(set(theirs) - set(ours))) or "none"))
        reports = split_reports(report_file)
        for group in groups:
            if (group.mode, group.corner) != (mode, corner):
                continue
            row = results[group.key][0]
            if group.key not in reports or not reports[group.key].strip():
                failures.append("%s: no path reported from %s to %s" % (group.key, row.start, row.end))
                continue
            path = analyse(group.key, reports[group.key], row)
            results[group.key] = (row, path)
            gap = path["slack"] - row.slack_ps
            verdict = "ok" if abs(gap) <= TOLERANCE_PS else "FAIL"
            say("%-13s sign-off %+8.2f ps, here %+8.2f ps, gap %+6.2f ps %s"
                % (group.key, row.slack_ps, path["slack"], gap, verdict))
            if verdict != "ok":
                failures.append("%s: slack %.2f ps here against %.2f ps at sign-off" % (group.key, path["slack"], row.slack_ps))

    # Write the excerpts and the tables
    commit, changed = checkout(signoff_inputs(os.path.join(run, "timing", "func", "SS", "sta.tcl"))["root"])
    excerpt_path = os.path.join(out, "worst_paths.txt")
    with open(excerpt_path, "w") as text:
        text.write("Worst paths of %s (commit %s)\n" % (run, commit))
        for group in groups:
            row, path = results[group.key]
            text.write("\n%s, %s %s %s\n" % (group.title, group.mode, group.corner,
                                             "setup" if group.side == "max" else "hold"))
            if path is None:
                text.write("    not timed\n")
                continue
            text.write("slack %+.1f ps, data delay %.1f ps, clock skew %s ps, reconvergence %s ps\n"
                       % (row.slack_ps, path["data_delay"], ps(path["skew"]), ps(path["crpr"])))
            text.write("%s\n" % path["limit"])
            text.write("\n".join(path["excerpt"]) + "\n")
    say("wrote %s" % excerpt_path)
    if failures:
        for failure in failures:
            print("FAIL %s" % failure)
        return 1
    if chosen:
        print("PASS %d of %d groups, every slack within %.0f ps of sign-off" % (len(groups), len(GROUPS), TOLERANCE_PS))
        return 0
    tables_path = os.path.join(out, "worst_paths.rst")
    lines = record_tables(run, commit, changed, results, gates)
    with open(tables_path, "w") as tables_file:
        tables_file.write("\n".join(lines) + "\n")
    if args.record:
        update_record(args.record, lines)
        say("rewrote the tables of %s" % args.record)
    print("PASS %d groups, every slack within %.0f ps of sign-off" % (len(GROUPS), TOLERANCE_PS))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as error:
        print("FAIL %s" % error)
        sys.exit(1)
