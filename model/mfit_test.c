/* Reference model unit tests */

#include "mfit_model.h"

#include <inttypes.h>
#include <math.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

static int passed;
static int failed;

static void check(int condition, const char *what)
{
    if (condition) {
        passed++;
    } else {
        failed++;
        printf("  FAIL %s\n", what);
    }
}

static void check_int(int64_t got, int64_t want, const char *what)
{
    if (got == want) {
        passed++;
    } else {
        failed++;
        printf("  FAIL %s: got %" PRId64 ", want %" PRId64 "\n", what, got, want);
    }
}

static void check_bits(float got, float want, const char *what)
{
    uint32_t got_bits = mfit_float_bits(got);
    uint32_t want_bits = mfit_float_bits(want);
    if (got_bits == want_bits) {
        passed++;
    } else {
        failed++;
        printf("  FAIL %s: got %08x, want %08x\n", what, got_bits, want_bits);
    }
}

static uint64_t tile_word(int dx, int dy, int xx, int xy, int yy, int valid)
{
    mfit_tile tile = {dx, dy, xx, xy, yy, valid, 0, 0, 0};
    return mfit_tile_pack(&tile);
}

static void test_rounding(void)
{
    printf("integer rounding and clipping\n");
    check_int(mfit_floor_div(-1, 4096), -1, "floor(-1/4096)");
    check_int(mfit_floor_div(4095, 4096), 0, "floor(4095/4096)");
    check_int(mfit_floor_div(-4096, 4096), -1, "floor(-4096/4096)");
    check_int(mfit_floor_div(-4097, 4096), -2, "floor(-4097/4096)");

    check_int(mfit_div_even(5, 2), 2, "2.5 to even");
    check_int(mfit_div_even(7, 2), 4, "3.5 to even");
    check_int(mfit_div_even(-5, 2), -2, "-2.5 to even");
    check_int(mfit_div_even(-7, 2), -4, "-3.5 to even");
    check_int(mfit_div_even(17, 32), 1, "17/32");
    check_int(mfit_div_even(16, 32), 0, "16/32 to even");
    check_int(mfit_div_even(48, 32), 2, "48/32 to even");
    check_int(mfit_div_even(-15, 32), 0, "-15/32");
    check_int(mfit_div_even(-17, 32), -1, "-17/32");
    check_int(mfit_div_even(-48, 32), -2, "-48/32 to even");

    check_int(mfit_sat16(40000), 32767, "sat16 high");
    check_int(mfit_sat16(-40000), -32768, "sat16 low");
    check_int(mfit_sat16(-32768), -32768, "sat16 edge");
    check_int(mfit_clip_field(600000), 524287, "field high");
    check_int(mfit_clip_field(-524289), -524288, "field low");
}

static void test_words(void)
{
    printf("vector and parameter words\n");
    mfit_tile tile = {-16384, 16383, 1023, -512, 7, 1, 1, 0, 1};
    mfit_tile back;
    mfit_tile_unpack(mfit_tile_pack(&tile), &back);
    check(memcmp(&tile, &back, sizeof tile) == 0, "tile round trip");

    check(mfit_tile_usable(tile_word(0, 0, 4, 6, 9, 1)), "psd edge usable");
    check(!mfit_tile_usable(tile_word(0, 0, 4, -7, 9, 1)), "non-psd not usable");
    check(!mfit_tile_usable(tile_word(0, 0, 4, 0, 9, 0)), "invalid not usable");
    check(mfit_tile_usable(tile_word(0, 0, 0, 0, 0, 1)), "zero information usable");
    check_int((int64_t)(mfit_ring_word(tile_word(1, 2, 4, -7, 9, 1)) >> 60 & 1), 0, "ring word clears valid");

    mfit_params set = {{-524288, 524287, -1, 1, 0, 123456}};
    mfit_params set_back;
    uint32_t word[4];
    mfit_store_word(&set, 1, word);
    mfit_word_params(word, &set_back);
    check(memcmp(&set, &set_back, sizeof set) == 0, "parameter word round trip");
    check_int(word[3] >> 24, 1, "fallback in bit 120");
}

