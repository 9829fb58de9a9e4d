#!/usr/bin/env python3
# Power of the workload windows by unit

import collections
import json
import os
import re
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
BUILD = os.path.abspath(os.environ.get("BUILD_DIR", os.path.join(ROOT, "build", "mfit_1g25")))
OUT = os.path.abspath(os.environ.get("POWER_DIR", os.path.join(BUILD, "power")))
NETLIST = os.path.join(BUILD, "final", "mfit.v")
WINDOWS = ("full", "idle", "preview")

UNITS = collections.OrderedDict([
    ("u_input", "input and ring logic"),
    ("u_ring", "input and ring logic"),
    ("g_lane", "lanes"),
    ("u_accumulator", "accumulator"),
    ("u_solver", "solver"),
    ("u_interp", "interpolator"),
    ("u_param_store", "parameter store logic"),
    ("u_sequencer", "sequencer"),
    ("u_weight_table", "weight table"),
    ("u_regs", "registers and register port"),
    ("u_reg_port", "registers and register port"),
    ("u_reg_reset", "registers and register port"),
    ("u_core_reset", "sequencer"),
])
CLOCK_ROWS = ("clock tree ahead of the gates", "clock gates", "clock tree behind the gates")
ROWS = list(dict.fromkeys(UNITS.values())) + list(CLOCK_ROWS) + ["leakage of every cell"]
OUTPUT_PINS = {"Y", "QN", "SN", "CON", "GCLK", "H", "L", "rd_out"}
TREE_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
FLOP_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF)")


def say(text):
    print(text, flush=True)


def fail(text):
    print("FAIL %s" % text)
    sys.exit(1)


def read_netlist():
    text = open(NETLIST).read()
    instance_pattern = re.compile(r"^ (\w+) (\\\S+ |\w+)\s*\((.*?)\);$", re.M | re.S)
    connection_pattern = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^(){}\s]+)?\s*\)")
    masters = {}
    driver = {}
    loads = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for master, instance, connections in instance_pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        instance = instance.strip().lstrip("\\")
        masters[instance] = master
        for pin, net in connection_pattern.findall(connections):
            if not net:
                continue
            net = net.strip().lstrip("\\")
            if pin in OUTPUT_PINS:
                driver[net] = instance
            else:
                loads[net].append((instance, pin))
                inputs[instance].append(net)
    return masters, driver, loads, inputs


def unit_of(instance):
    prefix = re.sub(r"\[\d+\]$", "", instance.split(".")[0]) if "." in instance else None
    return UNITS.get(prefix)


# Walk the clock trees from the clock ports. A tree cell after a clock gate
# is behind the gates, and every flop records whether a gate feeds it.
def clock_network(masters, driver, loads):
    position = {}
    flops = {}
    outputs = collections.defaultdict(list)
    for net, instance in driver.items():
        outputs[instance].append(net)
    pending = [("clk", False), ("reg_clk", False)]
    seen = set()
    while pending:
        net, behind = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in loads.get(net, []):
            master = masters[instance]
            if master.startswith("ICG") and pin == "CLK":
                position[instance] = "clock gates"
                pending.extend((out, True) for out in outputs[instance])
            elif TREE_CELL.match(master) and pin == "A":
                position[instance] = CLOCK_ROWS[2] if behind else CLOCK_ROWS[0]
                pending.extend((out, behind) for out in outputs[instance])
            elif FLOP_CELL.match(master) and pin == "CLK":
                flops[instance] = behind
    return position, flops


# Give a cell without a unit name, such as a repair or port buffer, the unit
# of the nearest named cell it drives, or else of the nearest that drives it.
def home_units(masters, driver, loads, inputs, position):
    outputs = collections.defaultdict(list)
    for net, instance in driver.items():
        outputs[instance].append(net)
    homes = {}
    for instance in masters:
        if instance in position or unit_of(instance):
            continue
        found = None
        for step in (lambda cell: [load for net in outputs[cell] for load, _ in loads.get(net, [])],
                     lambda cell: [driver[net] for net in inputs[cell] if net in driver]):
            frontier = [instance]
            visited = {instance}
            for _ in range(12):
                following = []
                for cell in frontier:
                    for other in step(cell):
                        if other not in visited:
                            visited.add(other)
                            following.append(other)
                named = [unit_of(cell) for cell in following if unit_of(cell)]
                if named:
                    found = collections.Counter(named).most_common(1)[0][0]
                    break
                frontier = following
            if found:
                break
        homes[instance] = found or "input and ring logic"
    return homes


