#!/usr/bin/env python3
# Workload power windows

import argparse
import glob
import hashlib
import json
import os
import re
import signal
import subprocess
import sys
import time

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "mfit_1g25")))
OUT = os.path.abspath(os.environ.get("POWER_DIR", os.path.join(BUILD, "power")))
PLATFORM = os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7")
ACTIVITY_SIM = os.environ.get("ACTIVITY_SIM", os.path.join(ROOT, "tools", "activity_sim.sh"))
OPENROAD = os.environ.get("OPENROAD", "openroad")
SLOTS = int(os.environ.get("POWER_JOBS", "3"))
IDLE_LIMIT = float(os.environ.get("IDLE_RATIO_LIMIT_PCT", "15"))
PREVIEW_LIMIT = float(os.environ.get("PREVIEW_RATIO_LIMIT_PCT", "45"))
UNKNOWN_LIMIT = float(os.environ.get("UNKNOWN_LIMIT_PCT", "0"))
START_SEED = int(os.environ.get("SRAM_START_SEED", "1"))

FINAL = os.path.join(BUILD, "final")
NETLIST = os.path.join(FINAL, "mfit.v")
DEF = os.path.join(FINAL, "mfit.def")
SDC = os.path.join(FINAL, "mfit.sdc")
SPEF = os.path.join(OUT, "mfit.spef")
TT_SDC = os.path.join(OUT, "mfit_tt.sdc")
RECORD = os.path.join(ROOT, os.environ.get("DESIGN_RECORD") or "design.json")
CLOCK_PS = round(1000 * next(clock["period_ns"] for clock in json.load(open(RECORD))["clocks"]
                             if clock["port"] == "clk"))
PERIOD_ARGUMENT = "+period_ns=%g" % (CLOCK_PS / 1000.0)
LIMITS = os.path.join(ROOT, os.environ.get("LIMITS_FILE") or os.path.join("signoff", "mfit_1g25.limits.toml"))
BENCH_TOP = "mfit_tb"
START_TOP = "mfit_activity_start"
TOPS = BENCH_TOP + "," + START_TOP
DUT_SCOPE = "mfit_tb.dut"
WINDOWS = ("full", "idle", "preview")
EDGES = ["%s_%s_ns" % (window, side) for window in WINDOWS for side in ("start", "end")]
STARTED = time.time()


class Failure(Exception):
    pass


def say(text):
    print("[%6.1f min] %s" % ((time.time() - STARTED) / 60.0, text), flush=True)


def need(path):
    if not os.path.exists(path):
        raise Failure("missing %s" % path)
    return path


