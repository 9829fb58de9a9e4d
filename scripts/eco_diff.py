#!/usr/bin/env python3
"""Functional ECO patch from two synthesized netlists and the layout netlist."""

import argparse
import collections
import hashlib
import os
import re
import sys
import time

PLATFORM = os.environ.get(
    "PLATFORM_DIR",
    os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
LEF_FILES = [os.path.join(PLATFORM, "lef", name) for name in (
    "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_R_1x_220121a.lef",
    "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_256x64.lef", "fakeram_256x128.lef")]

# Ports that the layout drives itself: the scan outputs, which the RTL ties
# low, come from the chains.
LAYOUT_OUTPUTS = re.compile(r"^scan_out\[\d+\]$")
PREFIX = "eco_"


# ---------------------------------------------------------------- library

def read_lef(files):
    """{master: {pin: direction}} for the signal pins of every macro."""
    masters = {}
    for file_name in files:
        master = pin = None
        direction = use = None
        for line in open(file_name):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master = words[1]
                masters[master] = {}
            elif words[0] == "PIN" and master:
                pin, direction, use = words[1], None, "SIGNAL"
            elif words[0] == "DIRECTION" and pin:
                direction = words[1]
            elif words[0] == "USE" and pin:
                use = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    if use not in ("POWER", "GROUND"):
                        masters[master][pin] = direction
                    pin = None
                elif master and words[1] == master:
                    master = None
    return masters


def base_name(master):
    """Function of a kit cell: its name without drive and flavour."""
    name = re.sub(r"_ASAP7_75t_[A-Z]+$", "", master)
    return re.sub(r"(x\d+p?\d*f?|xp\d+)$", "", name)


def kind_of(master):
    if master.startswith("fakeram"):
        return "macro"
    base = base_name(master)
    if base.startswith(("DFF", "SDF", "DHL", "DLL", "ASYNC")):
        return "register"
    if base.startswith("ICG"):
        return "gate"
    if base in ("TIEHI", "TIELO"):
        return "tie"
    if base.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    return "logic"


def symmetric_inputs(base, inputs):
    """Inputs as a canonical tuple, with the symmetries of the cell sorted."""
    if re.fullmatch(r"(AND|OR|NAND|NOR|XOR|XNOR)\d", base) or base in ("MAJ", "MAJI"):
        return tuple(sorted(sig for _, sig in inputs))
    if base in ("FA", "HA"):
        return tuple(sorted(sig for _, sig in inputs))
    if re.fullmatch(r"(AO|OA|AOI|OAI)\d+", base):
        groups = collections.defaultdict(list)
        for pin, sig in inputs:
            groups[pin[0]].append(sig)
        return tuple(sorted(tuple(sorted(group)) for group in groups.values()))
    return tuple(sig for _, sig in sorted(inputs))


# ---------------------------------------------------------------- netlists

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*(?:\s*\[\s*\d+\s*\])?)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)"
                   r"|(\[\s*\d+\s*:\s*\d+\s*\])|([(){},;.])")


class Netlist:
    """A flat gate netlist: ports, instances and the nets between them."""

    def __init__(self, file_name, masters):
        self.file_name = file_name
        self.ports = {}          # bit name -> input or output
        self.insts = {}          # name -> [master, {pin: net}]
        self.driver = {}         # net -> (inst, pin) or ("", port)
        self.loads = collections.defaultdict(list)
        self.read(file_name, masters)

    def read(self, file_name, masters):
        text = open(file_name).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        tokens = []
        for match in TOKEN.finditer(text):
            escaped, word, number, width, mark = match.groups()
            if escaped is not None:
                tokens.append(("id", escaped))
            elif word is not None:
                tokens.append(("id", re.sub(r"\s+", "", word)))
            elif number is not None:
                tokens.append(("const", number))
            elif width is not None:
                tokens.append(("width", re.sub(r"\s+", "", width)))
            else:
                tokens.append(("mark", mark))
        position = 0

        def take():
            nonlocal position
            position += 1
            return tokens[position - 1]

        def expect(mark):
            kind, value = take()
            if value != mark:
                raise SystemExit(f"{file_name}: expected {mark}, found {value}")

        # module NAME ( ports ) ;
        while tokens[position][1] != "module":
            position += 1
        take()
        take()
        while tokens[position][1] != ";":
            position += 1
        take()
        while position < len(tokens):
            kind, word = take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width = None
                names = []
                while True:
                    kind, value = take()
                    if value == ";":
                        break
                    if kind == "width":
                        width = value
                    elif kind == "id":
                        names.append(value)
                if word in ("input", "output"):
                    for name in names:
                        if width:
                            high, low = (int(v) for v in width[1:-1].split(":"))
                            for bit in range(min(high, low), max(high, low) + 1):
                                self.ports[f"{name}[{bit}]"] = word
                        else:
                            self.ports[name] = word
                continue
            if word == "assign":
                raise SystemExit(f"{file_name}: assign statements are not handled")
            # An instance: MASTER NAME ( .PIN(NET), ... ) ;
            master = word
            kind, name = take()
            expect("(")
            pins = {}
            while True:
                kind, value = take()
                if value == ")":
                    break
                if value == ",":
                    continue
                if value != ".":
                    raise SystemExit(f"{file_name}: bad connection in {name}")
                kind, pin = take()
                expect("(")
                kind, value = take()
                if value == ")":
                    pins[pin] = None
                    continue
                if value == "{":
                    bits = []
                    while True:
                        kind, value = take()
                        if value == "}":
                            break
                        if value != ",":
                            bits.append(value)
                    expect(")")
                    for index, net in enumerate(bits):
                        pins[f"{pin}[{len(bits) - 1 - index}]"] = net
                else:
                    pins[pin] = value
                    expect(")")
            expect(";")
            self.insts[name] = [master, pins]

        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))
        for name, (master, pins) in self.insts.items():
            directions = masters.get(master)
            if directions is None:
                raise SystemExit(f"{file_name}: no LEF view of {master}")
            for pin, net in pins.items():
                if net is None:
                    continue
                lef_pin = re.sub(r"\[\d+\]$", "", pin) if pin not in directions else pin
                direction = directions.get(pin, directions.get(lef_pin))
                if direction is None:
                    raise SystemExit(f"{file_name}: {master} has no pin {pin}")
                if direction == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))

    def master(self, inst):
        return self.insts[inst][0]

    def kind(self, inst):
        return kind_of(self.insts[inst][0])


