/* MFIT reference model */

#include "mfit_model.h"

#include <assert.h>
#include <float.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

/* Binary32 arithmetic must not be carried out in a wider format */
#if !defined(FLT_EVAL_METHOD) || FLT_EVAL_METHOD != 0
#error "the model needs FLT_EVAL_METHOD == 0"
#endif

/* Vector word */

static int64_t sign_extend(uint64_t value, int bits)
{
    uint64_t sign = (uint64_t)1 << (bits - 1);
    value &= ((uint64_t)1 << bits) - 1;
    return (int64_t)(value ^ sign) - (int64_t)sign;
}

uint64_t mfit_tile_pack(const mfit_tile *tile)
{
    uint64_t word = 0;
    word |= (uint64_t)(tile->dx & 0x7FFF);
    word |= (uint64_t)(tile->dy & 0x7FFF) << 15;
    word |= (uint64_t)(tile->info_xx & 0x3FF) << 30;
    word |= (uint64_t)(tile->info_xy & 0x3FF) << 40;
    word |= (uint64_t)(tile->info_yy & 0x3FF) << 50;
    word |= (uint64_t)(tile->valid & 1) << 60;
    word |= (uint64_t)(tile->sof & 1) << 61;
    word |= (uint64_t)(tile->eor & 1) << 62;
    word |= (uint64_t)(tile->eof & 1) << 63;
    return word;
}

void mfit_tile_unpack(uint64_t word, mfit_tile *tile)
{
    tile->dx = (int)sign_extend(word, 15);
    tile->dy = (int)sign_extend(word >> 15, 15);
    tile->info_xx = (int)((word >> 30) & 0x3FF);
    tile->info_xy = (int)sign_extend(word >> 40, 10);
    tile->info_yy = (int)((word >> 50) & 0x3FF);
    tile->valid = (int)((word >> 60) & 1);
    tile->sof = (int)((word >> 61) & 1);
    tile->eor = (int)((word >> 62) & 1);
    tile->eof = (int)((word >> 63) & 1);
}

int mfit_tile_usable(uint64_t word)
{
    mfit_tile tile;
    mfit_tile_unpack(word, &tile);
    if (!tile.valid)
        return 0;
    return (int64_t)tile.info_xx * tile.info_yy >= (int64_t)tile.info_xy * tile.info_xy;
}

uint64_t mfit_ring_word(uint64_t word)
{
    uint64_t usable = (uint64_t)mfit_tile_usable(word);
    return (word & ~((uint64_t)1 << 60)) | (usable << 60);
}

/* Integer rounding and clipping */

int64_t mfit_floor_div(int64_t numerator, int64_t denominator)
{
    assert(denominator > 0);
    int64_t quotient = numerator / denominator;
    if (numerator % denominator != 0 && numerator < 0)
        quotient--;
    return quotient;
}

int64_t mfit_div_even(int64_t numerator, int64_t denominator)
{
    int64_t quotient = mfit_floor_div(numerator, denominator);
    int64_t remainder = numerator - quotient * denominator;
    if (2 * remainder > denominator)
        quotient++;
    else if (2 * remainder == denominator && (quotient & 1))
        quotient++;
    return quotient;
}

int64_t mfit_clip(int64_t value, int64_t low, int64_t high)
{
    if (value < low)
        return low;
    if (value > high)
        return high;
    return value;
}

int32_t mfit_sat16(int64_t value)
{
    return (int32_t)mfit_clip(value, -32768, 32767);
}

int32_t mfit_clip_field(int64_t value)
{
    return (int32_t)mfit_clip(value, MFIT_FIELD_MIN, MFIT_FIELD_MAX);
}

/* Parameter words */

void mfit_store_word(const mfit_params *set, int fallback, uint32_t word[4])
{
    memset(word, 0, 4 * sizeof(uint32_t));
    for (int n = 0; n < MFIT_PARAMS; n++) {
        uint32_t field = (uint32_t)set->a[n] & 0xFFFFFu;
        for (int bit = 0; bit < 20; bit++) {
            int position = 20 * n + bit;
            if ((field >> bit) & 1)
                word[position / 32] |= 1u << (position % 32);
        }
    }
    if (fallback)
        word[3] |= 1u << (120 - 96);
}

void mfit_word_params(const uint32_t word[4], mfit_params *set)
{
    for (int n = 0; n < MFIT_PARAMS; n++) {
        uint32_t field = 0;
        for (int bit = 0; bit < 20; bit++) {
            int position = 20 * n + bit;
            field |= ((word[position / 32] >> (position % 32)) & 1u) << bit;
        }
        set->a[n] = (int32_t)sign_extend(field, 20);
    }
}

