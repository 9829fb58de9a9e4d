/* MFIT reference model */

#ifndef MFIT_MODEL_H
#define MFIT_MODEL_H

#include <stddef.h>
#include <stdint.h>

#define MFIT_MAX_COLS 256
#define MFIT_MAX_ROWS 192
#define MFIT_MAX_PASSES 4
#define MFIT_TABLE_SIZE 64
#define MFIT_SUMS 27
#define MFIT_MATRIX_SUMS 21
#define MFIT_PARAMS 6
#define MFIT_UNIT_WEIGHT 4096
#define MFIT_BEATS_PER_ROW 16
#define MFIT_FIELD_MIN (-524288)
#define MFIT_FIELD_MAX 524287
#define MFIT_SOLVE_MAX_OPS 320

/* Register addresses */
#define MFIT_REG_ID 0x000
#define MFIT_REG_BUILD 0x001
#define MFIT_REG_CTRL 0x002
#define MFIT_REG_COMMIT 0x003
#define MFIT_REG_STATUS 0x004
#define MFIT_REG_ERROR 0x005
#define MFIT_REG_STG_GEOMETRY 0x008
#define MFIT_REG_STG_PASSES 0x009
#define MFIT_REG_STG_WSCALE 0x00A
#define MFIT_REG_STG_PRIOR 0x00B
#define MFIT_REG_WRK_GEOMETRY 0x010
#define MFIT_REG_WRK_PASSES 0x011
#define MFIT_REG_WRK_WSCALE 0x012
#define MFIT_REG_WRK_PRIOR 0x013
#define MFIT_REG_FRAME_COUNT 0x020
#define MFIT_REG_SHORT_COUNT 0x021
#define MFIT_REG_DROPPED_COUNT 0x022
#define MFIT_REG_FLAG_ERROR_COUNT 0x023
#define MFIT_REG_FALLBACK_COUNT 0x024
#define MFIT_REG_LATENCY_MAX 0x025
#define MFIT_REG_STG_TABLE 0x040
#define MFIT_REG_WRK_TABLE 0x080
#define MFIT_REG_PARAM 0x800

#define MFIT_ID_VALUE 0x4D464954u

#define MFIT_ERROR_STAGING_REFUSED 0x01u
#define MFIT_ERROR_COMMIT_REFUSED 0x02u
#define MFIT_ERROR_FLAG 0x04u
#define MFIT_ERROR_SHORT_FRAME 0x08u
#define MFIT_ERROR_DROPPED 0x10u

/* Vector word */
typedef struct {
    int dx;
    int dy;
    int info_xx;
    int info_xy;
    int info_yy;
    int valid;
    int sof;
    int eor;
    int eof;
} mfit_tile;

uint64_t mfit_tile_pack(const mfit_tile *tile);
void mfit_tile_unpack(uint64_t word, mfit_tile *tile);
int mfit_tile_usable(uint64_t word);
uint64_t mfit_ring_word(uint64_t word);

/* Integer rounding and clipping */
int64_t mfit_floor_div(int64_t numerator, int64_t denominator);
int64_t mfit_div_even(int64_t numerator, int64_t denominator);
int64_t mfit_clip(int64_t value, int64_t low, int64_t high);
int32_t mfit_sat16(int64_t value);
int32_t mfit_clip_field(int64_t value);

/* Parameter set, fields a0 to a5 in their 20-bit units */
typedef struct {
    int32_t a[MFIT_PARAMS];
} mfit_params;

/* 128-bit words are four 32-bit parts, part 0 holding bits [31:0] */
void mfit_store_word(const mfit_params *set, int fallback, uint32_t word[4]);
void mfit_word_params(const uint32_t word[4], mfit_params *set);
void mfit_word_hex(const uint32_t word[4], char text[33]);

/* Residual weight and the 27 sums */
int mfit_weight(uint64_t word, int x, int y, const mfit_params *reference,
                unsigned wscale, const uint16_t table[MFIT_TABLE_SIZE]);
void mfit_accumulate(int64_t sums[MFIT_SUMS], uint64_t word, int x, int y, int weight);