def register_key(name):
    """A register's name without the cell-type suffix that synthesis adds."""
    return re.sub(r"\$_[A-Za-z0-9]+_[A-Za-z0-9_]*$", "", name)


class Signatures:
    """Structural signatures of the nets of one netlist."""

    def __init__(self, netlist, masters):
        self.netlist = netlist
        self.masters = masters
        self.memo = {}

    def leaf(self, net):
        """Signature of a cut point, or None for a net driven by logic."""
        netlist = self.netlist
        if net.startswith(("1'b", "1'B")):
            return ("C", net[-1])
        driver = netlist.driver.get(net)
        if driver is None:
            return ("X",)
        inst, pin = driver
        if inst == "":
            return ("P", pin)
        kind = netlist.kind(inst)
        if kind == "register":
            return ("R", register_key(inst), pin)
        if kind == "gate":
            return ("G", inst, pin)
        if kind == "macro":
            return ("M", inst, pin)
        if kind == "tie":
            return ("C", "1" if base_name(netlist.master(inst)) == "TIEHI" else "0")
        return None

    def inputs(self, inst):
        master, pins = self.netlist.insts[inst]
        directions = self.masters[master]
        return [(pin, net) for pin, net in sorted(pins.items())
                if directions.get(pin) != "OUTPUT" and net is not None]

    def through(self, net):
        """The net that a buffer or an inverter pair passes on, else None."""
        driver = self.netlist.driver.get(net)
        if driver is None or driver[0] == "":
            return None
        inst = driver[0]
        if self.netlist.kind(inst) != "logic":
            return None
        base = base_name(self.netlist.master(inst))
        if base.startswith("BUF") or base == "HB":
            return self.inputs(inst)[0][1]
        if base.startswith("INV"):
            inner = self.inputs(inst)[0][1]
            inner_driver = self.netlist.driver.get(inner)
            if inner_driver and inner_driver[0] and self.netlist.kind(inner_driver[0]) == "logic" \
                    and base_name(self.netlist.master(inner_driver[0])).startswith("INV"):
                return self.inputs(inner_driver[0])[0][1]
        return None

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                memo[current] = digest(leaf)
                stack.pop()
                continue
            passed = self.through(current)
            if passed is not None:
                if passed in memo:
                    memo[current] = memo[passed]
                    stack.pop()
                else:
                    stack.append(passed)
                continue
            inst, pin = self.netlist.driver[current]
            inputs = self.inputs(inst)
            missing = [n for _, n in inputs if n not in memo]
            if missing:
                if len(stack) > 200000:
                    raise SystemExit(f"combinational loop through {current}")
                stack.extend(missing)
                continue
            base = base_name(self.netlist.master(inst))
            canonical = symmetric_inputs(base, [(p, memo[n]) for p, n in inputs])
            memo[current] = digest((base, pin, canonical))
            stack.pop()
        return memo[net]


def digest(value):
    return hashlib.blake2b(repr(value).encode(), digest_size=12).digest()


# ---------------------------------------------------------------- functions

LIBERTY_GROUPS = {"AO": "211120", "OA": "211120", "SIMPLE": "211120", "INVBUF": "220122", "SEQ": "220123"}


def liberty_files():
    folder = os.path.join(PLATFORM, "lib", "NLDM")
    files = []
    for flavour in ("LVT", "RVT", "SLVT"):
        for group, date in LIBERTY_GROUPS.items():
            name = os.path.join(folder, f"asap7sc7p5t_{group}_{flavour}_SS_nldm_{date}.lib")
            files.append(name if os.path.exists(name) else name + ".gz")
    return files


def read_functions(files):
    """{master: {output pin: function}} from the Liberty files."""
    import gzip
    functions = {}
    for file_name in files:
        opener = gzip.open if file_name.endswith(".gz") else open
        cell = pin = None
        with opener(file_name, "rt") as text:
            for line in text:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    cell = match.group(1)
                    functions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\")\s]+)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = match.group(1)
    return functions