void mfit_word_hex(const uint32_t word[4], char text[33])
{
    snprintf(text, 33, "%08x%08x%08x%08x", word[3], word[2], word[1], word[0]);
}

/* Residual weight */

int mfit_weight(uint64_t word, int x, int y, const mfit_params *reference,
                unsigned wscale, const uint16_t table[MFIT_TABLE_SIZE])
{
    mfit_tile tile;
    mfit_tile_unpack(word, &tile);

    int64_t px = (int64_t)reference->a[0] * 256 + (int64_t)reference->a[1] * x +
                 (int64_t)reference->a[2] * y;
    int64_t py = (int64_t)reference->a[3] * 256 + (int64_t)reference->a[4] * x +
                 (int64_t)reference->a[5] * y;
    int64_t rx = (int64_t)tile.dx * 4096 - px;
    int64_t ry = (int64_t)tile.dy * 4096 - py;
    int64_t ex = mfit_sat16(mfit_floor_div(rx + 2048, 4096));
    int64_t ey = mfit_sat16(mfit_floor_div(ry + 2048, 4096));

    int64_t d2 = tile.info_xx * ex * ex + 2 * tile.info_xy * ex * ey + tile.info_yy * ey * ey;
    assert(d2 >= 0);
    int64_t v = mfit_floor_div(d2 * (int64_t)(wscale & 0xFFFF), 65536);

    if (v >= 16128)
        return table[63];
    int index = (int)(v / 256);
    int64_t fraction = v % 256;
    int64_t step = (int64_t)table[index + 1] - table[index];
    return (int)(table[index] + mfit_floor_div(step * fraction + 128, 256));
}

/* Normal equation sums */

void mfit_accumulate(int64_t sums[MFIT_SUMS], uint64_t word, int x, int y, int weight)
{
    mfit_tile tile;
    mfit_tile_unpack(word, &tile);
    int64_t phi[3] = {1, x, y};
    int64_t info[2][2] = {{tile.info_xx, tile.info_xy}, {tile.info_xy, tile.info_yy}};
    const int64_t matrix_limit = (int64_t)1 << 39;
    const int64_t right_limit = (int64_t)1 << 45;
    const int64_t sum_limit = (int64_t)1 << 55;

    int k = 0;
    for (int m = 0; m < MFIT_PARAMS; m++) {
        for (int n = m; n < MFIT_PARAMS; n++) {
            int64_t product = weight * info[m / 3][n / 3] * phi[m % 3] * phi[n % 3];
            assert(product >= -matrix_limit && product < matrix_limit);
            sums[k] += product;
            assert(sums[k] >= -sum_limit && sums[k] < sum_limit);
            k++;
        }
    }
    for (int m = 0; m < MFIT_PARAMS; m++) {
        int64_t product = weight * phi[m % 3] *
                          (info[m / 3][0] * tile.dx + info[m / 3][1] * tile.dy);
        assert(product >= -right_limit && product < right_limit);
        sums[MFIT_MATRIX_SUMS + m] += product;
        assert(sums[MFIT_MATRIX_SUMS + m] >= -sum_limit && sums[MFIT_MATRIX_SUMS + m] < sum_limit);
    }
}

/* Binary32 operations */

uint32_t mfit_float_bits(float value)
{
    uint32_t bits;
    memcpy(&bits, &value, sizeof bits);
    return bits;
}

float mfit_bits_float(uint32_t bits)
{
    float value;
    memcpy(&value, &bits, sizeof value);
    return value;
}

float mfit_flush(float value)
{
    uint32_t bits = mfit_float_bits(value);
    if ((bits & 0x7F800000u) == 0 && (bits & 0x007FFFFFu) != 0)
        return mfit_bits_float(bits & 0x80000000u);
    return value;
}

float mfit_fma(float a, float b, float c)
{
    return mfit_flush(fmaf(mfit_flush(a), mfit_flush(b), mfit_flush(c)));
}

float mfit_mul(float a, float b)
{
    return mfit_fma(a, b, -0.0f);
}

float mfit_neg(float a)
{
    return mfit_bits_float(mfit_float_bits(a) ^ 0x80000000u);
}