def figures(log_path):
    found = {}
    with open(log_path) as log:
        for line in log:
            match = re.match(r"FIGURE (\w+) (\S+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


def bench_errors(log_path):
    with open(log_path) as log:
        return [line.rstrip() for line in log if re.search(r"\bERROR\b", line)]


def ps(ns):
    return int(round(ns * 1000.0))


# Lane count of the design record: its MFIT_LANES, or else the RTL's own default
def record_lanes():
    record = json.load(open(RECORD))
    defines = record.get("defines") or {}
    if "MFIT_LANES" in defines:
        return int(defines["MFIT_LANES"])
    found = [int(match) for name in record["files"]
             for match in re.findall(r"^\s*`define\s+MFIT_LANES\s+(\d+)", open(os.path.join(ROOT, name)).read(), re.M)]
    if len(found) != 1:
        raise Failure("no single default of MFIT_LANES in the RTL of %s" % os.path.relpath(RECORD, ROOT))
    return found[0]


# The netlist's block must report the record's lane count, since synthesis
# without the record's defines builds the RTL's default
def check_lanes(log_path):
    reported = figures(log_path).get("lanes")
    expected = record_lanes()
    if reported != expected:
        raise Failure("the block of %s reports %s lanes, %s gives %d" % (
            os.path.relpath(NETLIST, ROOT), "no" if reported is None else "%d" % reported,
            os.path.relpath(RECORD, ROOT), expected))
    return expected


# Kit models for all three flavours. The kit has Verilog for RVT only, and
# the other flavours differ in name alone. The primitives are kept once.
def write_cell_models(path):
    sources = sorted(glob.glob(os.path.join(PLATFORM, "verilog", "stdcell", "asap7sc7p5t_*_RVT_TT_*.v")))
    if len(sources) != 5:
        raise Failure("expected 5 kit model files, found %d" % len(sources))
    with open(path, "w") as out:
        for source in sources:
            out.write(open(source).read() + "\n")
        for suffix in ("L", "SL"):
            for source in sources:
                text = re.sub(r"\nprimitive\b.*?\nendprimitive", "\n", open(source).read(), flags=re.S)
                out.write(text.replace("_ASAP7_75t_R", "_ASAP7_75t_" + suffix) + "\n")
    modules = set(re.findall(r"^\s*module\s+(\w+)", open(path).read(), re.M))
    used = set(re.findall(r"^ (\w+_ASAP7_75t_\w+) ", open(NETLIST).read(), re.M))
    missing = sorted(used - modules)
    if missing:
        raise Failure("no model for %d cells, such as %s" % (len(missing), missing[0]))


# Use the kit's clock-gate model in place of the testbench's own, which
# would define the same module twice.
def write_gate_list(path, models, extra=()):
    bench = json.load(open(RECORD))["bench"]
    lines = ["--timescale " + bench["timescale"], models, NETLIST]
    for name in bench["files"]:
        if not name.startswith("tb/cells/"):
            lines.append(need(os.path.join(ROOT, name)))
    lines.extend(extra)
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# Fill every SRAM and its read register with random words at time zero, as
# silicon starts. The bench's macro models start as X, so words read before
# their first write, and the outputs of a macro before its first read, would
# leave X on the nets behind them.
def write_start_module(path):
    macros = re.findall(r"^ (fakeram_256x(\d+)) (\\\S+ |\w+)", open(NETLIST).read(), re.M)
    if not macros:
        raise Failure("no SRAM instances in %s" % NETLIST)
    lines = ["// SRAM contents at the start of an activity run", "",
             "module %s;" % START_TOP, "",
             "    int unsigned state = 32'd%d;" % (0x9E3779B9 ^ START_SEED), "",
             "    function automatic logic [31:0] draw();",
             "        state ^= state << 13;",
             "        state ^= state >> 17;",
             "        state ^= state << 5;",
             "        return state;",
             "    endfunction", "",
             "    initial begin"]
    for _, width, instance in macros:
        words = ", ".join(["draw()"] * (int(width) // 32))
        scope = "%s.%s" % (DUT_SCOPE, instance if instance.endswith(" ") else instance + " ")
        lines.append("        for (int word = 0; word < 256; word++) begin")
        lines.append("            %s.mem[word] = {%s};" % (scope, words))
        lines.append("        end")
        lines.append("        %s.rd_out = {%s};" % (scope, words))
    lines += ["    end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")
    return len(macros)


# The final SDC names the slow library in its driving cells. Drop the
# library, so that the cell is found in the typical one.
def write_typical_sdc():
    text = open(SDC).read()
    with open(TT_SDC, "w") as out:
        out.write(re.sub(r"-library \S+ ", "", text))


# Rewrite the simulator's activity, which has the nets of the block, as
# activity at every pin of every instance, which is what the power
# analysis annotates.
def pin_activity(net_saif, pin_saif, window, span_ps):
    text = open(net_saif).read()
    duration = re.search(r"\(DURATION (\d+)\)", text)
    timescale = re.search(r"\(TIMESCALE ([^)]*)\)", text)
    if not duration or not timescale:
        raise Failure("%s: no DURATION or TIMESCALE in %s" % (window, net_saif))
    # The simulator may open the record a few steps after the window's start.
    # Keep its own duration, and allow up to one core clock period less.
    recorded = int(duration.group(1))
    if timescale.group(1).split() != ["1", "ps"] or not span_ps - CLOCK_PS <= recorded <= span_ps:
        raise Failure("%s: activity covers %s x %s, not %d ps" % (window, duration.group(1),
                                                                 timescale.group(1), span_ps))
    block = re.search(r"^\(INSTANCE dut\n\(NET\n(.*?)^\)$", text, re.M | re.S)
    if not block:
        raise Failure("%s: no nets of the block in %s" % (window, net_saif))
    nets = {}
    for line in block.group(1).splitlines():
        match = re.match(r"\((\S+) (\(T0 \d+\) \(T1 \d+\) \(TX (\d+)\) \(TC \d+\))\)$", line)
        if not match:
            raise Failure("%s: unparsed activity line %s" % (window, line))
        nets[match.group(1).replace("\\", "")] = (match.group(2), int(match.group(3)))

    netlist = open(NETLIST).read()
    instance_pattern = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);$", re.M | re.S)
    connection_pattern = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+ |[^()\s]+)?\s*\)")
    instances = 0
    pins = 0
    unknown = []
    with_x = set()
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )",
             "(TIMESCALE 1 ps)", "(DURATION %d)" % recorded, "(INSTANCE mfit_tb", "(INSTANCE dut", "(NET"]
    for name, (activity, x_time) in nets.items():
        if "." not in name:
            lines.append("(%s %s)" % (re.sub(r"([\[\]])", r"\\\1", name), activity))
    lines.append(")")
    for match in instance_pattern.finditer(netlist):
        master, instance, connections = match.groups()
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance.strip().lstrip("\\")
        entries = []
        for pin, connection in connection_pattern.findall(connections):
            if not connection:
                continue
            if connection.startswith("{"):
                parts = re.findall(r"\\\S+ |[^,{}\s]+", connection)
                bits = [("%s\\[%d\\]" % (pin, len(parts) - 1 - index), part) for index, part in enumerate(parts)]
            else:
                bits = [(pin, connection)]
            for pin_name, net in bits:
                net = net.strip().lstrip("\\")
                if re.match(r"\d*'[bhd]", net):
                    continue
                if net not in nets:
                    unknown.append(net)
                    continue
                activity, x_time = nets[net]
                if x_time:
                    with_x.add(net)
                entries.append("(%s %s)" % (pin_name, activity))
        if entries:
            instances += 1
            pins += len(entries)
            lines.append("(INSTANCE %s" % re.sub(r"([\[\]])", r"\\\1", instance))
            lines.append("(NET")
            lines.extend(entries)
            lines.append(")")
            lines.append(")")
    lines.extend([")", ")", ")"])
    if unknown:
        raise Failure("%s: %d connections name no simulated net, such as %s" % (window, len(unknown), unknown[0]))
    if instances == 0:
        raise Failure("%s: no instances found in %s" % (window, NETLIST))
    with open(pin_saif, "w") as out:
        out.write("\n".join(lines) + "\n")
    unknown_share = 100.0 * sum(x_time for activity, x_time in nets.values()) / (len(nets) * recorded)
    return instances, pins, len(nets), len(with_x), unknown_share, recorded


