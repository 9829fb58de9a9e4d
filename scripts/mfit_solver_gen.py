#!/usr/bin/env python3
# Solver program and seed table generator

import argparse
import itertools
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
REG_U = 30
REG_V = 31
BANK_SIZE = 32

# Temporaries of the bound on the inverse, taken in this order
BOUND_POOL = (REG_U, REG_V, REG_T, REG_E, REG_Y)

# Transforms of operand a
A_PLAIN = 0
A_SEED = 1
A_HALF = 2

# Operand codes beyond the bank
B_SIXTEEN = 32
B_4096 = 33
B_SEED_SQUARE = 34
C_MINUS_ZERO = 32
C_THREE_HALVES = 33
C_ROUNDING = 34
C_ONE = 35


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
    """One operation. Before register assignment, a value of the bound is
    named by a string in place of its register."""

    def __init__(self, name, dst, a, b, c, neg=False, mode=A_PLAIN, pivot=False, bound=False):
        self.name = name
        self.dst = dst
        self.a = a
        self.b = b
        self.c = c
        self.neg = neg
        self.mode = mode
        self.pivot = pivot
        self.bound = bound

    def reads(self):
        regs = [self.a]
        if self.b < BANK_SIZE:
            regs.append(self.b)
        if self.c < BANK_SIZE:
            regs.append(self.c)
        return regs


class RegisterShortage(Exception):
    pass


def bound_row(i):
    """f = 1 + sum of (r[i] L[i][k])^2 over k < i, or None for i = 0."""
    ops = []
    f = C_ONE
    for k in range(i):
        y = f"y{i}.{k}"
        ops.append(Op(y, y, reg_a(i, i), reg_a(i, k), C_MINUS_ZERO))
        ops.append(Op(f"f{i}.{k}", f"f{i}.{k}", y, y, f))
        f = f"f{i}.{k}"
    return ops, (f if i > 0 else None)


def bound_column(i):
    """g = 1 + sum of x[k]^2, pushing each x[k] into the rows below it at once."""
    ops = []
    partial = {k: reg_a(k, i) for k in range(i + 1, N)}
    g = C_ONE
    for k in range(i + 1, N):
        x = f"x{i}.{k}"
        ops.append(Op(x, x, partial[k], reg_a(k, k), C_MINUS_ZERO, neg=True))
        for row in range(k + 1, N):
            p = f"p{i}.{row}.{k}"
            ops.append(Op(p, p, reg_a(row, k), x, partial[row]))
            partial[row] = p
        ops.append(Op(f"g{i}.{k}", f"g{i}.{k}", x, x, g))
        g = f"g{i}.{k}"
    return ops, (g if i < N - 1 else None)


def bound_check(i, f, g):
    ops = []
    if f is None or g is None:
        t = f or g
    else:
        t = f"kappa{i}"
        ops.append(Op(t, t, f, g, C_MINUS_ZERO))
    # The check only reads kappa. The product is written back to its register
    # and never used.
    ops.append(Op(f"bound{i}", f"bound{i}", t, B_SIXTEEN, C_MINUS_ZERO, bound=True))
    return ops


def assign_registers(ops):
    """Assign registers of BOUND_POOL to the values of the bound, in program order."""
    last_use = {}
    for n, op in enumerate(ops):
        for v in (op.a, op.b, op.c):
            if isinstance(v, str):
                last_use[v] = n

    # A temporary is free for the bound once no other op touches it again
    released = {}
    for n, op in enumerate(ops):
        if not isinstance(op.dst, str):
            for r in [op.dst] + op.reads():
                if r in BOUND_POOL:
                    released[r] = n + 1
    free = [r for r in BOUND_POOL if r not in released]

    register = {}
    result = []
    for n, op in enumerate(ops):
        free += [r for r in BOUND_POOL if released.get(r) == n]
        if not isinstance(op.dst, str):
            result.append(op)
            continue

        # Take over the register of an operand that dies here, the
        # accumulator first, else the register that has been free longest
        dying = [v for v in dict.fromkeys((op.a, op.b, op.c))
                 if isinstance(v, str) and last_use[v] == n]
        if dying:
            keep = op.c if op.c in dying else dying[0]
            dst = register[keep]
            free += [register[v] for v in dying if v != keep]
        elif free:
            dst = free.pop(0)
        else:
            raise RegisterShortage(op.name)
        register[op.dst] = dst
        if op.dst not in last_use:
            free.append(dst)

        code = {v: register[v] for v in (op.a, op.b, op.c) if isinstance(v, str)}
        result.append(Op(op.name, dst, code.get(op.a, op.a), code.get(op.b, op.b),
                         code.get(op.c, op.c), neg=op.neg, bound=op.bound))
    return result