static void test_weight(void)
{
    printf("residual weight\n");
    uint16_t table[MFIT_TABLE_SIZE];
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        table[i] = (uint16_t)(i == 0 ? 4096 : (i < 40 ? 3000 : 0));
    mfit_params reference = {{8, 0, 0, 0, 0, 0}};

    /* ex = floor((16 * 4096 - 2048 + 2048) / 4096) = 16, d2 = 256, v = 128 */
    int weight = mfit_weight(tile_word(16, 0, 1, 0, 1, 1), 0, 0, &reference, 0x8000, table);
    check_int(weight, 3548, "table interpolation 4096 + floor((-1096 * 128 + 128) / 256)");

    /* dx = 0 against a0 = 0.5 du gives rx = -2048, which rounds to ex = 0 */
    weight = mfit_weight(tile_word(0, 0, 1000, 0, 1000, 1), 0, 0, &reference, 0xFFFF, table);
    check_int(weight, 4096, "half du residual rounds up to zero");

    /* a0 = 1.5 du, dx = 16: ex = 15 */
    mfit_params reference_b = {{24, 0, 0, 0, 0, 0}};
    weight = mfit_weight(tile_word(16, 0, 1, 0, 0, 1), 0, 0, &reference_b, 0x10000 - 1, table);
    check_int(weight, 3137, "ex 15, v 224: 4096 + floor((-1096 * 224 + 128) / 256)");

    /* Go beyond the table */
    weight = mfit_weight(tile_word(16000, -16000, 1023, 0, 1023, 1), 255, 1, &reference, 0xFFFF, table);
    check_int(weight, 0, "large residual takes T[63]");

    /* Take the last entry from v = 16128 on */
    table[63] = 777;
    weight = mfit_weight(tile_word(16, 0, 63, 0, 0, 1), 0, 0, &reference, 0xFFFF, table);
    check_int(weight, 774, "v 16127: T[62] + floor((777 * 255 + 128) / 256)");
    weight = mfit_weight(tile_word(16, 0, 64, 0, 0, 1), 0, 0, &reference, 0xFFFF, table);
    check_int(weight, 777, "v 16383 takes T[63]");
}

static void test_float(void)
{
    printf("binary32 operations\n");
    check_bits(mfit_from_sum(16777217), 16777216.0f, "2^24+1 to even");
    check_bits(mfit_from_sum(16777219), 16777220.0f, "2^24+3 to even");
    check_bits(mfit_from_sum(16777218), 16777218.0f, "2^24+2 exact");
    check_bits(mfit_from_sum(-16777217), -16777216.0f, "-(2^24+1)");
    check_bits(mfit_from_sum(((int64_t)1 << 55) - 1), ldexpf(1.0f, 55), "2^55-1");
    check_bits(mfit_from_sum(0), 0.0f, "zero");

    check_bits(mfit_fma(1e-40f, 1.0f, 0.0f), 0.0f, "subnormal input flushed");
    check_bits(mfit_mul(ldexpf(1.0f, -64), ldexpf(1.0f, -63)), 0.0f, "subnormal result flushed");
    check_bits(mfit_mul(ldexpf(-1.0f, -64), ldexpf(1.0f, -63)), -0.0f, "negative subnormal result flushed");
    check_bits(mfit_mul(ldexpf(1.0f, -63), ldexpf(1.0f, -63)), ldexpf(1.0f, -126), "smallest normal kept");
    check_bits(mfit_mul(ldexpf(1.0f, -63), nextafterf(ldexpf(1.0f, -63), 0.0f)), ldexpf(1.0f, -126),
               "tie rounding up to the smallest normal is kept");
    check_bits(mfit_mul(0.0f, -3.0f), -0.0f, "mul sign of zero");
    check_bits(mfit_fma(1.0f, 1.0f, ldexpf(1.0f, -24)), 1.0f, "one fused rounding, tie to even");
    check(isnan(mfit_fma(INFINITY, 0.0f, 1.0f)), "inf times zero");

    check_int(mfit_seed_entry(0), 254, "seed 0");
    check_int(mfit_seed_entry(31), 182, "seed 31");
    check_int(mfit_seed_entry(32), 180, "seed 32");
    check_int(mfit_seed_entry(63), 129, "seed 63");
    check_bits(mfit_seed(4096.0f), 254.0f / 16384.0f, "seed of 4096");
    check_bits(mfit_seed(8192.0f), 180.0f / 16384.0f, "seed of 8192");

    check_int(mfit_to_field(2.5f / 16, 16), 2, "field 2.5 to even");
    check_int(mfit_to_field(3.5f / 16, 16), 4, "field 3.5 to even");
    check_int(mfit_to_field(-2.5f / 16, 16), -2, "field -2.5 to even");
    check_int(mfit_to_field(NAN, 16), 0, "field NaN");
    check_int(mfit_to_field(1e10f, 4096), 524287, "field clip high");
    check_int(mfit_to_field(-INFINITY, 16), -524288, "field clip low");
    check_int(mfit_to_field(127.99998f, 4096), 524287, "field 524287.9 clips");
}