float mfit_from_sum(int64_t sum)
{
    if (sum == 0)
        return 0.0f;
    int negative = sum < 0;
    uint64_t magnitude = negative ? (uint64_t)0 - (uint64_t)sum : (uint64_t)sum;

    int top = 63;
    while (!((magnitude >> top) & 1))
        top--;

    /* Round to 24 significant bits, ties to even */
    int shift = top > 23 ? top - 23 : 0;
    uint64_t kept = magnitude >> shift;
    if (shift > 0) {
        uint64_t rest = magnitude & (((uint64_t)1 << shift) - 1);
        uint64_t half = (uint64_t)1 << (shift - 1);
        if (rest > half || (rest == half && (kept & 1)))
            kept++;
    }
    float value = ldexpf((float)kept, shift);
    return negative ? -value : value;
}

static int seed_table[MFIT_TABLE_SIZE];
static int seed_table_ready;

static void seed_table_build(void)
{
    for (int p = 0; p < 2; p++) {
        for (int k = 0; k < 32; k++) {
            double mantissa = (double)(64 + 2 * k + 1) / 64.0;
            double value = 256.0 / sqrt(mantissa * (p ? 2.0 : 1.0));
            int entry = (int)floor(value + 0.5);
            assert(entry >= 128 && entry <= 254);
            seed_table[32 * p + k] = entry;
        }
    }
    seed_table_ready = 1;
}

int mfit_seed_entry(int index)
{
    if (!seed_table_ready)
        seed_table_build();
    assert(index >= 0 && index < MFIT_TABLE_SIZE);
    return seed_table[index];
}

/*
 * The seed is defined for d > 0. Other inputs only reach it in a solve that
 * has already failed its pivot, and take the same exponent and fraction rule
 * with the sign ignored.
 */
float mfit_seed(float d)
{
    uint32_t bits = mfit_float_bits(d);
    int biased = (int)((bits >> 23) & 0xFF);
    int exponent = biased - 127;
    int parity = exponent & 1;
    int k = (int)((bits >> 18) & 0x1F);
    int entry = mfit_seed_entry(32 * parity + k);
    return ldexpf((float)entry, -8 - (exponent - parity) / 2);
}

int32_t mfit_to_field(float q, int scale)
{
    if (isnan(q))
        return 0;
    double value = (double)q * scale;
    if (value >= (double)MFIT_FIELD_MAX + 1.0)
        return MFIT_FIELD_MAX;
    if (value <= (double)MFIT_FIELD_MIN - 1.0)
        return MFIT_FIELD_MIN;

    /* Round half to even, exact in double */
    double low = floor(value);
    double fraction = value - low;
    int64_t rounded = (int64_t)low;
    if (fraction > 0.5 || (fraction == 0.5 && (rounded & 1)))
        rounded++;
    return mfit_clip_field(rounded);
}

/* Solve */

typedef struct {
    mfit_op *ops;
    int max_ops;
    int count;
} op_log;

static mfit_op *log_next(op_log *log, mfit_op_kind kind, const char *name)
{
    static mfit_op scratch;
    mfit_op *op = &scratch;
    if (log->ops && log->count < log->max_ops)
        op = &log->ops[log->count];
    log->count++;
    memset(op, 0, sizeof *op);
    op->kind = kind;
    snprintf(op->name, sizeof op->name, "%s", name);
    return op;
}

static float log_fma(op_log *log, const char *name, float a, float b, float c)
{
    mfit_op *op = log_next(log, MFIT_OP_FMA, name);
    op->a = a;
    op->b = b;
    op->c = c;
    op->result = mfit_fma(a, b, c);
    return op->result;
}

static float log_mul(op_log *log, const char *name, float a, float b)
{
    mfit_op *op = log_next(log, MFIT_OP_MUL, name);
    op->a = a;
    op->b = b;
    op->c = -0.0f;
    op->result = mfit_mul(a, b);
    return op->result;
}

static float log_rsqrt(op_log *log, int j, float d)
{
    char name[20];

    snprintf(name, sizeof name, "h[%d]", j);
    float h = log_mul(log, name, d, 0.5f);

    snprintf(name, sizeof name, "y0[%d]", j);
    mfit_op *op = log_next(log, MFIT_OP_SEED, name);
    op->a = d;
    op->result = mfit_seed(d);
    float y = op->result;

    for (int step = 1; step <= 2; step++) {
        snprintf(name, sizeof name, "t%d[%d]", step, j);
        float t = log_mul(log, name, y, y);
        snprintf(name, sizeof name, "e%d[%d]", step, j);
        float e = log_fma(log, name, mfit_neg(h), t, 1.5f);
        snprintf(name, sizeof name, step == 1 ? "y1[%d]" : "r[%d]", j);
        y = log_mul(log, name, y, e);
    }
    return y;
}