class Job:
    def __init__(self, name, command, log, after=(), before=None, environment=None):
        self.name = name
        self.command = command
        self.log = log
        self.after = list(after)
        self.before = before
        self.environment = environment
        self.process = None
        self.started = None


def stop(jobs):
    for job in jobs:
        if job.process and job.process.poll() is None:
            os.killpg(job.process.pid, signal.SIGTERM)
            job.process.wait()


def run_jobs(jobs):
    waiting = list(jobs)
    running = []
    done = set()
    try:
        while waiting or running:
            for job in list(running):
                code = job.process.poll()
                if code is None:
                    continue
                running.remove(job)
                minutes = (time.time() - job.started) / 60.0
                if code != 0:
                    say("%s FAILED with exit %d after %.1f min, see %s" % (job.name, code, minutes, job.log))
                    raise Failure("%s failed" % job.name)
                say("%s done after %.1f min" % (job.name, minutes))
                done.add(job.name)
            for job in list(waiting):
                if len(running) >= SLOTS:
                    break
                if any(name not in done for name in job.after):
                    continue
                waiting.remove(job)
                if job.before:
                    job.before()
                say("%s started" % job.name)
                environment = dict(os.environ)
                environment.update(job.environment or {})
                job.started = time.time()
                with open(job.log, "w") as log:
                    job.process = subprocess.Popen(job.command, cwd=ROOT, env=environment, stdout=log,
                                                   stderr=subprocess.STDOUT, start_new_session=True)
                running.append(job)
            time.sleep(2)
    finally:
        stop(running)