static void test_interpolation(void)
{
    printf("interpolation\n");
    mfit_params sets[3];
    uint8_t fallback[3] = {0, 0, 1};
    memset(sets, 0, sizeof sets);
    sets[0].a[0] = 1000;
    sets[0].a[2] = 4096;
    sets[1].a[0] = 2000;
    sets[2].a[0] = 2016;
    sets[2].a[2] = -8192;

    uint32_t beat[4];
    mfit_params out;

    mfit_beat(sets, fallback, 3, 1, 0, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 1531, "row 1 pixel 0: (1000 * 15 + 2000 * 17) / 32");
    check_int(out.a[2], 1920, "row 1 pixel 0 a2: 4096 * 15 / 32");
    check_int(beat[3] >> 24, 0, "row 1 pixel 0 flags");

    mfit_beat(sets, fallback, 3, 1, 7, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 1969, "row 1 pixel 7: 63000 / 32");

    mfit_beat(sets, fallback, 3, 1, 8, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 2000, "row 1 pixel 8: 2000.5 to even");

    mfit_beat(sets, fallback, 3, 0, 0, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 992, "row 0 pixel 0: (1000 * 8192 - 4096 * 15) / 8192 = 992.5");
    check_int(out.a[2], 4096, "row 0 pixel 0 keeps a2");
    check_int(beat[3] >> 24, 1, "first flag");

    mfit_beat(sets, fallback, 3, 2, 15, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 2001, "row 2 pixel 15: 2016 - 8192 * 15 / 8192");
    check_int(beat[3] >> 24, 6, "last and fallback flags");

    mfit_params edge[2];
    uint8_t none[2] = {0, 0};
    memset(edge, 0, sizeof edge);
    edge[1].a[0] = 524287;
    edge[1].a[2] = 524287;
    edge[1].a[3] = -524288;
    edge[1].a[5] = 524287;
    mfit_beat(edge, none, 2, 1, 15, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], 524287, "extension saturates high");
    check_int(out.a[3], -524288 + 960, "a3 extension -524288 + 524287 * 15 / 8192");
    mfit_beat(edge, none, 2, 1, 0, beat);
    mfit_word_params(beat, &out);
    check_int(out.a[0], mfit_div_even(524287LL * 17, 32), "between rows from zero");
}