int mfit_solve(const int64_t sums[MFIT_SUMS], mfit_solution *solution,
               mfit_op *ops, int max_ops)
{
    op_log log = {ops, max_ops, 0};
    float a[MFIT_PARAMS][MFIT_PARAMS];
    float l[MFIT_PARAMS][MFIT_PARAMS];
    float z[MFIT_PARAMS];
    float r[MFIT_PARAMS];
    float q[MFIT_PARAMS];
    char name[20];

    memset(l, 0, sizeof l);
    memset(solution, 0, sizeof *solution);
    solution->failed_pivot = -1;

    /* Convert the sums */
    int k = 0;
    for (int m = 0; m < MFIT_PARAMS; m++) {
        for (int n = m; n < MFIT_PARAMS; n++) {
            snprintf(name, sizeof name, "A[%d][%d]", n, m);
            mfit_op *op = log_next(&log, MFIT_OP_CONVERT, name);
            op->sum = sums[k];
            op->result = mfit_from_sum(sums[k]);
            a[m][n] = op->result;
            a[n][m] = op->result;
            k++;
        }
    }
    for (int m = 0; m < MFIT_PARAMS; m++) {
        snprintf(name, sizeof name, "z[%d]", m);
        mfit_op *op = log_next(&log, MFIT_OP_CONVERT, name);
        op->sum = sums[MFIT_MATRIX_SUMS + m];
        op->result = mfit_from_sum(op->sum);
        z[m] = op->result;
    }

    /* Factor and substitute forward, on the lower triangle of a */
    for (int j = 0; j < MFIT_PARAMS; j++) {
        float d = a[j][j];

        snprintf(name, sizeof name, "pivot[%d]", j);
        mfit_op *op = log_next(&log, MFIT_OP_PIVOT, name);
        op->a = d;
        op->field = !(d > 4096.0f);
        if (op->field && !solution->degenerate) {
            solution->degenerate = 1;
            solution->failed_pivot = j;
        }

        r[j] = log_rsqrt(&log, j, d);

        for (int i = j + 1; i < MFIT_PARAMS; i++) {
            snprintf(name, sizeof name, "L[%d][%d]", i, j);
            l[i][j] = log_mul(&log, name, a[i][j], r[j]);
        }

        snprintf(name, sizeof name, "zr[%d]", j);
        z[j] = log_mul(&log, name, z[j], r[j]);

        for (int i = j + 1; i < MFIT_PARAMS; i++) {
            for (int col = j + 1; col <= i; col++) {
                snprintf(name, sizeof name, "A%d[%d][%d]", j + 1, i, col);
                a[i][col] = log_fma(&log, name, mfit_neg(l[i][j]), l[col][j], a[i][col]);
            }
        }
        for (int i = j + 1; i < MFIT_PARAMS; i++) {
            snprintf(name, sizeof name, "z%d[%d]", j + 1, i);
            z[i] = log_fma(&log, name, mfit_neg(l[i][j]), z[j], z[i]);
        }
    }

    /* Bound the scaled inverse, column by column */
    for (int i = 0; i < MFIT_PARAMS; i++) {
        float f = 1.0f;
        for (int k = 0; k < i; k++) {
            snprintf(name, sizeof name, "y%d[%d]", k, i);
            float y = log_mul(&log, name, r[i], l[i][k]);
            snprintf(name, sizeof name, "f%d[%d]", k, i);
            f = log_fma(&log, name, y, y, f);
        }

        float x[MFIT_PARAMS];
        float g = 1.0f;
        for (int k = i + 1; k < MFIT_PARAMS; k++) {
            float p = l[k][i];
            for (int m = i + 1; m < k; m++) {
                snprintf(name, sizeof name, "p%d.%d[%d]", k, m, i);
                p = log_fma(&log, name, l[k][m], x[m], p);
            }
            snprintf(name, sizeof name, "x%d[%d]", k, i);
            x[k] = log_mul(&log, name, mfit_neg(p), r[k]);
            snprintf(name, sizeof name, "g%d[%d]", k, i);
            g = log_fma(&log, name, x[k], x[k], g);
        }

        float t;
        if (i == 0) {
            t = g;
        } else if (i == MFIT_PARAMS - 1) {
            t = f;
        } else {
            snprintf(name, sizeof name, "T[%d]", i);
            t = log_mul(&log, name, f, g);
        }

        snprintf(name, sizeof name, "bound[%d]", i);
        mfit_op *op = log_next(&log, MFIT_OP_PIVOT, name);
        op->a = t;
        op->field = !(t < 16384.0f);
        if (op->field && !solution->degenerate) {
            solution->degenerate = 1;
            solution->failed_pivot = MFIT_PARAMS + i;
        }
    }

    /* Substitute back */
    for (int i = MFIT_PARAMS - 1; i >= 0; i--) {
        float s = z[i];
        for (int col = MFIT_PARAMS - 1; col >= i + 1; col--) {
            snprintf(name, sizeof name, "s%d[%d]", col, i);
            s = log_fma(&log, name, mfit_neg(l[col][i]), q[col], s);
        }
        snprintf(name, sizeof name, "q[%d]", i);
        q[i] = log_mul(&log, name, s, r[i]);
    }

    /* Convert to parameter fields */
    for (int n = 0; n < MFIT_PARAMS; n++) {
        int scale = (n % 3 == 0) ? 16 : 4096;
        snprintf(name, sizeof name, "a%d", n);
        mfit_op *op = log_next(&log, MFIT_OP_FIELD, name);
        op->a = q[n];
        op->field = mfit_to_field(q[n], scale);
        solution->params.a[n] = op->field;
    }
    return log.count;
}