def spec_program(order):
    """The operations of the solve, with the columns of the bound in the given order."""
    ops = []
    add = ops.append
    f_values = {}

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

        # f of row 4 needs nothing of the last pivot, so it runs ahead of the
        # last rsqrt in the two temporaries that the rsqrt leaves free
        if j == N - 2:
            row_ops, f_values[j] = bound_row(j)
            ops += row_ops

    # Bound on the scaled inverse
    for i in order:
        column_ops, g = bound_column(i)
        ops += column_ops
        if i not in f_values:
            row_ops, f_values[i] = bound_row(i)
            ops += row_ops
        ops += bound_check(i, f_values[i], g)

    # Back substitution
    for i in reversed(range(N)):
        for k in reversed(range(i + 1, N)):
            add(Op(f"s{i}.{k}", reg_z(i), reg_a(k, i), reg_z(k), reg_z(i), neg=True))
        add(Op(f"q{i}", reg_z(i), reg_z(i), reg_a(i, i), C_MINUS_ZERO))

    # Output rounding as q * scale + 1.5 * 2^23
    for i in range(N):
        scale = B_SIXTEEN if i in (0, 3) else B_4096
        add(Op(f"f{i}", reg_z(i), reg_z(i), scale, C_ROUNDING))
    return assign_registers(ops)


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

    # Issue the highest ready op each cycle, the first in program order on a tie
    waiting = [len(plist) for plist in preds]
    ready_at = [earliest(op) for op in ops]
    candidates = [n for n in range(len(ops)) if waiting[n] == 0]
    issue = [None] * len(ops)
    order = []
    cycle = 0
    while len(order) < len(ops):
        best = None
        for n in candidates:
            if ready_at[n] > cycle:
                continue
            if best is None or (height[n], -n) > (height[best], -best):
                best = n
        if best is not None:
            issue[best] = cycle
            order.append(best)
            candidates.remove(best)
            for s, dist in succs[best]:
                waiting[s] -= 1
                ready_at[s] = max(ready_at[s], cycle + dist)
                if waiting[s] == 0:
                    candidates.append(s)
        cycle += 1
    finish = max(issue[n] + OP_LATENCY for n in range(len(ops)))
    return [ops[n] for n in order], finish


def best_program():
    """Schedule the bound's columns in every order and keep the first shortest."""
    best = None
    for order in itertools.permutations(range(N)):
        try:
            program, finish = list_schedule(spec_program(order))
        except RegisterShortage:
            continue
        if best is None or finish < best[1]:
            best = (program, finish, order)
    if best is None:
        raise RegisterShortage("no order of the bound's columns fits the temporaries")
    return best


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
    fields = "{valid, dst, src_a, neg_a, mode_a, src_b, src_c, pivot, bound}"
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
        "    output logic       pivot,",
        "    output logic       bound",
        ");",
        "",
        f"    // {len(program)} operations, last write {finish} cycles after the first sum",
        "    always_comb begin",
        "        case (index)",
    ]
    for n, op in enumerate(program):
        lines.append(
            f"            8'd{n}: {fields} = {{1'b1, 5'd{op.dst}, 5'd{op.a}, 1'b{int(op.neg)}, "
            f"2'd{op.mode}, 6'd{op.b}, 6'd{op.c}, 1'b{int(op.pivot)}, 1'b{int(op.bound)}}};"
            f"  // {op.name}")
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

    program, finish, order = best_program()
    table = seed_table()
    write_program(Path(args.rtl) / "mfit_solver_program.sv", program, finish)
    write_seed(Path(args.rtl) / "mfit_rsqrt_seed.sv", table)
    print(f"program: {len(program)} operations, last write {finish} cycles after the first sum")
    print("bound columns in the order", " ".join(str(i) for i in order))
    print("seed table:", " ".join(str(s) for s in table))

    if args.report:
        for slots in (1, 2, 3):
            for gap in (0, 30, 40):
                starts = [n * gap for n in range(slots)]
                print(f"problems {slots}, {gap} cycles apart: {simulate(program, starts)}")


if __name__ == "__main__":
    sys.exit(main())