def measure():
    for path in (NETLIST, DEF, SDC, RECORD, LIMITS, os.path.join(PLATFORM, "rcx_patterns.rules"), ACTIVITY_SIM,
                 os.path.join(ROOT, "tests", "cases", "workload.stim")):
        need(path)
    os.makedirs(OUT, exist_ok=True)
    for stale in glob.glob(os.path.join(OUT, "*.json")) + glob.glob(os.path.join(OUT, "*.saif")):
        os.remove(stale)

    # Prepare the gate-level run
    models = os.path.join(OUT, "cells.v")
    write_cell_models(models)
    start = os.path.join(OUT, "sram_start.sv")
    say("%d SRAMs start from random words" % write_start_module(start))
    gate_list = os.path.join(OUT, "gate.f")
    write_gate_list(gate_list, models, [start])
    write_typical_sdc()

    # Find the window edges in a whole workload run on the final netlist
    say("workload run on the final netlist for the window edges")
    edge_log = os.path.join(OUT, "gate_workload.log")
    code = subprocess.call([ACTIVITY_SIM, gate_list, TOPS, edge_log, "-", "-", "-", "-", "+test=workload", PERIOD_ARGUMENT],
                           cwd=ROOT)
    edges = figures(edge_log)
    if code != 0 or "BENCH PASS" not in open(edge_log).read():
        raise Failure("workload run on the final netlist failed (see %s)" % edge_log)
    missing = [edge for edge in EDGES if edge not in edges]
    if missing:
        raise Failure("workload run gave no %s" % ", ".join(missing))
    stamps = re.findall(r"^\[\s*([0-9.]+) ns\]", open(edge_log).read(), re.M)
    say("whole workload simulated to %s ns at %d ps, testbench passed, %d lanes" % (
        stamps[-1], CLOCK_PS, check_lanes(edge_log)))
    for window in WINDOWS:
        say("  %-8s %10.3f to %10.3f ns" % (window, edges[window + "_start_ns"], edges[window + "_end_ns"]))

    # One gate-level run a window, cut at the window's end, then the
    # parasitics and the power of each window
    jobs = []
    for window in ("preview", "idle", "full"):
        start, end = ps(edges[window + "_start_ns"]), ps(edges[window + "_end_ns"])
        jobs.append(Job("simulation " + window,
                        [ACTIVITY_SIM, gate_list, TOPS, os.path.join(OUT, "gate_%s.log" % window),
                         os.path.join(OUT, "%s_nets.saif" % window), DUT_SCOPE, str(start), str(end),
                         "+test=workload", PERIOD_ARGUMENT],
                        os.path.join(OUT, "gate_%s.job.log" % window)))
    jobs.append(Job("extraction", [OPENROAD, "-no_init", "-exit", os.path.join(ROOT, "scripts", "power_extract.tcl")],
                    os.path.join(OUT, "extract.log"),
                    environment={"POWER_DEF": DEF, "POWER_SPEF": SPEF}))
    conversions = {}
    for window in WINDOWS:
        def convert(window=window):
            start, end = ps(edges[window + "_start_ns"]), ps(edges[window + "_end_ns"])
            check_gate_run(window, edges, end)
            conversions[window] = pin_activity(os.path.join(OUT, "%s_nets.saif" % window),
                                               os.path.join(OUT, "%s.saif" % window), window, end - start)
            say("%s: %d instances, %d pins from %d nets, %d nets unknown (X) for part of the window, "
                "%.2f%% of net time unknown, %d ps recorded" % ((window,) + conversions[window]))
        jobs.append(Job("power " + window,
                        [OPENROAD, "-no_init", "-exit", os.path.join(ROOT, "scripts", "power_report.tcl")],
                        os.path.join(OUT, "power_%s.log" % window),
                        after=["simulation " + window, "extraction"], before=convert,
                        environment={"POWER_WINDOW": window, "POWER_DEF": DEF, "POWER_SPEF": SPEF,
                                     "POWER_SDC": TT_SDC, "POWER_SAIF": os.path.join(OUT, "%s.saif" % window),
                                     "POWER_JSON": os.path.join(OUT, "%s.json" % window),
                                     "POWER_INSTANCES": os.path.join(OUT, "%s_cells.json" % window),
                                     "POWER_SCOPE": "mfit_tb/dut"}))
    run_jobs(jobs)

    with open(os.path.join(OUT, "windows.json"), "w") as out:
        json.dump({window: [edges[window + "_start_ns"], edges[window + "_end_ns"]] for window in WINDOWS}, out)