const char *mfit_op_kind_name(mfit_op_kind kind)
{
    switch (kind) {
    case MFIT_OP_CONVERT:
        return "convert";
    case MFIT_OP_PIVOT:
        return "pivot";
    case MFIT_OP_SEED:
        return "seed";
    case MFIT_OP_MUL:
        return "mul";
    case MFIT_OP_FMA:
        return "fma";
    case MFIT_OP_FIELD:
        return "field";
    }
    return "?";
}

/* Working set */

void mfit_config_reset(mfit_config *config)
{
    config->cols = 256;
    config->rows = 192;
    config->passes = 4;
    config->wscale = 0x0100;
    config->prior = 0;
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        config->table[i] = MFIT_UNIT_WEIGHT;
}

int mfit_config_valid(const mfit_config *config)
{
    return config->cols >= 2 && config->cols <= MFIT_MAX_COLS &&
           config->rows >= 2 && config->rows <= MFIT_MAX_ROWS &&
           config->passes >= 1 && config->passes <= MFIT_MAX_PASSES;
}

/* Row fit */

static void pass_sums(const uint64_t *ring, const mfit_config *config, int row,
                      const mfit_params *reference, int unit, int64_t sums[MFIT_SUMS],
                      int *usable_tiles)
{
    int first = row > 0 ? row - 1 : 0;
    int last = row < config->rows - 1 ? row + 1 : config->rows - 1;

    memset(sums, 0, MFIT_SUMS * sizeof(int64_t));
    *usable_tiles = 0;
    for (int v = first; v <= last; v++) {
        for (int x = 0; x < config->cols; x++) {
            uint64_t word = ring[v * config->cols + x];
            if (!((word >> 60) & 1))
                continue;
            (*usable_tiles)++;
            int y = v - row;
            int weight = unit ? MFIT_UNIT_WEIGHT
                              : mfit_weight(word, x, y, reference, config->wscale, config->table);
            if (weight > 0)
                mfit_accumulate(sums, word, x, y, weight);
        }
    }
}

void mfit_fit_row(const uint64_t *ring, const mfit_config *config, int row,
                  const mfit_params *prior, mfit_row_fit *fit)
{
    mfit_params set;
    int64_t sums[MFIT_SUMS];

    memset(fit, 0, sizeof *fit);
    memset(&set, 0, sizeof set);
    if (prior)
        set = *prior;
    fit->used_prior = prior != NULL;

    int degenerate = 0;
    for (int pass = 0; pass < config->passes; pass++) {
        int unit = pass == 0 && prior == NULL;
        fit->reference[pass] = set;
        pass_sums(ring, config, row, &set, unit, sums, &fit->usable_tiles);
        mfit_solve(sums, &fit->solution[pass], NULL, 0);
        degenerate = fit->solution[pass].degenerate;
        if (degenerate)
            fit->degenerate_mask |= 1 << pass;
        else
            set = fit->solution[pass].params;
    }
    fit->final = set;
    fit->fallback = degenerate;
}

/* Interpolation */