static void affine_ring(uint64_t *ring, int cols, int rows, unsigned seed)
{
    for (int v = 0; v < rows; v++) {
        for (int x = 0; x < cols; x++) {
            seed = seed * 1103515245u + 12345u;
            int xx = 100 + (int)((seed >> 8) % 900);
            seed = seed * 1103515245u + 12345u;
            int yy = 100 + (int)((seed >> 8) % 900);
            seed = seed * 1103515245u + 12345u;
            int xy = (int)((seed >> 8) % 101) - 50;
            int dx = 37 + x + 16 * v;
            int dy = -20 - 8 * v;
            ring[v * cols + x] = mfit_ring_word(tile_word(dx, dy, xx, xy, yy, 1));
        }
    }
}

static void test_fit(void)
{
    printf("noise-free affine fit\n");
    static uint64_t ring[MFIT_MAX_ROWS * MFIT_MAX_COLS];
    mfit_config config;
    mfit_config_reset(&config);
    config.cols = 64;
    config.rows = 5;
    config.passes = 1;
    affine_ring(ring, config.cols, config.rows, 7);

    int worst = 0;
    for (int row = 0; row < config.rows; row++) {
        mfit_row_fit fit;
        mfit_fit_row(ring, &config, row, NULL, &fit);
        int32_t want[MFIT_PARAMS] = {16 * (37 + 16 * row), 4096, 65536, 16 * (-20 - 8 * row), 0, -32768};
        for (int n = 0; n < MFIT_PARAMS; n++) {
            int error = abs(fit.final.a[n] - want[n]);
            if (error > worst)
                worst = error;
        }
        check(!fit.fallback, "affine row not degenerate");
    }
    printf("  largest field error %d LSB\n", worst);
    check(worst <= 1, "affine fit within one LSB");

    config.passes = 4;
    config.wscale = 0xFFFF;
    for (int row = 0; row < config.rows; row++) {
        mfit_row_fit fit;
        mfit_fit_row(ring, &config, row, NULL, &fit);
        int same = memcmp(&fit.final, &fit.solution[0].params, sizeof fit.final) == 0;
        check(same && fit.degenerate_mask == 0, "weighted passes keep the exact fit");
    }

    printf("degenerate windows\n");
    int64_t zero[MFIT_SUMS] = {0};
    mfit_solution solution;
    mfit_op ops[MFIT_SOLVE_MAX_OPS];
    int count = mfit_solve(zero, &solution, ops, MFIT_SOLVE_MAX_OPS);
    check_int(count, 269, "operations of one solve");
    check(solution.degenerate && solution.failed_pivot == 0, "zero sums fail pivot 0");
    check(ops[count - 1].kind == MFIT_OP_FIELD, "trace ends with the fields");

    /* Keep only the tiles of column 0 */
    for (int v = 0; v < config.rows; v++)
        for (int x = 1; x < config.cols; x++)
            ring[v * config.cols + x] = 0;
    mfit_row_fit fit;
    config.passes = 1;
    mfit_fit_row(ring, &config, 2, NULL, &fit);
    check(fit.fallback && fit.solution[0].failed_pivot == 1, "column 0 fails pivot 1");

    /* Keep only column 199 of a full-width frame, where the pivot of a1 is
       rounding noise above the threshold */
    config.cols = 256;
    affine_ring(ring, config.cols, config.rows, 7);
    for (int v = 0; v < config.rows; v++)
        for (int x = 0; x < config.cols; x++)
            if (x != 199)
                ring[v * config.cols + x] = 0;
    mfit_fit_row(ring, &config, 2, NULL, &fit);
    printf("  column 199: fallback %d, first failing check %d\n", fit.fallback, fit.solution[0].failed_pivot);
    check(fit.fallback && fit.solution[0].failed_pivot >= MFIT_PARAMS, "column 199 fails the bound");

    /* Keep one slanted line, x = 246 + 3 * y */
    affine_ring(ring, config.cols, config.rows, 7);
    for (int v = 0; v < config.rows; v++)
        for (int x = 0; x < config.cols; x++)
            if (x != 246 + 3 * (v - 2))
                ring[v * config.cols + x] = 0;
    mfit_fit_row(ring, &config, 2, NULL, &fit);
    printf("  slanted line: fallback %d, first failing check %d\n", fit.fallback, fit.solution[0].failed_pivot);
    check(fit.fallback && fit.solution[0].failed_pivot >= MFIT_PARAMS, "slanted line fails the bound");

    /* Sweep every column alone, which the test cases can only sample */
    int solved_columns = 0;
    int bound_columns = 0;
    for (int c = 0; c < config.cols; c++) {
        affine_ring(ring, config.cols, config.rows, 11 + c);
        for (int v = 0; v < config.rows; v++)
            for (int x = 0; x < config.cols; x++)
                if (x != c)
                    ring[v * config.cols + x] = 0;
        mfit_fit_row(ring, &config, 2, NULL, &fit);
        solved_columns += !fit.fallback;
        bound_columns += fit.fallback && fit.solution[0].failed_pivot >= MFIT_PARAMS;
    }
    printf("  one-column windows: %d of %d fail only the bound\n", bound_columns, config.cols);
    check_int(solved_columns, 0, "every one-column window is degenerate");

    /* Keep spans of equal information whose scaled matrix has lambda above 7.0e-5 */
    static const int spans[][2] = {{0, 2}, {20, 2}, {40, 2}, {244, 12}};
    for (size_t i = 0; i < sizeof spans / sizeof spans[0]; i++) {
        for (int v = 0; v < config.rows; v++) {
            for (int x = 0; x < config.cols; x++) {
                int kept = x >= spans[i][0] && x < spans[i][0] + spans[i][1];
                ring[v * config.cols + x] = kept ? mfit_ring_word(tile_word(x, v, 500, 0, 500, 1)) : 0;
            }
        }
        mfit_fit_row(ring, &config, 2, NULL, &fit);
        char what[64];
        snprintf(what, sizeof what, "columns %d to %d solve", spans[i][0], spans[i][0] + spans[i][1] - 1);
        check(!fit.fallback, what);
    }
}