# A window's run must agree with the whole run on every edge it reached,
# and its testbench must have found no error before the cut.
def check_gate_run(window, edges, end_ps):
    log = os.path.join(OUT, "gate_%s.log" % window)
    errors = bench_errors(log)
    if errors:
        raise Failure("%s: window run reported %d errors, first: %s" % (window, len(errors), errors[0]))
    found = figures(log)
    if window + "_start_ns" not in found:
        raise Failure("%s: window run never reached the window" % window)
    for edge in EDGES:
        if ps(edges[edge]) < end_ps and found.get(edge) != edges[edge]:
            raise Failure("%s: %s is %s, in the whole run %s" % (window, edge, found.get(edge), edges[edge]))


# Unknown (X) time of the block's nets in one window, and the units that hold
# most of it
def unknown_time(net_saif):
    text = open(need(net_saif)).read()
    recorded = int(re.search(r"\(DURATION (\d+)\)", text).group(1))
    block = re.search(r"^\(INSTANCE dut\n\(NET\n(.*?)^\)$", text, re.M | re.S)
    if not block:
        raise Failure("no nets of the block in %s" % net_saif)
    nets = 0
    total = 0
    units = {}
    for name, x_time in re.findall(r"^\((\S+) .*\(TX (\d+)\)", block.group(1), re.M):
        nets += 1
        if x_time == "0":
            continue
        total += int(x_time)
        unit = re.sub(r"\[\d+\]", "", name.replace("\\", "").split(".")[0]) if "." in name else "top level"
        units[unit] = units.get(unit, 0) + int(x_time)
    share = 100.0 * total / (nets * recorded)
    worst = sorted(units.items(), key=lambda item: -item[1])[:3]
    return share, ["%s %.3f%%" % (unit, 100.0 * value / (nets * recorded)) for unit, value in worst]


def fixed_sram_mw():
    import tomllib
    with open(need(LIMITS), "rb") as limits:
        each = tomllib.load(limits).get("power", {}).get("macro_mw", {})
    masters = re.findall(r"^ (fakeram_256x\d+) ", open(NETLIST).read(), re.M)
    if not each or not masters or any(master not in each for master in masters):
        raise Failure("no fixed SRAM power in %s for every SRAM of the netlist" % LIMITS)
    return sum(each[master] for master in masters)


def provenance():
    digest = hashlib.sha256(open(NETLIST, "rb").read()).hexdigest()[:12]
    try:
        commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], cwd=ROOT, capture_output=True,
                                text=True).stdout.strip() or "unknown"
        changed = subprocess.run(["git", "status", "--porcelain", "--", "rtl", "flow", "constraints", "design.json",
                                  "designs"],
                                 cwd=ROOT, capture_output=True, text=True).stdout.strip()
    except OSError:
        commit, changed = "unknown", ""
    written = time.strftime("%Y-%m-%d %H:%M", time.gmtime(os.path.getmtime(NETLIST)))
    return "netlist %s (sha256 %s, written %s UTC), repository at commit %s%s" % (
        os.path.relpath(NETLIST, ROOT), digest, written, commit,
        " with local changes to the design files" if changed else "")