void mfit_beat(const mfit_params *sets, const uint8_t *fallback, int rows,
               int row, int pixel, uint32_t beat[4])
{
    const mfit_params *own = &sets[row];
    mfit_params out;
    int q = 2 * pixel - 15;

    if (q < 0 && row > 0) {
        const mfit_params *near = &sets[row - 1];
        int k = 32 + q;
        for (int n = 0; n < MFIT_PARAMS; n++)
            out.a[n] = mfit_clip_field(mfit_div_even(
                (int64_t)near->a[n] * (32 - k) + (int64_t)own->a[n] * k, 32));
    } else if (q > 0 && row < rows - 1) {
        const mfit_params *near = &sets[row + 1];
        int k = q;
        for (int n = 0; n < MFIT_PARAMS; n++)
            out.a[n] = mfit_clip_field(mfit_div_even(
                (int64_t)own->a[n] * (32 - k) + (int64_t)near->a[n] * k, 32));
    } else {
        out = *own;
        out.a[0] = mfit_clip_field(mfit_div_even((int64_t)own->a[0] * 8192 + (int64_t)own->a[2] * q, 8192));
        out.a[3] = mfit_clip_field(mfit_div_even((int64_t)own->a[3] * 8192 + (int64_t)own->a[5] * q, 8192));
    }

    mfit_store_word(&out, 0, beat);
    if (row == 0 && pixel == 0)
        beat[3] |= 1u << (120 - 96);
    if (row == rows - 1 && pixel == MFIT_BEATS_PER_ROW - 1)
        beat[3] |= 1u << (121 - 96);
    if (fallback[row])
        beat[3] |= 1u << (122 - 96);
}

/* Block */

mfit_block *mfit_block_new(void)
{
    mfit_block *block = calloc(1, sizeof *block);
    if (!block)
        return NULL;
    mfit_block_reset(block);
    return block;
}

void mfit_block_free(mfit_block *block)
{
    if (!block)
        return;
    free(block->beats);
    free(block->frames);
    free(block);
}

/* Beats and frame records survive a reset, as do the memories */
void mfit_block_reset(mfit_block *block)
{
    block->enable = 0;
    mfit_config_reset(&block->staging);
    mfit_config_reset(&block->working);
    block->pending = 0;
    block->error = 0;
    block->frame_count = 0;
    block->short_count = 0;
    block->dropped_count = 0;
    block->flag_error_count = 0;
    block->fallback_count = 0;
    block->frame_open = 0;
    block->position = 0;
    block->parity = 0;
    block->previous_valid = 0;
    block->started = 0;
    block->previous_rows = 0;
}

static void push_beat(mfit_block *block, const uint32_t beat[4])
{
    if (block->beat_count == block->beat_capacity) {
        size_t capacity = block->beat_capacity ? 2 * block->beat_capacity : 1024;
        void *grown = realloc(block->beats, capacity * sizeof *block->beats);
        if (!grown) {
            fprintf(stderr, "mfit model: out of memory\n");
            exit(1);
        }
        block->beats = grown;
        block->beat_capacity = capacity;
    }
    memcpy(block->beats[block->beat_count++], beat, 4 * sizeof(uint32_t));
}

static mfit_frame_log *push_frame(mfit_block *block)
{
    if (block->frame_log_count == block->frame_log_capacity) {
        size_t capacity = block->frame_log_capacity ? 2 * block->frame_log_capacity : 16;
        void *grown = realloc(block->frames, capacity * sizeof *block->frames);
        if (!grown) {
            fprintf(stderr, "mfit model: out of memory\n");
            exit(1);
        }
        block->frames = grown;
        block->frame_log_capacity = capacity;
    }
    mfit_frame_log *frame = &block->frames[block->frame_log_count++];
    memset(frame, 0, sizeof *frame);
    return frame;
}

static void count_event(uint16_t *counter)
{
    *counter = (uint16_t)(*counter + 1);
}

static void start_frame(mfit_block *block)
{
    /* Remember the frame before, then take a pending commit */
    block->previous_valid = block->started;
    block->previous_rows = block->working.rows;
    block->started = 1;
    if (block->pending) {
        block->working = block->staging;
        block->pending = 0;
    }

    block->parity ^= 1;
    count_event(&block->frame_count);
    block->frame_open = 1;
    block->position = 0;

    mfit_frame_log *frame = push_frame(block);
    frame->cols = block->working.cols;
    frame->rows = block->working.rows;
    frame->passes = block->working.passes;
    frame->prior = block->working.prior;
    frame->bank = block->parity;
    frame->first_beat = block->beat_count;
}

