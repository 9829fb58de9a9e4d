#!/usr/bin/env python3
# Solver program and seed table generator

import argparse
import math
import sys
from fractions import Fraction
from pathlib import Path

# Pipeline timing in cycles, as built in rtl/mfit_solver.sv
OP_LATENCY = 5
CONV_WRITE_DELAY = 2
SUMS = 27

# An op that overwrites a converted sum may issue once its write lands
# after the last conversion write
CONV_SAFE = SUMS + CONV_WRITE_DELAY - OP_LATENCY

# Register bank of one problem
N = 6
REG_Z = 21
REG_T = 27
REG_E = 28
REG_Y = 29

# Transforms of operand a
A_PLAIN = 0
A_SEED = 1
A_HALF = 2

# Operand codes beyond the bank
BANK_SIZE = 30
B_SIXTEEN = 32
B_4096 = 33
B_SEED_SQUARE = 34
C_MINUS_ZERO = 32
C_THREE_HALVES = 33
C_ROUNDING = 34


def reg_a(i, k):
    if i < k:
        i, k = k, i
    return i * (i + 1) // 2 + k


def reg_z(i):
    return REG_Z + i


def sum_registers():
    order = []
    for m in range(N):
        for n in range(m, N):
            order.append(reg_a(n, m))
    for m in range(N):
        order.append(reg_z(m))
    return order


class Op:
    def __init__(self, name, dst, a, b, c, neg=False, mode=A_PLAIN, pivot=False):
        self.name = name
        self.dst = dst
        self.a = a
        self.b = b
        self.c = c
        self.neg = neg
        self.mode = mode
        self.pivot = pivot

    def reads(self):
        regs = [self.a]
        if self.b < BANK_SIZE:
            regs.append(self.b)
        if self.c < BANK_SIZE:
            regs.append(self.c)
        return regs


def spec_program():
    ops = []
    add = ops.append

    # Factorization and forward substitution
    for j in range(N):
        d = reg_a(j, j)
        # h = mul(d, 0.5) and the first t = mul(y0, y0) are exact after
        # flushing, so e takes both from d as operand transforms.
        add(Op(f"e{j}a", REG_E, d, B_SEED_SQUARE, C_THREE_HALVES, neg=True, mode=A_HALF,
               pivot=True))
        add(Op(f"y{j}", REG_Y, d, REG_E, C_MINUS_ZERO, mode=A_SEED))
        add(Op(f"t{j}", REG_T, REG_Y, REG_Y, C_MINUS_ZERO))
        add(Op(f"e{j}b", REG_E, d, REG_T, C_THREE_HALVES, neg=True, mode=A_HALF))
        add(Op(f"r{j}", d, REG_Y, REG_E, C_MINUS_ZERO))
        for i in range(j + 1, N):
            add(Op(f"L{i}{j}", reg_a(i, j), reg_a(i, j), d, C_MINUS_ZERO))
        add(Op(f"z{j}", reg_z(j), reg_z(j), d, C_MINUS_ZERO))
        for i in range(j + 1, N):
            for k in range(j + 1, i + 1):
                add(Op(f"A{i}{k}.{j}", reg_a(i, k), reg_a(i, j), reg_a(k, j),
                       reg_a(i, k), neg=True))
        for i in range(j + 1, N):
            add(Op(f"z{i}.{j}", reg_z(i), reg_a(i, j), reg_z(j), reg_z(i), neg=True))

    # Back substitution
    for i in reversed(range(N)):
        for k in reversed(range(i + 1, N)):
            add(Op(f"s{i}.{k}", reg_z(i), reg_a(k, i), reg_z(k), reg_z(i), neg=True))
        add(Op(f"q{i}", reg_z(i), reg_z(i), reg_a(i, i), C_MINUS_ZERO))

    # Output rounding as q * scale + 1.5 * 2^23
    for i in range(N):
        scale = B_SIXTEEN if i in (0, 3) else B_4096
        add(Op(f"f{i}", reg_z(i), reg_z(i), scale, C_ROUNDING))
    return ops