def compile_function(expression, inputs):
    """A Python function of the input vectors and the mask."""
    code = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    if re.search(r"[^A-Za-z0-9_ ()~&|^]", code):
        raise SystemExit(f"can't read the function {expression}")
    for word in re.findall(r"[A-Za-z_][A-Za-z0-9_]*", code):
        if word not in inputs:
            raise SystemExit(f"function {expression} names {word}, which is no input")
    code = re.sub(r"\b1\b", "mask", re.sub(r"\b0\b", "0", code))
    arguments = ", ".join(inputs)
    return eval(f"lambda mask, {arguments}: ({code}) & mask" if inputs else f"lambda mask: ({code}) & mask")


class Library:
    """Cell functions for simulation and for the proof files."""

    def __init__(self, masters, functions):
        self.masters = masters
        self.functions = functions
        self.compiled = {}

    def cell(self, master):
        if master not in self.compiled:
            directions = self.masters[master]
            inputs = sorted(p for p, d in directions.items() if d != "OUTPUT")
            outputs = {}
            for pin, direction in directions.items():
                if direction == "OUTPUT":
                    expression = self.functions.get(master, {}).get(pin)
                    if expression is None:
                        raise SystemExit(f"no function for {master} {pin}")
                    outputs[pin] = compile_function(expression, inputs)
            self.compiled[master] = (inputs, outputs)
        return self.compiled[master]

    def truth_table(self, master, pin):
        inputs, outputs = self.cell(master)
        function = outputs[pin]
        rows = []
        for value in range(1 << len(inputs)):
            bits = [(value >> (len(inputs) - 1 - i)) & 1 for i in range(len(inputs))]
            if function(1, *bits):
                rows.append("".join(map(str, bits)))
        return inputs, rows


# ---------------------------------------------------------------- simulation

def leaf_vector(key, width, extra):
    """Random bits for a cut point, the same in both netlists, then the extra patterns."""
    seed = int.from_bytes(hashlib.blake2b(repr(key).encode(), digest_size=8).digest(), "big")
    import random
    value = random.Random(seed).getrandbits(width)
    for index, pattern in enumerate(extra):
        if pattern.get(repr(key), 0):
            value |= 1 << (width + index)
    return value


class Simulation:
    """Bit-parallel values of the nets of a netlist."""

    def __init__(self, netlist, signatures, library, width, extra):
        self.netlist = netlist
        self.signatures = signatures
        self.library = library
        self.width = width
        self.extra = extra
        self.mask = (1 << (width + len(extra))) - 1
        self.memo = {}

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None:
                if leaf[0] == "C":
                    memo[current] = self.mask if leaf[1] == "1" else 0
                elif leaf[0] == "X":
                    memo[current] = 0
                else:
                    memo[current] = leaf_vector(leaf, self.width, self.extra)
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master, pins = netlist.insts[inst]
            inputs, outputs = self.library.cell(master)
            missing = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            values = [memo[pins[p]] if pins.get(p) is not None else 0 for p in inputs]
            for out_pin, function in outputs.items():
                out_net = pins.get(out_pin)
                if out_net is not None:
                    memo[out_net] = function(self.mask, *values)
            stack.pop()
        return memo[net]


class Support(Simulation):
    """A Bloom filter of the cut points that each net depends on."""

    def __init__(self, netlist, signatures, library):
        Simulation.__init__(self, netlist, signatures, library, 0, [])

    def of(self, net):
        memo = self.memo
        if net in memo:
            return memo[net]
        stack = [net]
        netlist = self.netlist
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            leaf = self.signatures.leaf(current)
            if leaf is not None:
                if leaf[0] in ("C", "X"):
                    memo[current] = 0
                else:
                    seed = hashlib.blake2b(repr(leaf).encode(), digest_size=8).digest()
                    memo[current] = (1 << (seed[0] | (seed[1] & 3) << 8)) | (1 << (seed[2] | (seed[3] & 3) << 8))
                stack.pop()
                continue
            inst, pin = netlist.driver[current]
            master, pins = netlist.insts[inst]
            inputs = self.library.cell(master)[0]
            missing = [pins[p] for p in inputs if pins.get(p) is not None and pins[p] not in memo]
            if missing:
                stack.extend(missing)
                continue
            value = 0
            for p in inputs:
                if pins.get(p) is not None:
                    value |= memo[pins[p]]
            for out_pin in self.library.cell(master)[1]:
                if pins.get(out_pin) is not None:
                    memo[pins[out_pin]] = value
            stack.pop()
        return memo[net]


# ---------------------------------------------------------------- proof