def report():
    spans = json.load(open(need(os.path.join(OUT, "windows.json"))))
    rows = {}
    for window in WINDOWS:
        groups = json.load(open(need(os.path.join(OUT, "%s.json" % window))))
        cells = {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0}
        for group, values in groups.items():
            if group in ("Total", "Macro", "Pad"):
                continue
            for key in cells:
                cells[key] += values[key]
        if abs(cells["total"] - (groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"])) \
                > 1e-3 * groups["Total"]["total"]:
            raise Failure("%s: power groups do not add up to the total" % window)
        rows[window] = (cells, groups["Macro"]["total"])

    lines = ["", "Power at TT (0.7 V, 25 C), mW, with extracted parasitics, from %s" % provenance(),
             "%-8s %21s %9s %9s %9s %13s %14s %14s" % ("window", "span (ns)", "internal", "switching", "leakage",
                                                      "cells (meas)", "SRAMs (est)", "sum (est)")]
    for window in WINDOWS:
        cells, sram = rows[window]
        start, end = spans[window]
        lines.append("%-8s %10.1f-%10.1f %9.3f %9.3f %9.3f %13.3f %14.3f %14.3f" % (
            window, start, end, 1e3 * cells["internal"], 1e3 * cells["switching"], 1e3 * cells["leakage"],
            1e3 * cells["total"], 1e3 * sram, 1e3 * (cells["total"] + sram)))
    lines.append("The SRAM figures are estimates from the typical-only abstracts, counting the clock edges "
                 "that reach each macro. The ratios of the cells leave them out, those of the block include them.")
    lines.append("")

    # Judge the unknown time before the ratios, which count it as no activity
    failed = False
    for window in WINDOWS:
        share, worst = unknown_time(os.path.join(OUT, "%s_nets.saif" % window))
        above = share > UNKNOWN_LIMIT
        failed |= above
        lines.append("%s: %.4f%% of net time unknown (X), %s the allowed %g%%%s" % (
            window, share, "above" if above else "within", UNKNOWN_LIMIT,
            ", most in " + ", ".join(worst) if above else ""))

    full = rows["full"][0]["total"]
    if full <= 0:
        raise Failure("full-load power is not positive")
    for window, limit in (("idle", IDLE_LIMIT), ("preview", PREVIEW_LIMIT)):
        ratio = 100.0 * rows[window][0]["total"] / full
        failed |= ratio > limit
        lines.append("%s/full %.2f%% is %s %g%%" % (window, ratio, "above" if ratio > limit else "within", limit))

    # Whole block, with the SRAM estimate from the edges at each macro clock
    block_full = full + rows["full"][1]
    for window, limit in (("idle", IDLE_LIMIT), ("preview", PREVIEW_LIMIT)):
        ratio = 100.0 * (rows[window][0]["total"] + rows[window][1]) / block_full
        failed |= ratio > limit
        lines.append("block %s/full %.2f%% (estimate) is %s %g%%" % (
            window, ratio, "above" if ratio > limit else "within", limit))

    # The limits also charge each SRAM a fixed power for the IR analysis,
    # which sign-off's power figure includes. Show the ratios with it too.
    fixed = fixed_sram_mw()
    lines.append("with the limits' fixed SRAM power of %.2f mW added, as sign-off's power figure has it, "
                 "idle/full is %.2f%% and preview/full %.2f%% (estimate, not judged)" % (
                     fixed, 100.0 * (1e3 * (rows["idle"][0]["total"] + rows["idle"][1]) + fixed)
                     / (1e3 * block_full + fixed),
                     100.0 * (1e3 * (rows["preview"][0]["total"] + rows["preview"][1]) + fixed)
                     / (1e3 * block_full + fixed)))
    print("\n".join(lines))
    with open(os.path.join(OUT, "summary.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    return not failed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power over the workload windows")
    parser.add_argument("--report-only", action="store_true",
                        help="judge the results of the last run without running it again")
    arguments = parser.parse_args()
    try:
        if not arguments.report_only:
            measure()
        passed = report()
    except Failure as failure:
        print("FAIL %s" % failure)
        return 1
    except (OSError, KeyError, ValueError) as error:
        print("FAIL %s: %s" % (type(error).__name__, error))
        return 1
    if passed:
        print("PASS power ratios and unknown time within the limits")
        return 0
    print("FAIL power ratios or unknown time above the limits")
    return 1


if __name__ == "__main__":
    sys.exit(main())