def dependencies(ops):
    """Predecessors of each op as (op, least distance in cycles)."""
    writer = {}
    readers = {}
    preds = [[] for _ in ops]
    for n, op in enumerate(ops):
        for r in op.reads():
            if r in writer:
                preds[n].append((writer[r], OP_LATENCY))
        if op.dst in writer:
            preds[n].append((writer[op.dst], OP_LATENCY))
        for reader in readers.get(op.dst, []):
            if reader != n:
                preds[n].append((reader, 1))
        for r in op.reads():
            readers.setdefault(r, []).append(n)
        writer[op.dst] = n
        readers[op.dst] = []
    return preds


def earliest(op):
    order = sum_registers()
    ready = 0
    for r in op.reads():
        if r in order:
            ready = max(ready, order.index(r) + CONV_WRITE_DELAY)
    if op.dst in order:
        ready = max(ready, CONV_SAFE)
    return ready


def list_schedule(ops):
    preds = dependencies(ops)
    succs = [[] for _ in ops]
    for n, plist in enumerate(preds):
        for p, dist in plist:
            succs[p].append((n, dist))

    # Rank by the longest path to the end of the program
    height = [0] * len(ops)
    for n in reversed(range(len(ops))):
        height[n] = max([dist + height[s] for s, dist in succs[n]], default=OP_LATENCY)

    issue = [None] * len(ops)
    order = []
    cycle = 0
    while len(order) < len(ops):
        best = None
        for n in range(len(ops)):
            if issue[n] is not None or cycle < earliest(ops[n]):
                continue
            if any(issue[p] is None or issue[p] + dist > cycle for p, dist in preds[n]):
                continue
            if best is None or height[n] > height[best]:
                best = n
        if best is not None:
            issue[best] = cycle
            order.append(best)
        cycle += 1
    finish = max(issue[n] + OP_LATENCY for n in range(len(ops)))
    return [ops[n] for n in order], finish


def seed_table():
    table = []
    for p in range(2):
        for k in range(32):
            x = (1 + Fraction(2 * k + 1, 64)) * 2 ** p
            # Round 256 / sqrt(x), deciding the half-way case exactly
            s = math.floor(256 / math.sqrt(float(x)))
            half = Fraction(2 * s + 1, 2)
            if half * half * x <= 256 * 256:
                s += 1
            table.append(s)
    assert all(128 <= s <= 254 for s in table)
    return table


def simulate(program, starts, pipes=2):
    """Cycle model of the issue logic, giving each problem's cycles to its last write."""
    order = sum_registers()
    state = [{"start": s, "pc": 0, "pending": {}, "done": None} for s in starts]
    skipped = None
    cycle = 0
    while any(st["done"] is None for st in state):
        requests = []
        for n, st in enumerate(state):
            if cycle < st["start"] or st["pc"] >= len(program):
                continue
            rel = cycle - st["start"]
            op = program[st["pc"]]

            def ready(r):
                if r in order and rel < order.index(r) + CONV_WRITE_DELAY:
                    return False
                return st["pending"].get(r, 0) <= cycle

            if all(ready(r) for r in op.reads()) and ready(op.dst):
                if op.dst not in order or rel >= CONV_SAFE:
                    requests.append(n)
        ranked = sorted(requests, key=lambda n: (n != skipped, (n - cycle) % len(state)))
        skipped = ranked[pipes] if len(ranked) > pipes else None
        for n in ranked[:pipes]:
            st = state[n]
            st["pending"][program[st["pc"]].dst] = cycle + OP_LATENCY
            st["pc"] += 1
            if st["pc"] == len(program):
                st["done"] = cycle + OP_LATENCY
        cycle += 1
    return [st["done"] - st["start"] for st in state]


