#!/usr/bin/env python3
# Operand isolation of the lanes on the final netlist

import collections
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import power_breakdown as breakdown
import power_windows as windows

ROOT = windows.ROOT
BUILD = windows.BUILD
OUT = os.path.abspath(os.environ.get("ISOLATION_DIR", os.path.join(BUILD, "power", "isolation")))
FORCE_LANE = os.environ.get("ISOLATION_FORCE_LANE", "")
PRODUCT_STAGES = ("u_product_inputs", "u_weighted", "u_moments", "u_products")
WINDOWS = (("reference", "zero"), ("zero", "invalid"), ("invalid", "end"))
STARTED = time.time()


def say(text):
    print("[%6.1f min] %s" % ((time.time() - STARTED) / 60.0, text), flush=True)


class Failure(Exception):
    pass


def phases(log):
    found = {}
    for stamp, name in re.findall(r"^\[\s*([0-9.]+) ns\] phase (\w+) after", open(log).read(), re.M):
        found[name] = int(round(1000.0 * float(stamp)))
    return found


def bench_passed(log):
    text = open(log).read()
    return "BENCH PASS" in text and not re.search(r"\bERROR\b", text)


# Generate the case from the reference model
def write_case():
    program = os.path.join(OUT, "isolation_case")
    subprocess.check_call(["gcc", "-O2", "-std=c11", "-Wall", "-ffp-contract=off", "-I", os.path.join(ROOT, "model"),
                           os.path.join(ROOT, "scripts", "isolation_case.c"), os.path.join(ROOT, "model", "mfit_model.c"),
                           "-o", program, "-lm"])
    prefix = os.path.join(OUT, "isolation")
    subprocess.check_call([program, prefix])
    return os.path.relpath(prefix, os.path.join(ROOT, "tests", "cases"))


# Hold one lane's first product gate open, so that the check can be seen to
# fail. This runs only when ISOLATION_FORCE_LANE names a lane.
def write_force_module(path, netlist_text):
    gate = "g_lane[%s].u_lane.u_product_inputs.u_gate.u_icg" % FORCE_LANE
    if (" \\%s " % gate) not in netlist_text:
        raise Failure("no clock gate %s in the netlist" % gate)
    with open(path, "w") as out:
        out.write("// Product gate held open\n\nmodule mfit_isolation_force;\n\n"
                  "    initial force %s.\\%s .ENA = 1'b1;\n\nendmodule\n" % (windows.DUT_SCOPE, gate))
    say("the product gate of lane %s is forced open" % FORCE_LANE)


# Nets of the product stages of each lane: the flop outputs, the logic
# between them up to the lane's edge, and their gated clocks
def product_nets(masters, driver, loads):
    outputs = collections.defaultdict(list)
    for net, instance in driver.items():
        outputs[instance].append(net)
    sets = {}
    lanes = sorted(set(re.findall(r"^g_lane\[(\d+)\]\.", "\n".join(masters), re.M)), key=int)
    expected = windows.record_lanes()
    if lanes != [str(lane) for lane in range(expected)]:
        raise Failure("the netlist has lanes %s, %s gives %d" % (
            ", ".join(lanes) or "none", os.path.relpath(windows.RECORD, ROOT), expected))
    for lane in lanes:
        prefix = "g_lane[%s].u_lane." % lane
        registers = [instance for instance in masters
                     if breakdown.FLOP_CELL.match(masters[instance])
                     and any(instance.startswith(prefix + stage + ".") for stage in PRODUCT_STAGES)]
        register_nets = {net for instance in registers for net in outputs[instance]}

        # Follow the flop outputs through logic until a flop or another unit
        logic_nets = set()
        frontier = list(register_nets)
        seen = set(frontier)
        while frontier:
            net = frontier.pop()
            for instance, _ in loads.get(net, []):
                master = masters[instance]
                if breakdown.FLOP_CELL.match(master) or master.startswith(("ICG", "fakeram")):
                    continue
                if breakdown.unit_of(instance) and not instance.startswith(prefix):
                    continue
                for following in outputs[instance]:
                    if following not in seen:
                        seen.add(following)
                        logic_nets.add(following)
                        frontier.append(following)

        # Gated clocks from each stage's gate to its flops
        clock_nets = set()
        for stage in PRODUCT_STAGES:
            gate = prefix + stage + ".u_gate.u_icg"
            if gate not in masters:
                raise Failure("no clock gate %s in the netlist" % gate)
            frontier = list(outputs[gate])
            while frontier:
                net = frontier.pop()
                clock_nets.add(net)
                for instance, pin in loads.get(net, []):
                    if breakdown.TREE_CELL.match(masters[instance]) and pin == "A":
                        frontier.extend(outputs[instance])
        sets[lane] = {"product registers": register_nets, "multiplier logic": logic_nets,
                      "gated clocks": clock_nets}
        if not registers or not logic_nets:
            raise Failure("lane %s: no product registers or logic found" % lane)
    return sets