class Proof:
    """Combinational equivalence of pairs of nets of the two netlists, by ABC."""

    def __init__(self, old, new, sig_old, sig_new, library, folder):
        self.old, self.new = old, new
        self.sig_old, self.sig_new = sig_old, sig_new
        self.library = library
        self.folder = folder

    def write(self, netlist, signatures, outputs, inputs, file_name):
        """BLIF of the cones of the outputs {name: net}, over the cut points {key: name}."""
        names = {}
        lines = []
        order = []
        seen = set()

        def net_name(net):
            if net not in names:
                names[net] = f"n{len(names)}"
            return names[net]

        stack = list(outputs.values())
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] == "C":
                    lines.append(f".names {net_name(net)}\n" + ("1\n" if leaf[1] == "1" else ""))
                elif leaf[0] == "X":
                    lines.append(f".names {net_name(net)}\n")
                else:
                    lines.append(f".names {inputs[repr(leaf)]} {net_name(net)}\n1 1\n")
                continue
            inst, pin = netlist.driver[net]
            master, pins = netlist.insts[inst]
            cell_inputs, rows = self.library.truth_table(master, pin)
            connected = []
            for p in cell_inputs:
                n = pins.get(p)
                connected.append(net_name(n) if n is not None else "zero")
                if n is not None:
                    stack.append(n)
            body = "".join(f"{row} 1\n" for row in rows)
            lines.append(f".names {' '.join(connected)} {net_name(net)}\n{body}")
        with open(file_name, "w") as out:
            out.write(".model eco\n")
            out.write(".inputs " + " ".join(sorted(inputs.values(), key=lambda v: int(v[1:]))) + "\n")
            out.write(".outputs " + " ".join(outputs) + "\n")
            out.write(".names zero\n")
            out.writelines(lines)
            for name, net in outputs.items():
                out.write(f".names {net_name(net)} {name}\n1 1\n")
            out.write(".end\n")

    def leaves(self, netlist, signatures, nets, found):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            leaf = signatures.leaf(net)
            if leaf is not None:
                if leaf[0] not in ("C", "X"):
                    found.setdefault(repr(leaf), f"i{len(found)}")
                continue
            inst, pin = netlist.driver[net]
            master, pins = netlist.insts[inst]
            for p in self.library.cell(master)[0]:
                if pins.get(p) is not None:
                    stack.append(pins[p])

    def run(self, pairs, tag):
        """Check pairs {name: (old net, new net)}; return None or a counterexample {leaf: bit}."""
        inputs = {}
        self.leaves(self.old, self.sig_old, [a for a, _ in pairs.values()], inputs)
        self.leaves(self.new, self.sig_new, [b for _, b in pairs.values()], inputs)
        old_file = os.path.join(self.folder, f"{tag}_old.blif")
        new_file = os.path.join(self.folder, f"{tag}_new.blif")
        self.write(self.old, self.sig_old, {n: a for n, (a, _) in pairs.items()}, inputs, old_file)
        self.write(self.new, self.sig_new, {n: b for n, (_, b) in pairs.items()}, inputs, new_file)
        import subprocess
        command = ["yosys-abc", "-c", f"cec -T 1800 -C 1000000 {old_file} {new_file}"]
        result = subprocess.run(command, capture_output=True, text=True)
        log = result.stdout + result.stderr
        with open(os.path.join(self.folder, f"{tag}.log"), "w") as out:
            out.write(log)
        failed = re.search(r"Verification failed for at least \d+ outputs?:\s*(\S+)", log)
        self.failed = failed.group(1) if failed else None
        if "Networks are equivalent" in log:
            return None
        match = re.search(r"^INPUT: (.*?)\.\s+OUTPUT:", log, re.M)
        if "NOT EQUIVALENT" not in log or match is None:
            raise SystemExit(f"the proof {tag} gave no answer; see {self.folder}/{tag}.log")
        by_name = {v: k for k, v in inputs.items()}
        pattern = {}
        for item in match.group(1).split(","):
            name, value = (part.strip() for part in item.split("="))
            if name in by_name:
                pattern[by_name[name]] = int(value.split("'h")[-1], 16) & 1
        return pattern


# ---------------------------------------------------------------- sinks