static void test_block(void)
{
    printf("registers and frames\n");
    mfit_block *block = mfit_block_new();
    int defined;

    check_int(mfit_block_read(block, MFIT_REG_STG_GEOMETRY, &defined), 0x00C00100, "geometry reset");
    check_int(mfit_block_read(block, MFIT_REG_WRK_WSCALE, &defined), 0x100, "wscale reset");
    check_int(mfit_block_read(block, MFIT_REG_WRK_TABLE + 5, &defined), 4096, "table reset");

    mfit_block_write(block, MFIT_REG_STG_GEOMETRY, 1 | 1 << 16);
    mfit_block_write(block, MFIT_REG_COMMIT, 1);
    check_int(mfit_block_read(block, MFIT_REG_ERROR, &defined), MFIT_ERROR_COMMIT_REFUSED, "1x1 refused");
    check_int(mfit_block_read(block, MFIT_REG_COMMIT, &defined), 0, "nothing pending");

    mfit_block_write(block, MFIT_REG_ERROR, 0xFFFFFFFF);
    mfit_block_write(block, MFIT_REG_STG_GEOMETRY, 4 | 2 << 16);
    mfit_block_write(block, MFIT_REG_STG_PASSES, 2);
    mfit_block_write(block, MFIT_REG_STG_TABLE + 3, 5000);
    check_int(mfit_block_read(block, MFIT_REG_STG_TABLE + 3, &defined), 4096, "table entry clipped");
    mfit_block_write(block, MFIT_REG_COMMIT, 1);
    check_int(mfit_block_read(block, MFIT_REG_COMMIT, &defined), 1, "commit pending");
    mfit_block_write(block, MFIT_REG_STG_PASSES, 3);
    check_int(mfit_block_read(block, MFIT_REG_ERROR, &defined), MFIT_ERROR_STAGING_REFUSED, "staging refused");
    check_int(mfit_block_read(block, MFIT_REG_STG_PASSES, &defined), 2, "refused write not applied");
    mfit_block_write(block, MFIT_REG_ERROR, MFIT_ERROR_STAGING_REFUSED);
    mfit_block_write(block, MFIT_REG_COMMIT, 1);
    check_int(mfit_block_read(block, MFIT_REG_ERROR, &defined), 0, "second commit no error");

    /* Drop a sof tile while disabled */
    mfit_tile tile = {0, 0, 100, 0, 100, 1, 1, 0, 0};
    mfit_block_tile(block, mfit_tile_pack(&tile));
    check_int(mfit_block_read(block, MFIT_REG_DROPPED_COUNT, &defined), 1, "sof dropped while disabled");
    check_int(mfit_block_read(block, MFIT_REG_COMMIT, &defined), 1, "still pending");

    /* Close a short frame by sof after five tiles of eight */
    mfit_block_write(block, MFIT_REG_CTRL, 1);
    for (int t = 0; t < 5; t++) {
        mfit_tile each = {t, 0, 100, 0, 100, 1, t == 0, t == 3, 0};
        mfit_block_tile(block, mfit_tile_pack(&each));
    }
    check_int(mfit_block_read(block, MFIT_REG_WRK_PASSES, &defined), 2, "commit copied at frame start");
    check_int(mfit_block_read(block, MFIT_REG_FLAG_ERROR_COUNT, &defined), 0, "clean flags");
    mfit_block_tile(block, mfit_tile_pack(&tile));
    check_int(mfit_block_read(block, MFIT_REG_SHORT_COUNT, &defined), 1, "short frame counted");
    check_int((int64_t)block->beat_count, 32, "short frame still gives every beat");
    check_int(mfit_block_read(block, MFIT_REG_FRAME_COUNT, &defined), 2, "second frame started");

    /* End the second frame early on a tile that also has a stray eor */
    mfit_tile early = {0, 0, 100, 0, 100, 1, 0, 1, 1};
    mfit_block_tile(block, mfit_tile_pack(&early));
    check_int(mfit_block_read(block, MFIT_REG_FLAG_ERROR_COUNT, &defined), 2, "one count for each mismatch");
    check_int(mfit_block_read(block, MFIT_REG_SHORT_COUNT, &defined), 2, "early eof closes short");
    check_int((int64_t)block->beat_count, 64, "beats of both frames");

    /* Drop tiles outside a frame */
    mfit_tile loose = {0, 0, 100, 0, 100, 1, 0, 0, 0};
    for (int t = 0; t < 65535; t++)
        mfit_block_tile(block, mfit_tile_pack(&loose));
    check_int(mfit_block_read(block, MFIT_REG_DROPPED_COUNT, &defined), 0, "counter wraps at 2^16");
    check_int(mfit_block_read(block, MFIT_REG_ERROR, &defined),
              MFIT_ERROR_FLAG | MFIT_ERROR_SHORT_FRAME | MFIT_ERROR_DROPPED, "error bits");
    mfit_block_write(block, MFIT_REG_DROPPED_COUNT, 0x1234);
    mfit_block_write(block, MFIT_REG_ERROR, MFIT_ERROR_SHORT_FRAME);
    check_int(mfit_block_read(block, MFIT_REG_ERROR, &defined), MFIT_ERROR_FLAG | MFIT_ERROR_DROPPED,
              "write one to clear");

    /* Check the banks, frame 1 in bank 1 and frame 2 in bank 0 */
    mfit_block_read(block, MFIT_REG_PARAM | 1 << 10, &defined);
    check(defined, "bank 1 row 0 written");
    mfit_block_read(block, MFIT_REG_PARAM | 2 << 2, &defined);
    check(!defined, "bank 0 row 2 never written");
    mfit_block_read(block, MFIT_REG_LATENCY_MAX, &defined);
    check(!defined, "latency is timing");

    mfit_block_free(block);
}

int main(void)
{
    test_rounding();
    test_words();
    test_weight();
    test_float();
    test_interpolation();
    test_fit();
    test_block();
    printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