def main():
    if not os.path.exists(NETLIST):
        fail("missing %s" % NETLIST)
    say("reading %s" % NETLIST)
    masters, driver, loads, inputs = read_netlist()
    position, flops = clock_network(masters, driver, loads)
    homes = home_units(masters, driver, loads, inputs, position)
    say("%d cells, %d on the clock trees, %d flops, %d cells placed by their neighbours" % (
        len(masters), len(position), len(flops), len(homes)))

    # Sum each window's power by row
    table = {}
    totals = {}
    ungated = {}
    for window in WINDOWS:
        path = os.path.join(OUT, "%s_cells.json" % window)
        if not os.path.exists(path):
            fail("missing %s; run the power windows first" % path)
        rows = dict.fromkeys(ROWS, 0.0)
        ungated[window] = 0.0
        missing = 0
        # The report escapes brackets in names, which JSON does not allow
        text = re.sub(r"\\(?![\"\\/bfnrtu])", "", open(path).read())
        for entry in json.loads(text):
            name = entry["name"]
            if masters.get(name, "").startswith("fakeram"):
                continue
            if name not in masters:
                missing += 1
                continue
            row = position.get(name) or unit_of(name) or homes[name]
            rows[row] += entry["internal"] + entry["switching"]
            if flops.get(name) is False:
                ungated[window] += entry["internal"] + entry["switching"]
            rows["leakage of every cell"] += entry["leakage"]
        if missing:
            fail("%s: %d cells of the power report are not in the netlist" % (window, missing))
        groups = json.load(open(os.path.join(OUT, "%s.json" % window)))
        expected = groups["Total"]["total"] - groups["Macro"]["total"] - groups["Pad"]["total"]
        if abs(sum(rows.values()) - expected) > 1e-3 * expected:
            fail("%s: cells add up to %.4f mW, the report gives %.4f mW" % (window, 1e3 * sum(rows.values()),
                                                                          1e3 * expected))
        table[window] = rows
        totals[window] = sum(rows.values())

    lines = ["Standard-cell power by unit at TT (0.7 V, 25 C), mW and share of the window, from %s" %
             os.path.relpath(NETLIST, ROOT),
             "%-34s %16s %16s %16s" % ("unit", "full", "idle", "preview")]
    for row in ROWS:
        cells = ["%8.3f %6.1f%%" % (1e3 * table[window][row], 100.0 * table[window][row] / totals[window])
                 for window in WINDOWS]
        lines.append("%-34s %s" % (row, " ".join("%16s" % cell for cell in cells)))
    lines.append("%-34s %s" % ("standard cells", " ".join("%16s" % ("%8.3f %6.1f%%" % (1e3 * totals[window], 100))
                                                          for window in WINDOWS)))
    lines.append("%-34s %s" % ("of which ungated flops", " ".join(
        "%16s" % ("%8.3f %6.1f%%" % (1e3 * ungated[window], 100.0 * ungated[window] / totals[window]))
        for window in WINDOWS)))

    # Gated flops by unit
    gated = collections.Counter()
    count = collections.Counter()
    for flop, behind in flops.items():
        unit = unit_of(flop) or homes.get(flop, "input and ring logic")
        count[unit] += 1
        gated[unit] += behind
    lines += ["", "%-34s %8s %8s %8s" % ("flops behind clock gates", "flops", "gated", "share")]
    for unit in dict.fromkeys(UNITS.values()):
        if count[unit]:
            lines.append("%-34s %8d %8d %7.1f%%" % (unit, count[unit], gated[unit], 100.0 * gated[unit] / count[unit]))
    lines.append("%-34s %8d %8d %7.1f%%" % ("every flop", sum(count.values()), sum(gated.values()),
                                            100.0 * sum(gated.values()) / sum(count.values())))
    print("\n".join(lines))
    with open(os.path.join(OUT, "breakdown.txt"), "w") as out:
        out.write("\n".join(lines) + "\n")
    say("wrote %s" % os.path.join(OUT, "breakdown.txt"))


if __name__ == "__main__":
    main()