def sinks_of(netlist, signatures, masters):
    """{sink key: net} and {clock sink: source} of a netlist."""
    data = {}
    clocks = {}
    for name, (master, pins) in netlist.insts.items():
        kind = kind_of(master)
        if kind == "register":
            key = register_key(name)
            for pin, net in pins.items():
                if pin == "D" and net is not None:
                    data[("D", key)] = net
                elif pin == "CLK":
                    clocks[("K", key)] = clock_source(netlist, net)
        elif kind == "gate":
            data[("E", name)] = pins["ENA"]
            clocks[("K", name)] = clock_source(netlist, pins["CLK"])
        elif kind == "macro":
            directions = masters[master]
            for pin, net in pins.items():
                lef_pin = re.sub(r"\[\d+\]$", "", pin)
                if directions.get(pin, directions.get(lef_pin)) == "OUTPUT" or net is None:
                    continue
                if lef_pin == "clk":
                    clocks[("K", name)] = clock_source(netlist, net)
                else:
                    data[("MI", name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not LAYOUT_OUTPUTS.match(port):
            data[("O", port)] = port
    return data, clocks


def clock_source(netlist, net):
    """The port or clock gate that a clock pin's net comes from."""
    seen = 0
    while net is not None and seen < 100:
        seen += 1
        driver = netlist.driver.get(net)
        if driver is None:
            return ("none",)
        inst, pin = driver
        if inst == "":
            return ("port", pin)
        kind = netlist.kind(inst)
        if kind == "gate":
            return ("gate", inst)
        base = base_name(netlist.master(inst))
        if kind == "logic" and base.startswith("BUF"):
            net = netlist.insts[inst][1]["A"]
            continue
        return ("logic", inst)
    return ("none",)


# ---------------------------------------------------------------- patch

def tcl_word(value):
    value = str(value)
    if re.fullmatch(r"[A-Za-z0-9_.:/\-]+", value):
        return value
    if any(c in value for c in "{}\\") or value == "":
        if value == "":
            return "{}"
        raise SystemExit(f"name {value} can't be quoted")
    return "{" + value + "}"


def tcl_item(value):
    if isinstance(value, dict):
        return "{" + " ".join(f"{tcl_word(k)} {tcl_item(v)}" for k, v in sorted(value.items())) + "}"
    if isinstance(value, (list, tuple)):
        return "{" + " ".join(tcl_item(v) for v in value) + "}"
    return tcl_word(value)


class Patch:
    """The cells to copy from the new netlist and the nets they meet in the layout."""

    def __init__(self, old, new, layout, library, sig_old, sig_new, removed_keys):
        self.old, self.new, self.layout = old, new, layout
        self.library = library
        self.sig_old, self.sig_new = sig_old, sig_new
        self.removed_keys = removed_keys
        self.layout_by_key = {}
        for name, (master, _) in layout.insts.items():
            kind = kind_of(master)
            if kind in ("register", "gate", "macro"):
                self.layout_by_key[register_key(name) if kind == "register" else name] = name
        # Nets of the layout by signature. Reuse is judged on the layout's own
        # nets, not on the old netlist's: the 1.0 repair rebuilt some cones,
        # and a cell of the old netlist's name may compute another function
        # in the layout.
        self.sig_layout = Signatures(layout, library.masters)
        self.layout_net = {}
        self.by_signature = {}
        for net, (inst, pin) in layout.driver.items():
            if inst == "" or layout.kind(inst) != "logic":
                continue
            base = base_name(layout.master(inst))
            if base.startswith("BUF") or base == "HB":
                continue
            self.layout_net[net] = net
            self.by_signature.setdefault(self.sig_layout.of(net), net)
        self.by_value = {}
        self.refused = set()

    def index_values(self, sim_layout, full):
        """Layout nets by simulated value and support, leaving out near-constant ones."""
        self.by_value = {}
        low = max(8, full // 64)
        for net in self.layout_net:
            value = sim_layout.of(net)
            ones = bin(value).count("1")
            if low <= ones <= full - low:
                self.by_value.setdefault((value, self.support_layout.of(net)), net)

    def plan(self, sinks, new_registers, sim_new):
        """Realize the new nets of the sinks; return the connections and the claims."""
        self.realized = {}
        self.cells = []
        self.claims = {}
        self.reused_same = 0
        for inst, master, kind, clock_ref, outputs in new_registers:
            pins = self.new.insts[inst][1]
            for pin, net in pins.items():
                if net is not None and self.library.masters[master].get(pin) == "OUTPUT":
                    self.realized[net] = ("N", PREFIX + net)
        refs = [self.realize(net, sim_new) for net in sinks]
        return refs

    def realize(self, net, sim_new):
        realized = self.realized
        stack = [net]
        while stack:
            current = stack[-1]
            if current in realized:
                stack.pop()
                continue
            ref = self.cut_point(current)
            if ref is not None:
                realized[current] = ref
                stack.pop()
                continue
            signature = self.sig_new.of(current)
            if signature in self.by_signature:
                realized[current] = ("L", self.layout_net[self.by_signature[signature]])
                self.reused_same += 1
                stack.pop()
                continue
            value = (sim_new.of(current), self.support_new.of(current))
            match = self.by_value.get(value)
            if match is not None and (match, current) not in self.refused:
                realized[current] = ("L", self.layout_net[match])
                self.claims[f"r{len(self.claims)}"] = (match, current)
                stack.pop()
                continue
            passed = self.sig_new.through(current)
            if passed is not None:
                if passed in realized:
                    realized[current] = realized[passed]
                    stack.pop()
                else:
                    stack.append(passed)
                continue
            inst, pin = self.new.driver[current]
            inputs = self.sig_new.inputs(inst)
            missing = [n for _, n in inputs if n not in realized]
            if missing:
                stack.extend(missing)
                continue
            self.copy_cell(inst)
            stack.pop()
        return realized[net]

    def cut_point(self, net):
        new = self.new
        if net.startswith(("1'b", "1'B")):
            return ("C", net[-1])
        driver = new.driver.get(net)
        if driver is None:
            raise SystemExit(f"net {net} of the new netlist has no driver")
        inst, pin = driver
        if inst == "":
            return ("P", pin)
        kind = new.kind(inst)
        if kind == "tie":
            return ("C", "1" if base_name(new.master(inst)) == "TIEHI" else "0")
        if kind == "register":
            key = register_key(inst)
            if key in self.layout_by_key and key not in self.removed_keys:
                return ("R", self.layout_by_key[key], pin)
            return ("N", PREFIX + net)
        if kind == "macro":
            if inst not in self.layout_by_key:
                raise SystemExit(f"macro {inst} is not in the layout")
            return ("M", inst, pin)
        if kind == "gate":
            raise SystemExit(f"gated clock {net} reaches logic")
        return None

    def copy_cell(self, inst):
        master, pins = self.new.insts[inst]
        directions = self.library.masters[master]
        inputs = {}
        outputs = {}
        for pin, net in sorted(pins.items()):
            if net is None:
                continue
            if directions.get(pin) == "OUTPUT":
                outputs[pin] = PREFIX + net
                self.realized[net] = ("N", outputs[pin])
            else:
                inputs[pin] = self.realized[net]
        self.cells.append([PREFIX + inst, master, inputs, outputs])


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="synthesis folder of the release")
    parser.add_argument("--new", required=True, help="synthesis folder of the patched RTL")
    parser.add_argument("--layout", required=True, help="netlist of the finished layout")
    parser.add_argument("--out", required=True, help="folder for patch.tcl and report.txt")
    parser.add_argument("--patterns", type=int, default=4096, help="random patterns of the simulation")
    parser.add_argument("--rounds", type=int, default=40, help="most proof rounds")
    parser.add_argument("--nearby", type=int, default=255, help="patterns near each counterexample")
    parser.add_argument("--take", default="",
                        help="regular expression of the registers whose sinks take the new cone unproved")
    parser.add_argument("--check", help="only compare this ECO netlist with the new one by simulation")
    args = parser.parse_args()
    start = time.time()
    if args.check:
        sys.exit(check(args))
    os.makedirs(args.out, exist_ok=True)
    proof_dir = os.path.join(args.out, "proof")
    os.makedirs(proof_dir, exist_ok=True)
    report = []

    def say(text):
        print(f"eco_diff: {text}", flush=True)
        report.append(text)

    masters = read_lef(LEF_FILES)
    library = Library(masters, read_functions(liberty_files()))
    old = Netlist(os.path.join(args.old, "mfit.v"), masters)
    new = Netlist(os.path.join(args.new, "mfit.v"), masters)
    layout = Netlist(args.layout, masters)
    say(f"old netlist {len(old.insts)} cells, new {len(new.insts)}, layout {len(layout.insts)}"
        f" (read in {time.time() - start:.0f} s)")
    for name in list(layout.insts) + list(layout.driver):
        if name.startswith(PREFIX):
            raise SystemExit(f"the layout already has {name}: choose another prefix")
    for netlist in (old, new):
        keys = collections.Counter(register_key(n) for n in netlist.insts if netlist.kind(n) == "register")
        doubled = [k for k, c in keys.items() if c > 1]
        if doubled:
            raise SystemExit(f"{netlist.file_name}: register names collide: {doubled[:5]}")
    macros_old = {n for n in old.insts if old.kind(n) == "macro"}
    macros_new = {n for n in new.insts if new.kind(n) == "macro"}
    if macros_old != macros_new:
        raise SystemExit(f"the macros differ: {sorted(macros_old ^ macros_new)}")
    if old.ports != new.ports:
        raise SystemExit("the ports differ")

    sig_old = Signatures(old, masters)
    sig_new = Signatures(new, masters)
    data_old, clocks_old = sinks_of(old, sig_old, masters)
    data_new, clocks_new = sinks_of(new, sig_new, masters)

    def registers(netlist):
        return {register_key(n) if netlist.kind(n) == "register" else n: n
                for n in netlist.insts if netlist.kind(n) in ("register", "gate")}

    regs_old = registers(old)
    regs_new = registers(new)
    added = sorted(set(regs_new) - set(regs_old))
    removed = sorted(set(regs_old) - set(regs_new))
    for key in sorted(set(regs_old) & set(regs_new)):
        if regs_old[key] != regs_new[key]:
            say(f"note: {key} is {regs_old[key]} in the old netlist and {regs_new[key]} in the new one")
    fresh = sorted(k for k in data_new if k not in data_old)
    gone = sorted(k for k in data_old if k not in data_new)
    common = sorted(k for k in data_new if k in data_old)
    same_structure = {k for k in common if sig_old.of(data_old[k]) == sig_new.of(data_new[k])}
    say(f"sinks: {len(data_new)} in the new netlist, {len(fresh)} new, {len(gone)} gone,"
        f" {len(same_structure)} of {len(common)} alike in structure")
    say(f"registers and clock gates: {len(added)} added, {len(removed)} removed")
    clock_changed = sorted(k for k in clocks_new if k in clocks_old and clocks_new[k] != clocks_old[k])
    for key in clock_changed:
        say(f"clock of {key[1]}: {clocks_old[key]} -> {clocks_new[key]}")

    # New registers and clock gates, with their clocks
    def clock_ref(clock, name):
        if clock[0] == "gate":
            return ("gate", regs_old[clock[1]]) if clock[1] in regs_old else ("newgate", clock[1])
        if clock[0] == "port":
            return ("port", clock[1])
        raise SystemExit(f"the clock of {name} comes from {clock}, which the patch can't follow")

    new_registers = []
    for key in added:
        inst = regs_new[key]
        master, pins = new.insts[inst]
        outputs = {p: PREFIX + n for p, n in pins.items()
                   if n is not None and masters[master].get(p) == "OUTPUT"}
        new_registers.append([inst, master, new.kind(inst), clock_ref(clocks_new[("K", key)], inst), outputs])
    clock_fixes = [[regs_old[k[1]], clock_ref(clocks_new[k], k[1])] for k in clock_changed if k[1] in regs_old]

    # Sort the sinks by simulation and proof: a sink is unchanged only when
    # alike in structure or proved equal
    extra = []
    taken_whole = set()
    unchanged = set(same_structure)
    changed = set()
    patch = Patch(old, new, layout, library, sig_old, sig_new, set(removed))
    patch.support_layout = Support(layout, patch.sig_layout, library)
    sig_layout = patch.sig_layout
    patch.support_new = Support(new, sig_new, library)
    # Sinks inside the rewritten modules take the new cone without a proof
    if args.take:
        taken_whole.update(k for k in common if k not in unchanged and re.search(args.take, str(k[1])))
        say(f"{len(taken_whole)} sinks match {args.take} and take the new cone")
    for round_number in range(1, args.rounds + 1):
        sim_old = Simulation(old, sig_old, library, args.patterns, extra)
        sim_new = Simulation(new, sig_new, library, args.patterns, extra)
        sim_layout = Simulation(layout, sig_layout, library, args.patterns, extra)
        undecided = [k for k in common if k not in unchanged]
        changed = {k for k in undecided if sim_old.of(data_old[k]) != sim_new.of(data_new[k])}
        changed |= taken_whole & set(undecided)
        candidates = [k for k in undecided if k not in changed]
        patch.index_values(sim_layout, args.patterns + len(extra))
        targets = sorted(changed) + fresh
        refs = patch.plan([data_new[k] for k in targets], new_registers, sim_new)
        pairs = {f"s{i}": (data_old[k], data_new[k]) for i, k in enumerate(candidates)}
        claims = dict(patch.claims)
        say(f"round {round_number}: {len(changed)} sinks differ in simulation, {len(candidates)} to prove,"
            f" {len(claims)} reused nets to prove, {len(patch.cells)} cells to copy"
            f" ({time.time() - start:.0f} s)")
        if not pairs and not claims:
            break
        # The sinks against the old netlist, the reused nets against the layout
        import concurrent.futures
        sink_prover = Proof(old, new, sig_old, sig_new, library, proof_dir)
        claim_prover = Proof(layout, new, sig_layout, sig_new, library, proof_dir)
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            sink_job = pool.submit(sink_prover.run, pairs, f"round{round_number}_sinks") if pairs else None
            claim_job = pool.submit(claim_prover.run, claims, f"round{round_number}_reuse") if claims else None
            sink_pattern = sink_job.result() if sink_job else None
            claim_pattern = claim_job.result() if claim_job else None
        if sink_pattern is None and claim_pattern is None:
            say(f"round {round_number}: proved ({time.time() - start:.0f} s)")
            unchanged.update(candidates)
            break
        if sink_pattern is None:
            unchanged.update(candidates)
            say(f"round {round_number}: the sinks to prove are proved")
        import random
        nearby = random.Random(round_number)
        if claim_pattern is not None:
            # A reused net that the counterexample tells apart is refused from now on
            extra.append(claim_pattern)
            check_layout = Simulation(layout, sig_layout, library, 0, [claim_pattern])
            check_new = Simulation(new, sig_new, library, 0, [claim_pattern])
            refused = 0
            for name, (a, b) in claims.items():
                if check_layout.of(a) != check_new.of(b):
                    patch.refused.add((a, b))
                    refused += 1
            say(f"round {round_number}: reused net {claim_prover.failed} fails; the counterexample"
                f" tells {refused} reused nets apart")
            if refused == 0:
                raise SystemExit(f"the counterexample of {claim_prover.failed} tells nothing apart here")
        if sink_pattern is not None:
            # The counterexample and patterns near it, each cut point kept with
            # a chance of 7 in 8, so that the next simulation also finds other
            # differences that hide behind the same rare condition
            extra.append(sink_pattern)
            for _ in range(args.nearby):
                extra.append({k: (v if nearby.random() < 0.875 else 1 - v) for k, v in sink_pattern.items()})
            check_old = Simulation(old, sig_old, library, 0, [sink_pattern])
            check_new = Simulation(new, sig_new, library, 0, [sink_pattern])
            told = sum(1 for a, b in pairs.values() if check_old.of(a) != check_new.of(b))
            say(f"round {round_number}: sink {sink_prover.failed} fails; the counterexample tells"
                f" {told} sinks apart")
            if told == 0:
                raise SystemExit(f"the counterexample of {sink_prover.failed} tells nothing apart here")
            # A sink that differs behind a rare condition seldom does so alone:
            # the other bits of its register take the new cone too, unproved. A
            # cone copied without need is no error, only more cells.
            failed_key = dict(zip((f"s{i}" for i in range(len(candidates))), candidates)).get(sink_prover.failed)
            if failed_key is not None:
                family = sink_family(failed_key)
                marked = [k for k in candidates if sink_family(k) == family]
                taken_whole.update(marked)
                say(f"round {round_number}: {failed_key[1]} differs; the {len(marked)} sinks of"
                    f" {' '.join(family[1:])} still to prove take the new cone")
    else:
        raise SystemExit(f"no proof after {args.rounds} rounds")

    # Connections of the sinks
    connections = []
    for key, ref in zip(targets, refs):
        kind = key[0]
        if kind == "D":
            target = regs_new[key[1]] if key[1] in added else regs_old[key[1]]
            connections.append([target, "D", ref])
        elif kind == "E":
            connections.append([key[1], "ENA", ref])
        elif kind == "MI":
            connections.append([key[1], key[2], ref])
        elif kind == "O":
            connections.append(["", key[1], ref])
    for inst, master, kind, clock, outputs in new_registers:
        if kind == "gate":
            connections.append([inst, "SE", patch.realize(new.insts[inst][1]["SE"], sim_new)])

    by_unit = collections.Counter((k[0], unit_of(k[1])) for k in sorted(changed) + fresh)
    for (kind, unit), count in sorted(by_unit.items()):
        say(f"  changed or new {kind:2s} sinks in {unit}: {count}")
    references = collections.Counter(ref[0] for ref in patch.realized.values())
    say(f"cells copied from the new netlist: {len(patch.cells)}; nets met in the layout:"
        f" {patch.reused_same} alike in structure, {len(patch.claims)} proved equal")
    say("references: " + ", ".join(f"{k} {v}" for k, v in sorted(references.items())))
    by_master = collections.Counter(base_name(c[1]) for c in patch.cells)
    say("copied cells by function: " + ", ".join(f"{k} {v}" for k, v in by_master.most_common()))

    with open(os.path.join(args.out, "patch.tcl"), "w") as out:
        out.write("# ECO patch written by scripts/eco_diff.py\n")
        out.write(f"# old {args.old}/mfit.v, new {args.new}/mfit.v, layout {args.layout}\n")
        out.write("# A net is {L layout net}, {N new net}, {P port}, {R register pin}, {M macro pin}"
                  " or {C value}.\n\n")
        out.write("# name master kind clock outputs\nset eco_registers {\n")
        for entry in new_registers:
            out.write("    " + tcl_item(entry) + "\n")
        out.write("}\n\nset eco_removed {\n")
        for key in removed:
            out.write("    " + tcl_word(regs_old[key]) + "\n")
        out.write("}\n\n# name master inputs outputs\nset eco_cells {\n")
        for entry in patch.cells:
            out.write("    " + tcl_item(entry) + "\n")
        out.write("}\n\n# instance pin net (no instance for an output port)\nset eco_connections {\n")
        for entry in connections:
            out.write("    " + tcl_item(entry) + "\n")
        out.write("}\n\nset eco_clock_fixes {\n")
        for entry in clock_fixes:
            out.write("    " + tcl_item(entry) + "\n")
        out.write("}\n")
    say(f"wrote {args.out}/patch.tcl in {time.time() - start:.0f} s")
    detail = ["", "changed sinks:"] + [f"  {' '.join(map(str, k))}" for k in sorted(changed)] \
        + ["", "new sinks:"] + [f"  {' '.join(map(str, k))}" for k in fresh] \
        + ["", "registers and clock gates added:"] + [f"  {regs_new[k]}" for k in added] \
        + ["", "registers and clock gates removed:"] + [f"  {regs_old[k]}" for k in removed]
    with open(os.path.join(args.out, "report.txt"), "w") as file:
        file.write("\n".join(report + detail) + "\n")


def check(args):
    """Compare the sinks of a finished ECO netlist with the new netlist by
    simulation, as a quick guard before the equivalence check."""
    masters = read_lef(LEF_FILES)
    library = Library(masters, read_functions(liberty_files()))
    eco = Netlist(args.check, masters)
    new = Netlist(os.path.join(args.new, "mfit.v"), masters)
    sig_eco = Signatures(eco, masters)
    sig_new = Signatures(new, masters)
    data_eco, clocks_eco = sinks_of(eco, sig_eco, masters)
    data_new, clocks_new = sinks_of(new, sig_new, masters)
    missing = sorted(set(data_new) ^ set(data_eco))
    sim_eco = Simulation(eco, sig_eco, library, args.patterns, [])
    sim_new = Simulation(new, sig_new, library, args.patterns, [])
    wrong = sorted(k for k in data_new if k in data_eco and sim_eco.of(data_eco[k]) != sim_new.of(data_new[k]))
    clocks = sorted(k for k in clocks_new if clocks_eco.get(k) != clocks_new[k])
    print(f"eco_diff: {len(data_new)} sinks, {len(missing)} on one side only, {len(wrong)} differ in"
          f" {args.patterns} random patterns, {len(clocks)} with another clock source")
    for key in (missing + wrong + clocks)[:40]:
        print("  " + " ".join(map(str, key)))
    with open(os.path.join(args.out, "check.txt"), "w") as out:
        out.write(f"sinks {len(data_new)}\none_sided {len(missing)}\ndiffer {len(wrong)}\nclocks {len(clocks)}\n")
    return 1 if missing or wrong or clocks else 0


def sink_family(key):
    """A sink's kind and register or bus without its indices, so that the
    copies of a generate loop (the two solver contexts, say) count as one."""
    return (key[0],) + tuple(re.sub(r"\[\d+\]", "[]", str(part)) for part in key[1:])


def unit_of(name):
    return name.split(".")[0]


if __name__ == "__main__":
    main()
