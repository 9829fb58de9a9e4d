/* Solve reference tool */

#include "mfit_model.h"

#include <errno.h>
#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static void usage(void)
{
    fprintf(stderr, "usage: mfit_solve [-v] < sums\n"
                    "Reads groups of 27 decimal sums (21 matrix sums, then 6 right-side sums)\n"
                    "and prints a0 to a5 and the degenerate flag for each group.\n"
                    "-v also prints every operation of the solve, values in hex.\n");
}

static void print_op(const mfit_op *op, int index)
{
    printf("  %3d %-7s %-10s ", index, mfit_op_kind_name(op->kind), op->name);
    switch (op->kind) {
    case MFIT_OP_CONVERT:
        printf("%" PRId64 " -> %08x (%.9g)\n", op->sum, mfit_float_bits(op->result),
               (double)op->result);
        break;
    case MFIT_OP_PIVOT:
        printf("%08x (%.9g) %s\n", mfit_float_bits(op->a), (double)op->a,
               op->field ? "degenerate" : "ok");
        break;
    case MFIT_OP_SEED:
        printf("%08x -> %08x (%.9g)\n", mfit_float_bits(op->a), mfit_float_bits(op->result),
               (double)op->result);
        break;
    case MFIT_OP_MUL:
    case MFIT_OP_FMA:
        printf("%08x %08x %08x -> %08x (%.9g)\n", mfit_float_bits(op->a), mfit_float_bits(op->b),
               mfit_float_bits(op->c), mfit_float_bits(op->result), (double)op->result);
        break;
    case MFIT_OP_FIELD:
        printf("%08x -> %d (%05x)\n", mfit_float_bits(op->a), op->field,
               (unsigned)op->field & 0xFFFFFu);
        break;
    }
}

int main(int argc, char **argv)
{
    int verbose = 0;
    for (int i = 1; i < argc; i++) {
        if (strcmp(argv[i], "-v") == 0) {
            verbose = 1;
        } else {
            usage();
            return 2;
        }
    }

    int64_t sums[MFIT_SUMS];
    int count = 0;
    long problems = 0;
    char token[64];
    while (scanf("%63s", token) == 1) {
        char *end;
        errno = 0;
        long long value = strtoll(token, &end, 10);
        if (*end != '\0' || errno != 0) {
            fprintf(stderr, "mfit_solve: not a decimal integer: %s\n", token);
            return 2;
        }
        sums[count++] = value;
        if (count < MFIT_SUMS)
            continue;
        count = 0;
        problems++;

        mfit_solution solution;
        mfit_op ops[MFIT_SOLVE_MAX_OPS];
        int used = mfit_solve(sums, &solution, ops, MFIT_SOLVE_MAX_OPS);
        if (verbose) {
            printf("problem %ld, %d operations\n", problems, used);
            for (int i = 0; i < used && i < MFIT_SOLVE_MAX_OPS; i++)
                print_op(&ops[i], i);
        }
        for (int n = 0; n < MFIT_PARAMS; n++)
            printf("%d ", solution.params.a[n]);
        printf("%d\n", solution.degenerate);
    }
    if (count != 0) {
        fprintf(stderr, "mfit_solve: %d sums left over, expected groups of 27\n", count);
        return 2;
    }
    if (problems == 0) {
        fprintf(stderr, "mfit_solve: no input\n");
        return 2;
    }
    return 0;
}