def write_program(path, program, finish):
    fields = "{valid, dst, src_a, neg_a, mode_a, src_b, src_c, pivot}"
    lines = [
        "// Solver operation list",
        "// Generated by scripts/mfit_solver_gen.py, do not edit",
        "",
        "module mfit_solver_program (",
        "    input  logic [7:0] index,",
        "    output logic       valid,",
        "    output logic [4:0] dst,",
        "    output logic [4:0] src_a,",
        "    output logic       neg_a,",
        "    output logic [1:0] mode_a,",
        "    output logic [5:0] src_b,",
        "    output logic [5:0] src_c,",
        "    output logic       pivot",
        ");",
        "",
        f"    // {len(program)} operations, last write {finish} cycles after the first sum",
        "    always_comb begin",
        "        case (index)",
    ]
    for n, op in enumerate(program):
        lines.append(
            f"            8'd{n}: {fields} = {{1'b1, 5'd{op.dst}, 5'd{op.a}, 1'b{int(op.neg)}, "
            f"2'd{op.mode}, 6'd{op.b}, 6'd{op.c}, 1'b{int(op.pivot)}}};  // {op.name}")
    lines += [
        f"            default: {fields} = '0;",
        "        endcase",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def write_seed(path, table):
    lines = [
        "// Reciprocal square root seed",
        "// Generated by scripts/mfit_solver_gen.py, do not edit",
        "",
        "module mfit_rsqrt_seed (",
        "    input  logic [31:0] d,",
        "    output logic [31:0] seed,",
        "    output logic [31:0] seed_square",
        ");",
        "",
        "    logic [7:0]  biased;",
        "    logic [5:0]  entry;",
        "    logic [7:0]  scaled;",
        "    logic [15:0] squared;",
        "",
        "    assign biased = d[30:23];",
        "    assign entry  = {~biased[0], d[22:18]};",
        "",
        "    // Look up S = round(256 / sqrt((1 + (2k + 1) / 64) * 2^p)) and S * S",
        "    always_comb begin",
        "        case (entry)",
    ]
    for n, s in enumerate(table):
        lines.append(f"            6'd{n}: {{scaled, squared}} = {{8'd{s}, 16'd{s * s}}};")
    lines += [
        "            default: {scaled, squared} = '0;",
        "        endcase",
        "    end",
        "",
        "    // Build S * 2^(-8 - (E - p) / 2) from the halved exponent",
        "    logic [7:0] seed_exp;",
        "    assign seed_exp = 8'd190 - ({1'b0, biased[7:1]} + {7'd0, biased[0]});",
        "    assign seed     = {1'b0, seed_exp, scaled[6:0], 16'd0};",
        "",
        "    // Square the seed exactly and flush an underflow to zero",
        "    logic signed [9:0] square_exp;",
        "    assign square_exp = 10'sd2 * $signed({2'b00, seed_exp}) - 10'sd127",
        "                        + $signed({9'd0, squared[15]});",
        "",
        "    always_comb begin",
        "        if (square_exp <= 0)",
        "            seed_square = 32'd0;",
        "        else if (squared[15])",
        "            seed_square = {1'b0, square_exp[7:0], squared[14:0], 8'd0};",
        "        else",
        "            seed_square = {1'b0, square_exp[7:0], squared[13:0], 9'd0};",
        "    end",
        "",
        "endmodule",
    ]
    Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Write the solver program and seed table.")
    parser.add_argument("--rtl", default=str(Path(__file__).resolve().parent.parent / "rtl"))
    parser.add_argument("--report", action="store_true", help="print modelled latencies")
    args = parser.parse_args()

    program, finish = list_schedule(spec_program())
    table = seed_table()
    write_program(Path(args.rtl) / "mfit_solver_program.sv", program, finish)
    write_seed(Path(args.rtl) / "mfit_rsqrt_seed.sv", table)
    print(f"program: {len(program)} operations, last write {finish} cycles after the first sum")
    print("seed table:", " ".join(str(s) for s in table))

    if args.report:
        for slots in (1, 2, 3):
            for gap in (0, 30, 40):
                starts = [n * gap for n in range(slots)]
                print(f"problems {slots}, {gap} cycles apart: {simulate(program, starts)}")


if __name__ == "__main__":
    sys.exit(main())