/* Binary32 operations with subnormals flushed */
float mfit_flush(float value);
float mfit_fma(float a, float b, float c);
float mfit_mul(float a, float b);
float mfit_neg(float a);
float mfit_from_sum(int64_t sum);
int mfit_seed_entry(int index);
float mfit_seed(float d);
int32_t mfit_to_field(float q, int scale);
uint32_t mfit_float_bits(float value);
float mfit_bits_float(uint32_t bits);

/* Solve */
typedef enum {
    MFIT_OP_CONVERT,
    MFIT_OP_PIVOT,
    MFIT_OP_SEED,
    MFIT_OP_MUL,
    MFIT_OP_FMA,
    MFIT_OP_FIELD
} mfit_op_kind;

/*
 * One step of a solve. For MUL and FMA, a, b and c are the operands as the
 * FMA sees them (neg already applied, before flushing). CONVERT takes sum,
 * FIELD takes a and gives field, PIVOT takes a and gives field = 1 when the
 * pivot fails.
 */
typedef struct {
    mfit_op_kind kind;
    char name[20];
    int64_t sum;
    float a;
    float b;
    float c;
    float result;
    int32_t field;
} mfit_op;

typedef struct {
    mfit_params params;
    int degenerate;
    /* First failing check: pivot j as j, bound kappa[i] as 6 + i, none as -1 */
    int failed_pivot;
} mfit_solution;

/* Returns the number of operations written to ops (ops may be NULL) */
int mfit_solve(const int64_t sums[MFIT_SUMS], mfit_solution *solution,
               mfit_op *ops, int max_ops);
const char *mfit_op_kind_name(mfit_op_kind kind);

/* Working set */
typedef struct {
    int cols;
    int rows;
    int passes;
    unsigned wscale;
    int prior;
    uint16_t table[MFIT_TABLE_SIZE];
} mfit_config;

void mfit_config_reset(mfit_config *config);
int mfit_config_valid(const mfit_config *config);

/* Fit of one tile row */
typedef struct {
    mfit_params final;
    int fallback;
    int used_prior;
    int degenerate_mask;
    int usable_tiles;
    mfit_params reference[MFIT_MAX_PASSES];
    mfit_solution solution[MFIT_MAX_PASSES];
} mfit_row_fit;

void mfit_fit_row(const uint64_t *ring, const mfit_config *config, int row,
                  const mfit_params *prior, mfit_row_fit *fit);

/* Interpolated beat of pixel row 16 * row + pixel */
void mfit_beat(const mfit_params *sets, const uint8_t *fallback, int rows,
               int row, int pixel, uint32_t beat[4]);

/* Frame record kept by the block */
typedef struct {
    int cols;
    int rows;
    int passes;
    int prior;
    int bank;
    int short_frame;
    int degenerate_rows;
    int fallback_rows;
    int prior_rows;
    size_t first_beat;
} mfit_frame_log;

/* Whole block at the level of accepted tiles and register accesses */
typedef struct {
    int enable;
    mfit_config staging;
    mfit_config working;
    int pending;
    uint32_t error;
    uint16_t frame_count;
    uint16_t short_count;
    uint16_t dropped_count;
    uint16_t flag_error_count;
    uint16_t fallback_count;

    /* Tiles with both an eor and an eof mismatch, which count once */

    int frame_open;
    int position;
    uint64_t ring[MFIT_MAX_ROWS * MFIT_MAX_COLS];
    int parity;
    int started;
    int previous_valid;
    int previous_rows;

    uint32_t store[2][256][4];
    uint8_t store_written[2][256];

    uint32_t (*beats)[4];
    size_t beat_count;
    size_t beat_capacity;

    mfit_frame_log *frames;
    size_t frame_log_count;
    size_t frame_log_capacity;

    /* Called for every fitted row when set */
    void (*row_hook)(void *context, const mfit_frame_log *frame, int row, const mfit_row_fit *fit);
    void *hook_context;
} mfit_block;

mfit_block *mfit_block_new(void);
void mfit_block_free(mfit_block *block);
void mfit_block_reset(mfit_block *block);
void mfit_block_write(mfit_block *block, unsigned address, uint32_t data);
uint32_t mfit_block_read(const mfit_block *block, unsigned address, int *defined);
void mfit_block_tile(mfit_block *block, uint64_t word);

#endif
