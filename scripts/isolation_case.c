/* Operand isolation case */

#include "mfit_model.h"

#include <inttypes.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define COLS 64
#define ROWS 6
#define PASSES 2

static FILE *stim;
static mfit_block *block;
static uint64_t random_state = 0x5EED0150;

static int draw(int low, int high)
{
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return low + (int)(random_state % (uint64_t)(high - low + 1));
}

static void write_reg(unsigned address, uint32_t data)
{
    fprintf(stim, "C %03x %08x\n", address, data);
    mfit_block_write(block, address, data);
}

static void quiesce(void)
{
    fprintf(stim, "Q %zu\n", block->beat_count);
}

static void configure(int prior, const uint16_t *table)
{
    write_reg(MFIT_REG_STG_GEOMETRY, (uint32_t)COLS | (uint32_t)ROWS << 16);
    write_reg(MFIT_REG_STG_PASSES, PASSES);
    write_reg(MFIT_REG_STG_WSCALE, 0x0100);
    write_reg(MFIT_REG_STG_PRIOR, (uint32_t)prior);
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        if (block->staging.table[i] != table[i])
            write_reg(MFIT_REG_STG_TABLE + i, table[i]);
    write_reg(MFIT_REG_COMMIT, 1);
}

/*
 * Send one frame of a gentle pan. Kind 0 gives usable tiles. Kind 1 clears
 * the valid flag of every tile, and of every eighth tile keeps it set with an
 * information matrix that is not positive semi-definite, so that no tile is
 * usable but their fields still change from tile to tile.
 */
static void send_frame(int kind, int shift)
{
    for (int row = 0; row < ROWS; row++) {
        for (int col = 0; col < COLS; col++) {
            mfit_tile tile;
            memset(&tile, 0, sizeof tile);
            tile.dx = shift + col / 4 + row + draw(-3, 3);
            tile.dy = -shift / 2 + row + draw(-3, 3);
            tile.info_xx = draw(150, 900);
            tile.info_yy = draw(150, 900);
            tile.info_xy = draw(-70, 70);
            tile.valid = kind == 0;
            if (kind == 1 && col % 8 == 3) {
                tile.valid = 1;
                tile.info_xx = draw(50, 200);
                tile.info_yy = draw(50, 200);
                tile.info_xy = 250 + draw(0, 100);
            }
            tile.sof = row == 0 && col == 0;
            tile.eor = col == COLS - 1;
            tile.eof = row == ROWS - 1 && col == COLS - 1;
            uint64_t word = mfit_tile_pack(&tile);
            mfit_block_tile(block, word);
            fprintf(stim, "T %016" PRIx64 "\n", word);
        }
    }
}

int main(int argc, char **argv)
{
    if (argc != 2) {
        fprintf(stderr, "usage: isolation_case PREFIX\n");
        return 2;
    }
    char path[1024];
    snprintf(path, sizeof path, "%s.stim", argv[1]);
    stim = fopen(path, "w");
    block = mfit_block_new();
    if (!stim || !block) {
        fprintf(stderr, "isolation_case: cannot write %s\n", path);
        return 1;
    }

    uint16_t unit[MFIT_TABLE_SIZE];
    uint16_t zero[MFIT_TABLE_SIZE];
    for (int i = 0; i < MFIT_TABLE_SIZE; i++) {
        unit[i] = MFIT_UNIT_WEIGHT;
        zero[i] = 0;
    }
    fprintf(stim, "# Operand isolation: a frame of usable tiles, a frame whose every tile\n"
                  "# is weighted to zero against the prior, and a frame of unusable tiles.\n");

    /* Usable tiles, whose fits seed the prior of the next frame */
    fprintf(stim, "G isolation: usable frame\n");
    configure(1, unit);
    write_reg(MFIT_REG_CTRL, 1);
    fprintf(stim, "P reference\n");
    send_frame(0, 40);
    quiesce();

    /* Pass 1 weighs against the prior and every pass gets zero weights */
    fprintf(stim, "G isolation: zero weights\n");
    configure(1, zero);
    quiesce();
    fprintf(stim, "P zero\n");
    send_frame(0, 44);
    quiesce();

    /* The prior is gone after the failed fits, and no tile is usable */
    fprintf(stim, "G isolation: unusable tiles\n");
    fprintf(stim, "P invalid\n");
    send_frame(1, 48);
    quiesce();
    fprintf(stim, "P end\n");
    fclose(stim);

    snprintf(path, sizeof path, "%s.exp", argv[1]);
    FILE *expect = fopen(path, "w");
    if (!expect) {
        fprintf(stderr, "isolation_case: cannot write %s\n", path);
        return 1;
    }
    for (size_t i = 0; i < block->beat_count; i++) {
        char text[33];
        mfit_word_hex(block->beats[i], text);
        fprintf(expect, "%s\n", text);
    }
    fclose(expect);
    printf("isolation case: %d frames, %zu beats, %d fallback rows\n", (int)block->frame_log_count,
           block->beat_count, block->fallback_count);
    mfit_block_free(block);
    return 0;
}