static void close_frame(mfit_block *block)
{
    const mfit_config *config = &block->working;
    mfit_frame_log *frame = &block->frames[block->frame_log_count - 1];
    mfit_params sets[MFIT_MAX_ROWS];
    uint8_t fallback[MFIT_MAX_ROWS];
    int bank = block->parity;
    int previous_bank = bank ^ 1;

    /* Fit every row against its prior, if any */
    for (int row = 0; row < config->rows; row++) {
        mfit_params prior_set;
        const mfit_params *prior = NULL;
        if (config->prior && block->previous_valid && block->previous_rows > row) {
            const uint32_t *word = block->store[previous_bank][row];
            assert(block->store_written[previous_bank][row]);
            if (!((word[3] >> (120 - 96)) & 1)) {
                mfit_word_params(word, &prior_set);
                prior = &prior_set;
            }
        }

        mfit_row_fit fit;
        mfit_fit_row(block->ring, config, row, prior, &fit);
        sets[row] = fit.final;
        fallback[row] = (uint8_t)fit.fallback;
        mfit_store_word(&fit.final, fit.fallback, block->store[bank][row]);
        block->store_written[bank][row] = 1;

        if (fit.fallback) {
            count_event(&block->fallback_count);
            frame->fallback_rows++;
        }
        if (fit.degenerate_mask)
            frame->degenerate_rows++;
        if (fit.used_prior)
            frame->prior_rows++;
        if (block->row_hook)
            block->row_hook(block->hook_context, frame, row, &fit);
    }

    /* Interpolate the beats */
    for (int row = 0; row < config->rows; row++) {
        for (int pixel = 0; pixel < MFIT_BEATS_PER_ROW; pixel++) {
            uint32_t beat[4];
            mfit_beat(sets, fallback, config->rows, row, pixel, beat);
            push_beat(block, beat);
        }
    }
    block->frame_open = 0;
}

static void fill_and_close(mfit_block *block)
{
    int total = block->working.cols * block->working.rows;
    for (int position = block->position; position < total; position++)
        block->ring[position] = 0;
    block->position = total;

    count_event(&block->short_count);
    block->error |= MFIT_ERROR_SHORT_FRAME;
    block->frames[block->frame_log_count - 1].short_frame = 1;
    close_frame(block);
}

/* A tile with both an eor and an eof mismatch counts twice */
static void place_tile(mfit_block *block, uint64_t word)
{
    mfit_tile tile;
    mfit_tile_unpack(word, &tile);
    int cols = block->working.cols;
    int total = cols * block->working.rows;
    int col = block->position % cols;
    int last = block->position == total - 1;

    int eor_mismatch = tile.eor != (col == cols - 1);
    int eof_mismatch = tile.eof != last;
    if (eor_mismatch) {
        count_event(&block->flag_error_count);
        block->error |= MFIT_ERROR_FLAG;
    }
    if (eof_mismatch) {
        count_event(&block->flag_error_count);
        block->error |= MFIT_ERROR_FLAG;
    }

    block->ring[block->position++] = mfit_ring_word(word);
    if (last)
        close_frame(block);
    else if (tile.eof)
        fill_and_close(block);
}

static void drop_tile(mfit_block *block)
{
    count_event(&block->dropped_count);
    block->error |= MFIT_ERROR_DROPPED;
}

void mfit_block_tile(mfit_block *block, uint64_t word)
{
    int sof = (int)((word >> 61) & 1);

    if (sof) {
        if (block->frame_open)
            fill_and_close(block);
        if (!block->enable) {
            drop_tile(block);
            return;
        }
        start_frame(block);
        place_tile(block, word);
        return;
    }
    if (!block->frame_open) {
        drop_tile(block);
        return;
    }
    place_tile(block, word);
}

static int is_staging(unsigned address)
{
    return (address >= MFIT_REG_STG_GEOMETRY && address <= MFIT_REG_STG_PRIOR) ||
           (address >= MFIT_REG_STG_TABLE && address < MFIT_REG_STG_TABLE + MFIT_TABLE_SIZE);
}