def toggles(net_saif):
    text = open(net_saif).read()
    block = re.search(r"^\(INSTANCE dut\n\(NET\n(.*?)^\)$", text, re.M | re.S)
    if not block:
        raise Failure("no nets of the block in %s" % net_saif)
    found = {}
    for name, x_time, count in re.findall(r"^\((\S+) .*\(TX (\d+)\) \(TC (\d+)\)\)$", block.group(1), re.M):
        found[name.replace("\\", "")] = (int(x_time), int(count))
    return found


def main():
    try:
        os.makedirs(OUT, exist_ok=True)
        for stale in os.listdir(OUT):
            if stale.endswith((".saif", ".log", ".status")):
                os.remove(os.path.join(OUT, stale))

        # Prepare the case and the gate-level run
        case = write_case()
        models = os.path.join(OUT, "cells.v")
        windows.write_cell_models(models)
        start = os.path.join(OUT, "sram_start.sv")
        windows.write_start_module(start)
        extra = [start]
        tops = windows.TOPS
        if FORCE_LANE:
            force = os.path.join(OUT, "force.sv")
            write_force_module(force, open(windows.NETLIST).read())
            extra.append(force)
            tops += ",mfit_isolation_force"
        gate_list = os.path.join(OUT, "gate.f")
        windows.write_gate_list(gate_list, models, extra)
        plusargs = ["+test=registers", "+case=" + case, windows.PERIOD_ARGUMENT]

        # Find the phase edges in a whole run
        say("isolation case on %s" % os.path.relpath(windows.NETLIST, ROOT))
        edge_log = os.path.join(OUT, "gate_case.log")
        code = subprocess.call([windows.ACTIVITY_SIM, gate_list, tops, edge_log, "-", "-", "-", "-"] + plusargs,
                               cwd=ROOT)
        if code != 0 or not bench_passed(edge_log):
            raise Failure("isolation case failed on the netlist (see %s)" % edge_log)
        say("the block reports %d lanes" % windows.check_lanes(edge_log))
        edges = phases(edge_log)
        for name, _ in WINDOWS:
            if name not in edges:
                raise Failure("the case gave no phase %s" % name)
        for first, last in WINDOWS:
            say("  %-9s %10.3f to %10.3f ns" % (first, edges[first] / 1000.0, edges[last] / 1000.0))

        # One activity run a window
        jobs = []
        for first, last in WINDOWS:
            jobs.append(windows.Job("simulation " + first,
                                    [windows.ACTIVITY_SIM, gate_list, tops, os.path.join(OUT, "gate_%s.log" % first),
                                     os.path.join(OUT, "%s_nets.saif" % first), windows.DUT_SCOPE, str(edges[first]),
                                     str(edges[last])] + plusargs,
                                    os.path.join(OUT, "gate_%s.job.log" % first)))
        windows.run_jobs(jobs)

        # Count toggles on the product nets of every lane
        masters, driver, loads, _ = breakdown.read_netlist()
        sets = product_nets(masters, driver, loads)
        lines = ["Toggles on the lanes' product nets, from %s" % windows.provenance(),
                 "%-5s %-18s %6s %11s %11s %11s" % ("lane", "nets", "count", "reference", "zero", "invalid")]
        failed = []
        counts = {}
        for first, _ in WINDOWS:
            activity = toggles(os.path.join(OUT, "%s_nets.saif" % first))
            for lane, groups in sets.items():
                for group, nets in groups.items():
                    missing = [net for net in nets if net not in activity]
                    if missing:
                        raise Failure("%s: net %s has no activity record" % (first, missing[0]))
                    counts[first, lane, group] = (sum(activity[net][1] for net in nets),
                                                  sum(activity[net][0] for net in nets))
        for lane, groups in sets.items():
            for group, nets in groups.items():
                cells = []
                for first, _ in WINDOWS:
                    count, x_time = counts[first, lane, group]
                    cells.append("%d%s" % (count, " X" if x_time else ""))
                    if first == "reference" and count == 0:
                        failed.append("lane %s %s never toggle with usable tiles" % (lane, group))
                    if first != "reference" and (count or x_time):
                        failed.append("lane %s %s: %d toggles%s in the %s window" % (
                            lane, group, count, " and unknown time" if x_time else "", first))
                lines.append("%-5s %-18s %6d %11s %11s %11s" % ((lane, group, len(nets)) + tuple(cells)))
        print("\n".join(lines))
        with open(os.path.join(OUT, "isolation.txt"), "w") as out:
            out.write("\n".join(lines + failed) + "\n")
        if failed:
            for text in failed:
                print("FAIL %s" % text)
            return 1
        print("PASS no product net of any lane toggles over the zero-weight and unusable tiles")
        return 0
    except (Failure, OSError, subprocess.CalledProcessError, windows.Failure) as failure:
        print("FAIL %s" % failure)
        return 1


if __name__ == "__main__":
    sys.exit(main())