void mfit_block_write(mfit_block *block, unsigned address, uint32_t data)
{
    address &= 0xFFF;
    if (is_staging(address) && block->pending) {
        block->error |= MFIT_ERROR_STAGING_REFUSED;
        return;
    }

    if (address >= MFIT_REG_STG_TABLE && address < MFIT_REG_STG_TABLE + MFIT_TABLE_SIZE) {
        block->staging.table[address - MFIT_REG_STG_TABLE] =
            (uint16_t)(data > MFIT_UNIT_WEIGHT ? MFIT_UNIT_WEIGHT : data);
        return;
    }

    switch (address) {
    case MFIT_REG_CTRL:
        block->enable = (int)(data & 1);
        break;
    case MFIT_REG_COMMIT:
        if (!(data & 1) || block->pending)
            break;
        if (mfit_config_valid(&block->staging))
            block->pending = 1;
        else
            block->error |= MFIT_ERROR_COMMIT_REFUSED;
        break;
    case MFIT_REG_ERROR:
        block->error &= ~(data & 0x1Fu);
        break;
    case MFIT_REG_STG_GEOMETRY:
        block->staging.cols = (int)(data & 0x1FF);
        block->staging.rows = (int)((data >> 16) & 0xFF);
        break;
    case MFIT_REG_STG_PASSES:
        block->staging.passes = (int)(data & 0x7);
        break;
    case MFIT_REG_STG_WSCALE:
        block->staging.wscale = data & 0xFFFF;
        break;
    case MFIT_REG_STG_PRIOR:
        block->staging.prior = (int)(data & 1);
        break;
    case MFIT_REG_FRAME_COUNT:
        block->frame_count = 0;
        break;
    case MFIT_REG_SHORT_COUNT:
        block->short_count = 0;
        break;
    case MFIT_REG_DROPPED_COUNT:
        block->dropped_count = 0;
        break;
    case MFIT_REG_FLAG_ERROR_COUNT:
        block->flag_error_count = 0;
        break;
    case MFIT_REG_FALLBACK_COUNT:
        block->fallback_count = 0;
        break;
    default:
        break;
    }
}

static uint32_t config_read(const mfit_config *config, unsigned offset)
{
    switch (offset) {
    case 0:
        return (uint32_t)config->cols | (uint32_t)config->rows << 16;
    case 1:
        return (uint32_t)config->passes;
    case 2:
        return config->wscale;
    default:
        return (uint32_t)config->prior;
    }
}

/*
 * defined is cleared for values that depend on timing or on the build:
 * BUILD, LATENCY_MAX, STATUS while a frame is open and parameter words not
 * written since the model started.
 */
uint32_t mfit_block_read(const mfit_block *block, unsigned address, int *defined)
{
    int known = 1;
    uint32_t value = 0;

    address &= 0xFFF;
    if (address >= MFIT_REG_PARAM) {
        int bank = (int)((address >> 10) & 1);
        int row = (int)((address >> 2) & 0xFF);
        known = block->store_written[bank][row];
        value = block->store[bank][row][address & 3];
    } else if (address >= MFIT_REG_STG_TABLE && address < MFIT_REG_STG_TABLE + MFIT_TABLE_SIZE) {
        value = block->staging.table[address - MFIT_REG_STG_TABLE];
    } else if (address >= MFIT_REG_WRK_TABLE && address < MFIT_REG_WRK_TABLE + MFIT_TABLE_SIZE) {
        value = block->working.table[address - MFIT_REG_WRK_TABLE];
    } else if (address >= MFIT_REG_STG_GEOMETRY && address <= MFIT_REG_STG_PRIOR) {
        value = config_read(&block->staging, address - MFIT_REG_STG_GEOMETRY);
    } else if (address >= MFIT_REG_WRK_GEOMETRY && address <= MFIT_REG_WRK_PRIOR) {
        value = config_read(&block->working, address - MFIT_REG_WRK_GEOMETRY);
    } else {
        switch (address) {
        case MFIT_REG_ID:
            value = MFIT_ID_VALUE;
            break;
        case MFIT_REG_BUILD:
            value = 2;
            known = 0;
            break;
        case MFIT_REG_CTRL:
            value = (uint32_t)block->enable;
            break;
        case MFIT_REG_COMMIT:
            value = (uint32_t)block->pending;
            break;
        case MFIT_REG_STATUS:
            value = (uint32_t)block->pending << 3;
            if (block->frame_open) {
                value |= 0x7;
                known = 0;
            }
            break;
        case MFIT_REG_ERROR:
            value = block->error;
            break;
        case MFIT_REG_FRAME_COUNT:
            value = block->frame_count;
            break;
        case MFIT_REG_SHORT_COUNT:
            value = block->short_count;
            break;
        case MFIT_REG_DROPPED_COUNT:
            value = block->dropped_count;
            break;
        case MFIT_REG_FLAG_ERROR_COUNT:
            value = block->flag_error_count;
            break;
        case MFIT_REG_FALLBACK_COUNT:
            value = block->fallback_count;
            break;
        case MFIT_REG_LATENCY_MAX:
            known = 0;
            break;
        default:
            break;
        }
    }
    if (defined)
        *defined = known;
    return value;
}
