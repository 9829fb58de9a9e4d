/* Test case generator */

#include "mfit_model.h"

#include <assert.h>
#include <inttypes.h>
#include <math.h>
#include <stdarg.h>
#include <stdio.h>
#include <stdlib.h>
#include <string.h>

#define TILE_BIT_VALID ((uint64_t)1 << 60)
#define TILE_BIT_SOF ((uint64_t)1 << 61)
#define TILE_BIT_EOR ((uint64_t)1 << 62)
#define TILE_BIT_EOF ((uint64_t)1 << 63)

/* Random numbers, splitmix64 */

typedef struct {
    uint64_t state;
} random_source;

static uint64_t random_next(random_source *source)
{
    uint64_t z = (source->state += 0x9E3779B97F4A7C15ull);
    z = (z ^ (z >> 30)) * 0xBF58476D1CE4E5B9ull;
    z = (z ^ (z >> 27)) * 0x94D049BB133111EBull;
    return z ^ (z >> 31);
}

static int random_range(random_source *source, int low, int high)
{
    uint64_t span = (uint64_t)(high - low + 1);
    return low + (int)(random_next(source) % span);
}

static int random_permille(random_source *source, int permille)
{
    return random_range(source, 0, 999) < permille;
}

static int isqrt(int value)
{
    int root = 0;
    while ((root + 1) * (root + 1) <= value)
        root++;
    return root;
}

/* Scene description */

typedef struct {
    double dx0, dx_col, dx_row, dx_wave;
    double dy0, dy_col, dy_row, dy_wave;
    int alternate;
} motion;

typedef struct {
    int noise;
    int invalid_permille;
    int nonpsd_permille;
    int outlier_permille;
    int lowtex_permille;
    int info_low;
    int info_high;
} texture;

static const texture clean_texture = {0, 0, 0, 0, 0, 150, 900};

static int clip_du(double value)
{
    double rounded = floor(value + 0.5);
    if (rounded > 16383)
        return 16383;
    if (rounded < -16384)
        return -16384;
    return (int)rounded;
}

static int noise_du(random_source *source, int amplitude)
{
    if (amplitude == 0)
        return 0;
    int total = 0;
    for (int i = 0; i < 4; i++)
        total += random_range(source, -amplitude, amplitude);
    return total / 2;
}

static uint64_t make_tile(random_source *source, const motion *scene, const texture *style,
                          int row, int col, int cols, int rows)
{
    double t = rows > 1 ? (double)row / (rows - 1) : 0.0;
    double wave = 8.0 * (t - 0.5) * (t - 0.5) * (t - 0.5);
    double centre = col - cols / 2.0;
    double dx = scene->dx0 + scene->dx_col * centre + scene->dx_row * row + scene->dx_wave * wave;
    double dy = scene->dy0 + scene->dy_col * centre + scene->dy_row * row + scene->dy_wave * wave;
    if (scene->alternate)
        dx += (col & 1) ? -scene->alternate : scene->alternate;

    mfit_tile tile;
    memset(&tile, 0, sizeof tile);
    tile.valid = !random_permille(source, style->invalid_permille);

    /* Draw the information matrix */
    if (random_permille(source, style->nonpsd_permille)) {
        tile.info_xx = random_range(source, 50, 200);
        tile.info_yy = random_range(source, 50, 200);
        int low = isqrt(tile.info_xx * tile.info_yy) + 1;
        tile.info_xy = random_range(source, low, low + 100);
        if (random_next(source) & 1)
            tile.info_xy = -tile.info_xy;
    } else {
        int low = style->info_low;
        int high = style->info_high;
        if (random_permille(source, style->lowtex_permille)) {
            low = 1;
            high = 30;
        }
        tile.info_xx = random_range(source, low, high);
        tile.info_yy = random_range(source, low, high);
        int limit = isqrt(tile.info_xx * tile.info_yy) / 2;
        if (limit > 511)
            limit = 511;
        tile.info_xy = random_range(source, -limit, limit);
    }

    /* Add noise and outliers */
    int ex = noise_du(source, style->noise);
    int ey = noise_du(source, style->noise);
    if (random_permille(source, style->outlier_permille)) {
        ex += random_range(source, 40, 400) * ((random_next(source) & 1) ? 1 : -1);
        ey += random_range(source, 40, 400) * ((random_next(source) & 1) ? 1 : -1);
    }
    tile.dx = clip_du(dx + ex);
    tile.dy = clip_du(dy + ey);
    return mfit_tile_pack(&tile);
}

/*
 * Tiles of a frame as the vector source sends them: row r has lengths[r]
 * tiles, with sof on the first, eor on the last of each row and eof on the
 * very last.
 */
typedef struct {
    uint64_t words[MFIT_MAX_ROWS * MFIT_MAX_COLS + MFIT_MAX_COLS];
    int count;
} tile_list;

static void build_rows(tile_list *list, random_source *source, const motion *scene,
                       const texture *style, int cols, const int *lengths, int rows)
{
    list->count = 0;
    for (int row = 0; row < rows; row++) {
        for (int col = 0; col < lengths[row]; col++) {
            uint64_t word = make_tile(source, scene, style, row, col, cols, rows);
            if (row == 0 && col == 0)
                word |= TILE_BIT_SOF;
            if (col == lengths[row] - 1)
                word |= TILE_BIT_EOR;
            if (row == rows - 1 && col == lengths[row] - 1)
                word |= TILE_BIT_EOF;
            list->words[list->count++] = word;
        }
    }
}

static void build_frame(tile_list *list, random_source *source, const motion *scene,
                        const texture *style, int cols, int rows)
{
    int lengths[MFIT_MAX_ROWS];
    for (int row = 0; row < rows; row++)
        lengths[row] = cols;
    build_rows(list, source, scene, style, cols, lengths, rows);
}

/* Weight tables */

static void table_unit(uint16_t table[MFIT_TABLE_SIZE])
{
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        table[i] = MFIT_UNIT_WEIGHT;
}

/* Tukey biweight in the squared residual, zero from index cut on */
static void table_tukey(uint16_t table[MFIT_TABLE_SIZE], int cut)
{
    for (int i = 0; i < MFIT_TABLE_SIZE; i++) {
        int rest = i < cut ? cut - i : 0;
        table[i] = (uint16_t)((4096 * rest * rest + cut * cut / 2) / (cut * cut));
    }
}

/* Linear fall of step per entry, zero from index 4096 / step on */
static void table_ramp(uint16_t table[MFIT_TABLE_SIZE], int step)
{
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        table[i] = (uint16_t)(step * i < 4096 ? 4096 - step * i : 0);
}

/* Cauchy shape, cut to zero from index cut on */
static void table_cauchy(uint16_t table[MFIT_TABLE_SIZE], int scale, int cut)
{
    for (int i = 0; i < MFIT_TABLE_SIZE; i++)
        table[i] = (uint16_t)(i < cut ? (4096 * scale + (scale + i) / 2) / (scale + i) : 0);
}

/* Case writer */

#define CASE_MAX_FRAMES 16
#define WINDOW_NAME_LENGTH 64

typedef char window_name[WINDOW_NAME_LENGTH];

/* Outcome of one fitted row, with the bound of each pass for watched windows */
typedef struct {
    int degenerate;
    int watched;
    window_name window;
    char passes[MFIT_MAX_PASSES + 1];
    float largest_bound[MFIT_MAX_PASSES];
    int first_failure;
} row_record;

typedef struct {
    row_record rows[MFIT_MAX_ROWS];
} frame_record;

typedef struct {
    const char *name;
    FILE *stim;
    mfit_block *block;
    int frame_unsynced;
    int tiles_since_quiesce;
    long tiles;
    long accesses;
    long idle_cycles;
    double cycles;
    frame_record *records;
    const window_name *windows;
} case_writer;

static case_writer *current;
static int verbose;

static void print_row(const mfit_frame_log *frame, int row, const mfit_row_fit *fit)
{
    char passes[MFIT_MAX_PASSES + 1];
    for (int pass = 0; pass < frame->passes; pass++)
        passes[pass] = (fit->degenerate_mask >> pass) & 1 ? 'D' : '.';
    passes[frame->passes] = '\0';
    printf("    row %3d  usable %3d  prior %d  passes %-4s  fallback %d  a %7d %7d %7d %7d %7d %7d\n",
           row, fit->usable_tiles, fit->used_prior, passes, fit->fallback, fit->final.a[0],
           fit->final.a[1], fit->final.a[2], fit->final.a[3], fit->final.a[4], fit->final.a[5]);
}

/*
 * Solve one pass of a row again from the ring and return the largest bound
 * kappa[i]. The block calls the row hook while the frame's tiles and working set
 * are still in place.
 */
static float pass_bound(const mfit_block *block, int row, const mfit_row_fit *fit, int pass)
{
    const mfit_config *config = &block->working;
    int first = row > 0 ? row - 1 : 0;
    int last = row < config->rows - 1 ? row + 1 : config->rows - 1;
    int unit = pass == 0 && !fit->used_prior;
    int64_t sums[MFIT_SUMS];

    memset(sums, 0, sizeof sums);
    for (int v = first; v <= last; v++) {
        for (int x = 0; x < config->cols; x++) {
            uint64_t word = block->ring[v * config->cols + x];
            if (!((word >> 60) & 1))
                continue;
            int weight = unit ? MFIT_UNIT_WEIGHT
                              : mfit_weight(word, x, v - row, &fit->reference[pass], config->wscale,
                                            config->table);
            if (weight > 0)
                mfit_accumulate(sums, word, x, v - row, weight);
        }
    }

    mfit_op ops[MFIT_SOLVE_MAX_OPS];
    mfit_solution solution;
    int count = mfit_solve(sums, &solution, ops, MFIT_SOLVE_MAX_OPS);
    const mfit_solution *fitted = &fit->solution[pass];
    if (count > MFIT_SOLVE_MAX_OPS || solution.degenerate != fitted->degenerate ||
        solution.failed_pivot != fitted->failed_pivot ||
        memcmp(&solution.params, &fitted->params, sizeof solution.params) != 0) {
        fprintf(stderr, "mfit_cases: row %d pass %d solves differently from the block\n", row, pass + 1);
        exit(1);
    }

    float largest = 0.0f;
    for (int i = 0; i < count; i++) {
        if (ops[i].kind != MFIT_OP_PIVOT || strncmp(ops[i].name, "bound", 5) != 0)
            continue;
        if (isnan(ops[i].a) || isnan(largest))
            largest = NAN;
        else if (ops[i].a > largest)
            largest = ops[i].a;
    }
    return largest;
}

static void record_row(void *context, const mfit_frame_log *frame, int row, const mfit_row_fit *fit)
{
    case_writer *writer = context;
    size_t index = (size_t)(frame - writer->block->frames);
    if (index >= CASE_MAX_FRAMES) {
        fprintf(stderr, "mfit_cases: %s has more than %d frames\n", writer->name, CASE_MAX_FRAMES);
        exit(1);
    }

    row_record *record = &writer->records[index].rows[row];
    record->degenerate = fit->degenerate_mask != 0;
    record->first_failure = -1;
    for (int pass = 0; pass < frame->passes; pass++) {
        int degenerate = (fit->degenerate_mask >> pass) & 1;
        record->passes[pass] = degenerate ? 'D' : '.';
        if (degenerate && record->first_failure < 0)
            record->first_failure = fit->solution[pass].failed_pivot;
    }
    record->passes[frame->passes] = '\0';

    if (writer->windows && writer->windows[row][0]) {
        record->watched = 1;
        snprintf(record->window, sizeof record->window, "%s", writer->windows[row]);
        for (int pass = 0; pass < frame->passes; pass++)
            record->largest_bound[pass] = pass_bound(writer->block, row, fit, pass);
    }

    if (verbose)
        print_row(frame, row, fit);
}

static void print_records(const frame_record *record, int rows, int passes)
{
    int first = -1;
    int printed = 0;
    for (int row = 0; row <= rows; row++) {
        int degenerate = row < rows && record->rows[row].degenerate;
        if (degenerate && first < 0)
            first = row;
        if (!degenerate && first >= 0) {
            printf("%s", printed ? " " : "            degenerate rows ");
            if (row - 1 > first)
                printf("%d-%d", first, row - 1);
            else
                printf("%d", first);
            printed = 1;
            first = -1;
        }
    }
    if (printed)
        printf("\n");

    for (int row = 0; row < rows; row++) {
        const row_record *line = &record->rows[row];
        if (!line->watched)
            continue;
        printf("            row %3d  %-26s  passes %-4s  max kappa", row, line->window, line->passes);
        for (int pass = 0; pass < passes; pass++)
            printf(" %9.3g", (double)line->largest_bound[pass]);
        if (line->first_failure < 0)
            printf("  solved\n");
        else if (line->first_failure < MFIT_PARAMS)
            printf("  fails pivot %d\n", line->first_failure);
        else
            printf("  fails kappa[%d]\n", line->first_failure - MFIT_PARAMS);
    }
}

static FILE *open_file(const char *folder, const char *name, const char *suffix)
{
    char path[1024];
    snprintf(path, sizeof path, "%s/%s.%s", folder, name, suffix);
    FILE *file = fopen(path, "w");
    if (!file) {
        fprintf(stderr, "mfit_cases: cannot write %s\n", path);
        exit(1);
    }
    fprintf(file, "# Generated by model/mfit_cases.c from the reference model. Do not edit.\n");
    return file;
}

static void case_open(case_writer *writer, const char *folder, const char *name,
                      const char *const *description)
{
    memset(writer, 0, sizeof *writer);
    writer->name = name;
    writer->stim = open_file(folder, name, "stim");
    writer->block = mfit_block_new();
    if (!writer->block) {
        fprintf(stderr, "mfit_cases: out of memory\n");
        exit(1);
    }
    writer->records = calloc(CASE_MAX_FRAMES, sizeof *writer->records);
    if (!writer->records) {
        fprintf(stderr, "mfit_cases: out of memory\n");
        exit(1);
    }
    for (int i = 0; description[i]; i++)
        fprintf(writer->stim, "# %s\n", description[i]);
    writer->block->row_hook = record_row;
    writer->block->hook_context = writer;
    if (verbose)
        printf("%s rows\n", name);
    current = writer;
}

static void label(const char *format, ...)
{
    va_list args;
    va_start(args, format);
    fprintf(current->stim, "G ");
    vfprintf(current->stim, format, args);
    fprintf(current->stim, "\n");
    va_end(args);
}

static void phase(const char *name)
{
    fprintf(current->stim, "P %s\n", name);
}

static void idle(int cycles)
{
    fprintf(current->stim, "I %d\n", cycles);
    current->idle_cycles += cycles;
    current->cycles += cycles;
}

/* Wait until every sof sent so far has started its frame */
static void frame_sync(void)
{
    if (!current->frame_unsynced)
        return;
    fprintf(current->stim, "F %u\n", current->block->frame_count);
    current->frame_unsynced = 0;
}

/* Wait until every frame has finished and its beats have left */
static void quiesce(void)
{
    assert(!current->block->frame_open);
    fprintf(current->stim, "Q %zu\n", current->block->beat_count);
    current->frame_unsynced = 0;
    current->tiles_since_quiesce = 0;
}

static void write_reg(unsigned address, uint32_t data)
{
    frame_sync();
    fprintf(current->stim, "C %03x %08x\n", address, data);
    mfit_block_write(current->block, address, data);
    current->accesses++;
    current->cycles += 34;
}

static int tile_dependent(unsigned address)
{
    return address == MFIT_REG_STATUS || address == MFIT_REG_ERROR ||
           (address >= MFIT_REG_FRAME_COUNT && address <= MFIT_REG_FALLBACK_COUNT) ||
           address >= MFIT_REG_PARAM;
}

static uint32_t read_any(unsigned address)
{
    int defined;
    uint32_t value = mfit_block_read(current->block, address, &defined);
    if (!defined) {
        fprintf(stderr, "mfit_cases: %s reads register %03x, which has no defined value\n",
                current->name, address);
        exit(1);
    }
    fprintf(current->stim, "R %03x %08x\n", address, value);
    current->accesses++;
    current->cycles += 34;
    return value;
}

/* Registers that tiles change are read only when the block is quiet */
static uint32_t read_reg(unsigned address)
{
    if (tile_dependent(address) && current->tiles_since_quiesce) {
        fprintf(stderr, "mfit_cases: %s reads register %03x while tiles are in flight\n",
                current->name, address);
        exit(1);
    }
    return read_any(address);
}

static void send_tile(uint64_t word)
{
    uint16_t frames_before = current->block->frame_count;
    size_t logs_before = current->block->frame_log_count;
    mfit_block_tile(current->block, word);
    if (current->block->frame_count != frames_before || current->block->frame_log_count != logs_before)
        current->frame_unsynced = 1;
    fprintf(current->stim, "T %016" PRIx64 "\n", word);
    current->tiles++;
    current->tiles_since_quiesce = 1;
}

static void send_tiles(const tile_list *list, int first, int count)
{
    for (int i = first; i < first + count; i++)
        send_tile(list->words[i]);
}

static void send_all(const tile_list *list)
{
    send_tiles(list, 0, list->count);
}

static void configure(int cols, int rows, int passes, unsigned wscale, int prior,
                      const uint16_t *table)
{
    write_reg(MFIT_REG_STG_GEOMETRY, (uint32_t)cols | (uint32_t)rows << 16);
    write_reg(MFIT_REG_STG_PASSES, (uint32_t)passes);
    write_reg(MFIT_REG_STG_WSCALE, wscale);
    write_reg(MFIT_REG_STG_PRIOR, (uint32_t)prior);
    if (table) {
        for (int i = 0; i < MFIT_TABLE_SIZE; i++)
            if (current->block->staging.table[i] != table[i])
                write_reg(MFIT_REG_STG_TABLE + i, table[i]);
    }
    write_reg(MFIT_REG_COMMIT, 1);
}

/* Rough core cycles at two lanes, for the summary only */
static double frame_cycles(const mfit_frame_log *frame)
{
    double window = 3.0 * frame->cols;
    double pass = window / 2 + 30;
    double with_solve = (pass + 350) / 2;
    double row = frame->passes * (pass > with_solve ? pass : with_solve) + 60;
    return frame->rows * row + 16.0 * frame->rows + 400;
}

typedef struct {
    const char *name;
    int frames;
    int rows;
    size_t beats;
    int degenerate_rows;
    int fallback_rows;
    int prior_rows;
    int short_frames;
    long tiles;
    long accesses;
    double cycles;
} case_summary;

static case_summary case_close(case_writer *writer, const char *folder)
{
    case_summary summary;
    memset(&summary, 0, sizeof summary);
    mfit_block *block = writer->block;

    assert(!block->frame_open);
    fclose(writer->stim);

    FILE *expect = open_file(folder, writer->name, "exp");
    for (size_t i = 0; i < block->beat_count; i++) {
        char text[33];
        mfit_word_hex(block->beats[i], text);
        fprintf(expect, "%s\n", text);
    }
    fclose(expect);

    summary.name = writer->name;
    summary.beats = block->beat_count;
    summary.tiles = writer->tiles;
    summary.accesses = writer->accesses;
    summary.cycles = writer->cycles;
    for (size_t i = 0; i < block->frame_log_count; i++) {
        const mfit_frame_log *frame = &block->frames[i];
        summary.frames++;
        summary.rows += frame->rows;
        summary.degenerate_rows += frame->degenerate_rows;
        summary.fallback_rows += frame->fallback_rows;
        summary.prior_rows += frame->prior_rows;
        summary.short_frames += frame->short_frame;
        summary.cycles += frame_cycles(frame);
    }

    printf("%s\n", writer->name);
    for (size_t i = 0; i < block->frame_log_count; i++) {
        const mfit_frame_log *frame = &block->frames[i];
        printf("  frame %2zu  %3d x %-3d  passes %d  prior %d  bank %d  %-5s  degenerate %3d  "
               "fallback %3d  with prior %3d\n",
               i + 1, frame->cols, frame->rows, frame->passes, frame->prior, frame->bank,
               frame->short_frame ? "short" : "full", frame->degenerate_rows,
               frame->fallback_rows, frame->prior_rows);
        print_records(&writer->records[i], frame->rows, frame->passes);
    }
    mfit_block_free(block);
    free(writer->records);
    current = NULL;
    return summary;
}

/* Cases */

static void case_workload(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Sustained workload. One 256 x 24 frame with four passes and the prior",
        "enabled, rolling-shutter motion with noise, invalid and low-texture tiles",
        "and outliers, weighted by a Tukey table. Then an idle interval with the",
        "block enabled, and a one-pass 256 x 8 preview frame that takes its prior",
        "from the sustained frame. Phase markers bound the power windows.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0001};
    uint16_t table[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 40, 10, 30, 50, 150, 900};

    case_open(&writer, folder, "workload", description);
    table_tukey(table, 56);

    label("workload: configure 256 x 24, four passes, prior enabled");
    configure(256, 24, 4, 0xB000, 1, table);
    write_reg(MFIT_REG_CTRL, 1);

    phase("full");
    label("workload: sustained frame");
    motion scene = {48.0, 0.04, 1.5, 12.0, -30.0, -0.03, 0.8, -6.0, 0};
    build_frame(&list, &source, &scene, &style, 256, 24);
    send_all(&list);
    quiesce();

    phase("idle");
    idle(20000);

    phase("preview");
    label("workload: one-pass preview frame");
    configure(256, 8, 1, 0xB000, 1, NULL);
    motion preview = {50.0, 0.04, 1.4, 4.0, -28.0, -0.03, 0.7, -2.0, 0};
    build_frame(&list, &source, &preview, &style, 256, 8);
    send_all(&list);
    quiesce();
    phase("end");

    *summary = case_close(&writer, folder);
}

static void case_stalls(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Small frames back to back, each with its own geometry, pass count, table",
        "and weight scale, for runs with random stalls on both links. Each new",
        "working set is committed while the frame before it is still running.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0002};
    uint16_t cauchy[MFIT_TABLE_SIZE];
    uint16_t tukey40[MFIT_TABLE_SIZE];
    uint16_t tukey56[MFIT_TABLE_SIZE];
    uint16_t unit[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 60, 15, 40, 40, 100, 1000};

    case_open(&writer, folder, "stalls", description);
    table_cauchy(cauchy, 8, 48);
    table_tukey(tukey40, 40);
    table_tukey(tukey56, 56);
    table_unit(unit);

    struct {
        int cols, rows, passes, prior;
        unsigned wscale;
        const uint16_t *table;
        motion scene;
    } plan[] = {
        {40, 6, 2, 0, 0x6000, cauchy, {20.0, 0.1, 2.0, 5.0, 10.0, 0.0, -1.0, 3.0, 0}},
        {17, 5, 3, 1, 0x9000, tukey40, {22.0, 0.12, 1.8, 4.0, 9.0, 0.02, -0.9, 2.0, 0}},
        {256, 3, 4, 1, 0xB000, tukey56, {24.0, 0.02, 1.6, 2.0, 8.0, 0.01, -0.8, 1.0, 0}},
        {2, 2, 1, 1, 0x0100, unit, {25.0, 0.5, 1.5, 0.0, 7.0, 0.0, -0.7, 0.0, 0}},
    };

    for (size_t i = 0; i < sizeof plan / sizeof plan[0]; i++) {
        label("stalls: frame %zu, %d x %d, %d passes", i + 1, plan[i].cols, plan[i].rows, plan[i].passes);
        configure(plan[i].cols, plan[i].rows, plan[i].passes, plan[i].wscale, plan[i].prior, plan[i].table);
        if (i == 0)
            write_reg(MFIT_REG_CTRL, 1);
        build_frame(&list, &source, &plan[i].scene, &style, plan[i].cols, plan[i].rows);
        send_all(&list);
    }
    quiesce();
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_ERROR);

    *summary = case_close(&writer, folder);
}

static void refused_commit(const char *what, uint32_t geometry, uint32_t passes)
{
    label("geometry: refused commit, %s", what);
    write_reg(MFIT_REG_STG_GEOMETRY, geometry);
    write_reg(MFIT_REG_STG_PASSES, passes);
    write_reg(MFIT_REG_COMMIT, 1);
    read_reg(MFIT_REG_ERROR);
    read_reg(MFIT_REG_COMMIT);
    write_reg(MFIT_REG_ERROR, MFIT_ERROR_COMMIT_REFUSED);
    read_reg(MFIT_REG_ERROR);
}

static void case_geometry(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Frames at the geometry limits: 2 x 2, 256 x 2, 2 x 192 with one pass and",
        "a narrow 120-column frame with four passes. Commits of 1 x 1, 257 columns,",
        "193 rows and pass counts 0 and 5 are refused with ERROR bit 1, and the",
        "working set stays as it was for the next frame.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0003};
    uint16_t cauchy[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 30, 10, 20, 30, 150, 900};

    case_open(&writer, folder, "geometry", description);
    table_cauchy(cauchy, 12, 52);

    label("geometry: 2 x 2, four passes");
    configure(2, 2, 4, 0x8000, 1, cauchy);
    write_reg(MFIT_REG_CTRL, 1);
    motion small = {20.0, 0.05, 1.0, 0.0, -10.0, -0.03, 0.5, 0.0, 0};
    build_frame(&list, &source, &small, &style, 2, 2);
    send_all(&list);
    quiesce();

    refused_commit("1 x 1", 1 | 1 << 16, 4);
    refused_commit("257 columns", 257 | 2 << 16, 4);
    refused_commit("193 rows", 2 | 193 << 16, 4);
    refused_commit("pass count 0", 2 | 2 << 16, 0);
    refused_commit("pass count 5", 2 | 2 << 16, 5);
    read_reg(MFIT_REG_WRK_GEOMETRY);
    read_reg(MFIT_REG_WRK_PASSES);
    read_reg(MFIT_REG_STG_PASSES);

    label("geometry: 2 x 2 again on the unchanged working set");
    build_frame(&list, &source, &small, &style, 2, 2);
    send_all(&list);

    label("geometry: 256 x 2, two passes");
    configure(256, 2, 2, 0x8000, 1, NULL);
    motion wide = {21.0, 0.05, 1.0, 0.0, -10.0, -0.03, 0.5, 0.0, 0};
    build_frame(&list, &source, &wide, &style, 256, 2);
    send_all(&list);

    label("geometry: 2 x 192, one pass");
    configure(2, 192, 1, 0x8000, 1, NULL);
    motion tall = {22.0, 0.05, 0.05, 6.0, -9.0, -0.03, 0.02, -3.0, 0};
    build_frame(&list, &source, &tall, &style, 2, 192);
    send_all(&list);

    label("geometry: 120 x 6, four passes");
    configure(120, 6, 4, 0x8000, 1, NULL);
    motion narrow = {23.0, 0.05, 1.0, 2.0, -9.0, -0.03, 0.5, 1.0, 0};
    build_frame(&list, &source, &narrow, &style, 120, 6);
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_ERROR);

    *summary = case_close(&writer, folder);
}

static void case_frames(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Frame assembly on a 16-column geometry: input that starts mid-frame, a",
        "short frame closed by sof, a long row followed by a short row, a missing",
        "eof, an early eof that closes the last frame of a burst, back-to-back",
        "frames of 6, 3 and 5 rows, a frame that runs on after the block is",
        "disabled and a whole frame dropped while disabled. Counters and ERROR",
        "are checked at the end.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0004};
    uint16_t cauchy[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 40, 10, 30, 30, 150, 900};
    motion scene = {14.0, 0.3, 1.0, 4.0, -9.0, -0.2, 0.5, -2.0, 0};

    case_open(&writer, folder, "frames", description);
    table_cauchy(cauchy, 10, 48);

    label("frames: configure 16 x 4, one pass, prior enabled");
    configure(16, 4, 1, 0x6000, 1, cauchy);
    write_reg(MFIT_REG_CTRL, 1);

    label("frames: ten tiles from the middle of a frame are dropped");
    build_frame(&list, &source, &scene, &style, 16, 4);
    send_tiles(&list, 26, 10);
    idle(16);

    label("frames: whole frame");
    build_frame(&list, &source, &scene, &style, 16, 4);
    send_all(&list);

    label("frames: short frame of 40 tiles closed by the next sof");
    build_frame(&list, &source, &scene, &style, 16, 4);
    send_tiles(&list, 0, 40);

    label("frames: row 1 has 17 tiles and row 2 has 15");
    int long_row[4] = {16, 17, 15, 16};
    build_rows(&list, &source, &scene, &style, 16, long_row, 4);
    send_all(&list);

    label("frames: last tile without eof");
    build_frame(&list, &source, &scene, &style, 16, 4);
    list.words[list.count - 1] &= ~TILE_BIT_EOF;
    send_all(&list);

    label("frames: early eof after two rows ends the burst");
    int two_rows[2] = {16, 16};
    build_rows(&list, &source, &scene, &style, 16, two_rows, 2);
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_SHORT_COUNT);
    read_reg(MFIT_REG_FLAG_ERROR_COUNT);

    label("frames: back to back, 6, 3 and 5 rows");
    configure(16, 6, 2, 0x6000, 1, NULL);
    build_frame(&list, &source, &scene, &style, 16, 6);
    send_all(&list);
    configure(16, 3, 1, 0x6000, 1, NULL);
    build_frame(&list, &source, &scene, &style, 16, 3);
    send_all(&list);
    configure(16, 5, 1, 0x6000, 1, NULL);
    build_frame(&list, &source, &scene, &style, 16, 5);
    send_all(&list);

    label("frames: block disabled after a frame has started");
    build_frame(&list, &source, &scene, &style, 16, 5);
    send_tiles(&list, 0, 20);
    write_reg(MFIT_REG_CTRL, 0);
    send_tiles(&list, 20, list.count - 20);

    label("frames: whole frame dropped while disabled");
    build_frame(&list, &source, &scene, &style, 16, 5);
    send_all(&list);
    idle(16);
    write_reg(MFIT_REG_CTRL, 1);

    label("frames: whole frame after enabling again");
    build_frame(&list, &source, &scene, &style, 16, 5);
    send_all(&list);
    quiesce();

    label("frames: counters and errors");
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_SHORT_COUNT);
    read_reg(MFIT_REG_DROPPED_COUNT);
    read_reg(MFIT_REG_FLAG_ERROR_COUNT);
    read_reg(MFIT_REG_FALLBACK_COUNT);
    read_reg(MFIT_REG_ERROR);
    read_reg(MFIT_REG_STATUS);
    read_reg(MFIT_REG_CTRL);

    *summary = case_close(&writer, folder);
}

static void case_registers(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Register behaviour: a new working set and table are staged and committed",
        "while a frame runs, further staging writes while the commit is pending",
        "are refused with ERROR bit 0, and each frame runs on one whole set.",
        "Parameter words of both banks are read back, counters are cleared by",
        "writes and ERROR bits are cleared by writing ones.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0005};
    uint16_t first[MFIT_TABLE_SIZE];
    uint16_t second[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 40, 10, 30, 30, 150, 900};
    motion scene = {-22.0, 0.15, 1.2, 5.0, 17.0, 0.05, -0.9, 3.0, 0};

    case_open(&writer, folder, "registers", description);
    table_tukey(first, 44);
    table_cauchy(second, 6, 40);

    label("registers: identity and reset values");
    read_reg(MFIT_REG_ID);
    read_reg(MFIT_REG_CTRL);
    read_reg(MFIT_REG_STATUS);
    read_reg(MFIT_REG_STG_GEOMETRY);
    read_reg(MFIT_REG_STG_PASSES);
    read_reg(MFIT_REG_STG_WSCALE);
    read_reg(MFIT_REG_WRK_TABLE + 63);
    read_reg(0x0C0);
    write_reg(MFIT_REG_ID, 0);
    read_reg(MFIT_REG_ID);

    label("registers: commit 24 x 5, two passes");
    configure(24, 5, 2, 0x7000, 0, first);
    read_reg(MFIT_REG_COMMIT);
    read_reg(MFIT_REG_STATUS);
    read_reg(MFIT_REG_WRK_GEOMETRY);
    read_reg(MFIT_REG_STG_GEOMETRY);
    write_reg(MFIT_REG_WRK_GEOMETRY, 0x00030003);
    read_reg(MFIT_REG_WRK_GEOMETRY);
    write_reg(MFIT_REG_CTRL, 1);

    label("registers: frame 1 starts");
    build_frame(&list, &source, &scene, &style, 24, 5);
    send_tiles(&list, 0, 30);
    frame_sync();
    read_any(MFIT_REG_COMMIT);
    read_any(MFIT_REG_WRK_GEOMETRY);
    read_any(MFIT_REG_WRK_TABLE + 10);

    label("registers: stage 20 x 4, three passes and a new table during frame 1");
    write_reg(MFIT_REG_STG_GEOMETRY, 20 | 4 << 16);
    write_reg(MFIT_REG_STG_PASSES, 3);
    write_reg(MFIT_REG_STG_WSCALE, 0x5000);
    write_reg(MFIT_REG_STG_PRIOR, 1);
    for (int i = 0; i < MFIT_TABLE_SIZE; i++) {
        uint32_t value = second[i];
        if (i == 0)
            value = 5000;
        if (i == 1)
            value = 0xFFFFFFFF;
        write_reg(MFIT_REG_STG_TABLE + i, value);
    }
    read_any(MFIT_REG_STG_TABLE + 0);
    read_any(MFIT_REG_STG_TABLE + 1);
    write_reg(MFIT_REG_COMMIT, 1);
    read_any(MFIT_REG_COMMIT);
    read_any(MFIT_REG_ERROR);

    label("registers: staging writes while the commit is pending are refused");
    write_reg(MFIT_REG_STG_TABLE + 7, 123);
    write_reg(MFIT_REG_STG_GEOMETRY, 30 | 6 << 16);
    write_reg(MFIT_REG_STG_PASSES, 1);
    read_any(MFIT_REG_ERROR);
    read_any(MFIT_REG_STG_TABLE + 7);
    read_any(MFIT_REG_STG_GEOMETRY);
    read_any(MFIT_REG_STG_PASSES);
    read_any(MFIT_REG_WRK_TABLE + 7);
    write_reg(MFIT_REG_COMMIT, 1);
    read_any(MFIT_REG_ERROR);
    read_any(MFIT_REG_COMMIT);

    label("registers: rest of frame 1");
    send_tiles(&list, 30, list.count - 30);

    label("registers: frame 2 runs on the committed set");
    build_frame(&list, &source, &scene, &style, 20, 4);
    send_tiles(&list, 0, 10);
    frame_sync();
    read_any(MFIT_REG_COMMIT);
    read_any(MFIT_REG_WRK_GEOMETRY);
    read_any(MFIT_REG_WRK_PASSES);
    read_any(MFIT_REG_WRK_WSCALE);
    read_any(MFIT_REG_WRK_PRIOR);
    read_any(MFIT_REG_WRK_TABLE + 0);
    read_any(MFIT_REG_WRK_TABLE + 1);
    read_any(MFIT_REG_WRK_TABLE + 7);
    write_reg(MFIT_REG_ERROR, MFIT_ERROR_STAGING_REFUSED);
    read_any(MFIT_REG_ERROR);
    send_tiles(&list, 10, list.count - 10);

    label("registers: frame 3 with the prior from frame 2 and one flag error");
    build_frame(&list, &source, &scene, &style, 20, 4);
    list.words[19] &= ~TILE_BIT_EOR;
    send_all(&list);
    label("registers: one tile outside a frame");
    send_tile(list.words[5]);
    idle(16);
    quiesce();

    label("registers: parameter words, bank 0 holds frame 2 and bank 1 frame 3");
    for (int bank = 0; bank < 2; bank++)
        for (int row = 0; row < 4; row++)
            for (int part = 0; part < 4; part++)
                read_reg(MFIT_REG_PARAM | (unsigned)bank << 10 | (unsigned)row << 2 | (unsigned)part);
    label("registers: bank 1 row 4 still holds frame 1");
    for (int part = 0; part < 4; part++)
        read_reg(MFIT_REG_PARAM | 1u << 10 | 4u << 2 | (unsigned)part);

    label("registers: counters clear on a write");
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_DROPPED_COUNT);
    read_reg(MFIT_REG_FLAG_ERROR_COUNT);
    read_reg(MFIT_REG_FALLBACK_COUNT);
    write_reg(MFIT_REG_FRAME_COUNT, 0x1234);
    write_reg(MFIT_REG_DROPPED_COUNT, 0);
    write_reg(MFIT_REG_FLAG_ERROR_COUNT, 0xFFFFFFFF);
    write_reg(MFIT_REG_FALLBACK_COUNT, 1);
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_DROPPED_COUNT);
    read_reg(MFIT_REG_FLAG_ERROR_COUNT);
    read_reg(MFIT_REG_FALLBACK_COUNT);

    label("registers: ERROR bits clear one at a time");
    read_reg(MFIT_REG_ERROR);
    write_reg(MFIT_REG_ERROR, MFIT_ERROR_DROPPED);
    read_reg(MFIT_REG_ERROR);
    write_reg(MFIT_REG_ERROR, MFIT_ERROR_FLAG | MFIT_ERROR_SHORT_FRAME);
    read_reg(MFIT_REG_ERROR);

    label("registers: frame 4 after the counters were cleared");
    build_frame(&list, &source, &scene, &style, 20, 4);
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_FRAME_COUNT);
    read_reg(MFIT_REG_STATUS);

    *summary = case_close(&writer, folder);
}

static void case_degenerate(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Degenerate solves and the fallback flag. A still frame, then a pan far",
        "beyond the table's last non-zero weight, which fails against the prior",
        "on every row, then the same pan twice: the fallback flags make the next",
        "frame start from unit weights. A 32 x 12 frame with two alternating",
        "motions whose second pass loses every weight, rows with tiles in column 0",
        "only and rows of invalid tiles. An exact affine motion of one pixel per",
        "tile row for the interpolation beyond the first and last row centres.",
        "A fast pan near the end of the vector range, with one pass, whose first",
        "row has an FMA result just above a rounding tie.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0006};
    uint16_t table[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {1, 20, 0, 10, 0, 150, 900};

    case_open(&writer, folder, "degenerate", description);
    table_tukey(table, 40);

    label("degenerate: still frame");
    configure(16, 3, 2, 0x0100, 1, table);
    write_reg(MFIT_REG_CTRL, 1);
    motion still = {0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0, 0};
    build_frame(&list, &source, &still, &style, 16, 3);
    send_all(&list);

    label("degenerate: pan of 300 du fails against the still prior");
    motion pan = {300.0, 0.0, 0.0, 0.0, -120.0, 0.0, 0.0, 0.0, 0};
    build_frame(&list, &source, &pan, &style, 16, 3);
    send_all(&list);

    label("degenerate: same pan, rows restart from unit weights");
    build_frame(&list, &source, &pan, &style, 16, 3);
    send_all(&list);

    label("degenerate: same pan, prior in use again");
    build_frame(&list, &source, &pan, &style, 16, 3);
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_FALLBACK_COUNT);

    label("degenerate: alternating motion, column 0 and invalid rows");
    configure(32, 12, 3, 0x0100, 0, NULL);
    motion alternating = {0.0, 0.0, 0.0, 0.0, 10.0, 0.0, 0.0, 0.0, 150};
    motion normal = {6.0, 0.1, 0.5, 0.0, 10.0, 0.0, 0.3, 0.0, 0};
    build_frame(&list, &source, &normal, &style, 32, 12);
    for (int row = 0; row < 12; row++) {
        for (int col = 0; col < 32; col++) {
            uint64_t *word = &list.words[row * 32 + col];
            uint64_t flags = *word & (TILE_BIT_SOF | TILE_BIT_EOR | TILE_BIT_EOF);
            if (row <= 2)
                *word = make_tile(&source, &alternating, &clean_texture, row, col, 32, 12) | flags;
            if (row >= 5 && row <= 7 && col > 0)
                *word &= ~TILE_BIT_VALID;
            if (row >= 9)
                *word &= ~TILE_BIT_VALID;
        }
    }
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_FALLBACK_COUNT);

    label("degenerate: exact affine motion, 16 du per tile row");
    configure(16, 6, 2, 0x0100, 0, NULL);
    motion affine = {37.0, 1.0, 16.0, 0.0, -20.0, 0.0, -8.0, 0.0, 0};
    texture exact = {0, 0, 0, 0, 0, 150, 900};
    build_frame(&list, &source, &affine, &exact, 16, 6);
    for (int i = 0; i < list.count; i++) {
        mfit_tile tile;
        mfit_tile_unpack(list.words[i], &tile);
        int col = i % 16;
        int row = i / 16;
        tile.dx = 37 + col + 16 * row;
        tile.dy = -20 - 8 * row;
        list.words[i] = mfit_tile_pack(&tile);
    }
    send_all(&list);
    quiesce();

    /*
     * The seed is chosen so that one FMA in the solve of row 0 is just above
     * a tie, with its sticky bits only in the lowest 16 bits of the FMA's
     * 76-bit sum. Rounded as a tie, that result is one unit in the last place
     * low, the cancellation in the forward substitution of z[4] makes it 64
     * units, and fields a1 and a4 of the row move by one. Rows alternate
     * between the two solver contexts, and this row follows an even number
     * of rows in the case, so it runs in the first context and its pipeline.
     */
    label("degenerate: fast pan near the end of the vector range, one pass");
    configure(40, 3, 1, 0x0100, 0, NULL);
    random_source tie_source = {0x5EEE3FF8};
    motion fast = {-13000.0, -30.0, -700.0, 0.0, 14000.0, 50.0, 140.0, 0.0, 0};
    texture busy = {6, 200, 20, 50, 70, 30, 500};
    build_frame(&list, &tie_source, &fast, &busy, 40, 3);
    send_all(&list);
    quiesce();

    *summary = case_close(&writer, folder);
}

/* How the tiles outside the kept columns of a shaped row are changed */
enum { OTHERS_INVALID, OTHERS_NONPSD, OTHERS_FAR, OTHERS_ALTERNATE, OTHERS_DY_ONLY, OTHERS_DX_ONLY };

/* Information of the kept tiles */
enum { INFO_DRAWN, INFO_EVEN, INFO_LARGEST };

/* A kept tile at column x and tile-row offset y from the middle row */
typedef struct {
    int x;
    int y;
    int info_xx;
    int info_xy;
    int info_yy;
} placed_tile;

/* Three tile rows from top that keep only the listed tiles */
typedef struct {
    const char *name;
    int top;
    const placed_tile *tiles;
    int count;
} placed_window;

typedef struct {
    const char *name;
    int top;
    int rows;
    int first;
    int count;
    int slope;
    int others;
    int info;
} window_plan;

static void place_tiles(tile_list *list, int cols, const placed_window *window)
{
    for (int v = window->top; v < window->top + 3; v++) {
        for (int x = 0; x < cols; x++) {
            uint64_t *word = &list->words[v * cols + x];
            mfit_tile tile;
            mfit_tile_unpack(*word, &tile);
            tile.valid = 0;
            for (int i = 0; i < window->count; i++) {
                const placed_tile *kept = &window->tiles[i];
                if (kept->x == x && kept->y == v - window->top - 1) {
                    tile.valid = 1;
                    tile.info_xx = kept->info_xx;
                    tile.info_xy = kept->info_xy;
                    tile.info_yy = kept->info_yy;
                }
            }
            *word = mfit_tile_pack(&tile);
        }
    }
}

/*
 * Keep count columns from first in rows top to top + rows - 1 and change the
 * other tiles. The kept columns move by slope columns a row, counted from the
 * middle row.
 */
static void shape_rows(tile_list *list, int cols, const window_plan *plan)
{
    for (int v = plan->top; v < plan->top + plan->rows; v++) {
        int first = plan->first + plan->slope * (v - plan->top - plan->rows / 2);
        for (int x = 0; x < cols; x++) {
            uint64_t *word = &list->words[v * cols + x];
            mfit_tile tile;
            mfit_tile_unpack(*word, &tile);
            if (x >= first && x < first + plan->count) {
                if (plan->info == INFO_EVEN) {
                    tile.info_xx = 500;
                    tile.info_xy = 0;
                    tile.info_yy = 500;
                } else if (plan->info == INFO_LARGEST) {
                    tile.info_xx = 1023;
                    tile.info_xy = (x + v) & 1 ? 511 : -512;
                    tile.info_yy = 1023;
                }
            } else if (plan->others == OTHERS_INVALID) {
                tile.valid = 0;
            } else if (plan->others == OTHERS_NONPSD) {
                tile.info_xx = 50 + tile.info_xx % 200;
                tile.info_yy = 50 + tile.info_yy % 200;
                tile.info_xy = isqrt(tile.info_xx * tile.info_yy) + 1 + x % 16;
                if (v & 1)
                    tile.info_xy = -tile.info_xy;
            } else if (plan->others == OTHERS_FAR) {
                tile.dx += 300;
                tile.dy -= 300;
            } else if (plan->others == OTHERS_ALTERNATE) {
                tile.dx += (x & 1) ? -300 : 300;
            } else if (plan->others == OTHERS_DY_ONLY) {
                tile.info_xx = 0;
                tile.info_xy = 0;
            } else {
                tile.info_xy = 0;
                tile.info_yy = 0;
            }
            *word = mfit_tile_pack(&tile);
        }
    }
}

/* Name each row's window after the shaped rows that it covers */
static void name_windows(window_name *names, int rows, const window_plan *plans, int count)
{
    const char *group[MFIT_MAX_ROWS];
    for (int v = 0; v < rows; v++)
        group[v] = NULL;
    for (int i = 0; i < count; i++)
        for (int v = plans[i].top; v < plans[i].top + plans[i].rows; v++)
            group[v] = plans[i].name;

    for (int row = 0; row < rows; row++) {
        const char *parts[3];
        int used = 0;
        int full = 0;
        for (int v = row - 1; v <= row + 1; v++) {
            if (v < 0 || v >= rows)
                continue;
            if (!group[v])
                full = 1;
            else if (used == 0 || parts[used - 1] != group[v])
                parts[used++] = group[v];
        }
        names[row][0] = '\0';
        if (used == 0)
            continue;
        snprintf(names[row], sizeof names[row], "%s%s%s%s", full ? "full + " : "", parts[0],
                 used > 1 ? " + " : "", used > 1 ? parts[1] : "");
    }
}

/* Send a frame and record the bounds of every row that the plans reach */
static void send_watched(tile_list *list, int rows, const window_plan *plans, int count)
{
    static window_name names[MFIT_MAX_ROWS];
    name_windows(names, rows, plans, count);
    current->windows = names;
    send_all(list);
    current->windows = NULL;
}

static void send_shaped(tile_list *list, int cols, int rows, const window_plan *plans, int count)
{
    for (int i = 0; i < count; i++)
        shape_rows(list, cols, &plans[i]);
    send_watched(list, rows, plans, count);
}

/* Make every tile of rows top to top + rows - 1 invalid */
static void clear_rows(tile_list *list, int cols, int top, int rows)
{
    for (int v = top; v < top + rows; v++) {
        for (int x = 0; x < cols; x++) {
            uint64_t *word = &list->words[v * cols + x];
            mfit_tile tile;
            mfit_tile_unpack(*word, &tile);
            tile.valid = 0;
            *word = mfit_tile_pack(&tile);
        }
    }
}

/* Give the tile at row v and column x diagonal information and its own motion */
static void set_tile(tile_list *list, int cols, int v, int x, int info, int dx, int dy)
{
    uint64_t *word = &list->words[v * cols + x];
    mfit_tile tile;
    mfit_tile_unpack(*word, &tile);
    tile.valid = 1;
    tile.info_xx = info;
    tile.info_xy = 0;
    tile.info_yy = info;
    tile.dx = dx;
    tile.dy = dy;
    *word = mfit_tile_pack(&tile);
}

/* Fill row v with usable tiles of one information and one motion */
static void fill_row(tile_list *list, int cols, int v, int info, int dx, int dy)
{
    for (int x = 0; x < cols; x++)
        set_tile(list, cols, v, x, info, dx, dy);
}

/*
 * Rows top to top + 2: columns 0 to 2 of the first two rows at information 1
 * and no motion, and the whole third row at information 1023 moving by 1000 du
 * in x. Unit weights give the middle row a window that passes its pivots and
 * fails the bound, and the all-zero set then keeps only the six weak tiles.
 */
static void weak_corner(tile_list *list, int cols, int top)
{
    clear_rows(list, cols, top, 3);
    for (int v = top; v < top + 2; v++)
        for (int x = 0; x < 3; x++)
            set_tile(list, cols, v, x, 1, 0, 0);
    fill_row(list, cols, top + 2, 1023, 1000, 0);
}

/*
 * Rows top to top + 2: a still strip in the last two columns at information
 * 1023, and columns 0, 50, 100 and 150 at information 10 moving 2000 du against
 * their neighbours. The second pass drops the outliers and keeps only the
 * strip, whose window fails the bound.
 */
static void strip_outliers(tile_list *list, int cols, int top)
{
    clear_rows(list, cols, top, 3);
    for (int v = top; v < top + 3; v++) {
        set_tile(list, cols, v, cols - 2, 1023, 0, 0);
        set_tile(list, cols, v, cols - 1, 1023, 0, 0);
        for (int i = 0; i < 4; i++) {
            int sign = (i + v - top) & 1 ? -1 : 1;
            set_tile(list, cols, v, 50 * i, 10, 2000 * sign, -2000 * sign);
        }
    }
}

static void case_singular(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Singular and nearly singular windows. A 16 x 16 frame gives rows 0 to 15",
        "a prior, then a 256 x 44 frame holds three-row groups whose usable or",
        "weighted tiles lie in one column, on a slanted line or in a narrow span,",
        "with the other tiles invalid, not positive semi-definite, far from the",
        "prior or measuring only dx or dy. Spans of 12 columns at the far edge and",
        "of two columns at 30 and 63 solve, the span at 64 just fails the bound.",
        "A 16 x 44 frame with outliers shows that rows which fell back give no",
        "prior. Then a 256 x 3 frame whose second pass keeps one column, a",
        "256 x 12 frame whose windows each fail one bound alone, a frame of three",
        "tiles and two 2-column frames with one column unusable. Last, two",
        "256 x 8 frames at two and four passes without a prior. The second pass",
        "of row 2 keeps only a strip in columns 254-255 and fails the bound, so",
        "the row falls back to its first set. The unit-weight pass of row 5",
        "fails the bound and the pass against the all-zero set solves.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0008};
    random_source narrow_source = {0x5EED0009};
    random_source alternating_source = {0x5EED000A};
    uint16_t table[MFIT_TABLE_SIZE];
    static tile_list list;
    texture exact = {0, 0, 0, 0, 0, 150, 900};
    texture clean = {1, 0, 0, 0, 0, 150, 900};
    texture outliers = {1, 20, 10, 60, 0, 150, 900};
    motion scene = {30.0, 0.02, 1.5, 0.0, -18.0, -0.01, 0.6, 0.0, 0};

    case_open(&writer, folder, "singular", description);
    table_tukey(table, 40);

    label("singular: 16 x 16, one pass, priors for rows 0 to 15");
    configure(16, 16, 1, 0x0100, 1, table);
    write_reg(MFIT_REG_CTRL, 1);
    build_frame(&list, &source, &scene, &exact, 16, 16);
    send_all(&list);

    label("singular: narrow windows in a 256 x 44 frame, one pass");
    configure(256, 44, 1, 0x0100, 1, NULL);

    /*
     * Columns 127, 189 and 225, the line and the dx-only and dy-only columns
     * sit where every pivot passes and only the bound fails, for this seed.
     * Other draws move that, so check the summary after any change here.
     */
    static const window_plan narrow[] = {
        {"column 0", 1, 3, 0, 1, 0, OTHERS_INVALID, INFO_DRAWN},
        {"column 1", 4, 3, 1, 1, 0, OTHERS_NONPSD, INFO_DRAWN},
        {"column 127", 7, 3, 127, 1, 0, OTHERS_FAR, INFO_DRAWN},
        {"column 189", 10, 3, 189, 1, 0, OTHERS_INVALID, INFO_DRAWN},
        {"column 225", 13, 3, 225, 1, 0, OTHERS_FAR, INFO_DRAWN},
        {"column 255", 16, 3, 255, 1, 0, OTHERS_INVALID, INFO_LARGEST},
        {"line x = 251 - 3y", 19, 3, 251, 1, -3, OTHERS_INVALID, INFO_DRAWN},
        {"columns 254-255", 22, 3, 254, 2, 0, OTHERS_NONPSD, INFO_DRAWN},
        {"column 112 (dy only)", 25, 3, 112, 1, 0, OTHERS_DY_ONLY, INFO_DRAWN},
        {"columns 244-255", 28, 3, 244, 12, 0, OTHERS_INVALID, INFO_DRAWN},
        {"columns 30-31", 31, 3, 30, 2, 0, OTHERS_INVALID, INFO_DRAWN},
        {"columns 63-64", 34, 3, 63, 2, 0, OTHERS_INVALID, INFO_EVEN},
        {"columns 64-65", 37, 3, 64, 2, 0, OTHERS_INVALID, INFO_EVEN},
        {"column 170 (dx only)", 40, 3, 170, 1, 0, OTHERS_DX_ONLY, INFO_DRAWN},
    };
    build_frame(&list, &narrow_source, &scene, &exact, 256, 44);
    send_shaped(&list, 256, 44, narrow, (int)(sizeof narrow / sizeof narrow[0]));

    label("singular: 16 x 44 with outliers, prior only from the rows that did not fall back");
    configure(16, 44, 1, 0x0100, 1, NULL);
    build_frame(&list, &source, &scene, &outliers, 16, 44);
    send_all(&list);
    quiesce();
    read_reg(MFIT_REG_FALLBACK_COUNT);

    label("singular: 256 x 3, three passes, the later passes keep only column 106");
    configure(256, 3, 3, 0x0100, 0, NULL);

    /* Pass 2 of rows 0 and 1 passes every pivot and fails the bound, for this seed */
    static const window_plan alternating[] = {
        {"column 106 (alternating)", 0, 3, 106, 1, 0, OTHERS_ALTERNATE, INFO_DRAWN},
    };
    build_frame(&list, &alternating_source, &scene, &clean, 256, 3);
    send_shaped(&list, 256, 3, alternating, 1);

    /*
     * Each middle row holds a window that passes every pivot and fails one
     * bound kappa[i] alone, so that no check stands in for another. The tiles
     * were found by a search over small windows at unit weight.
     */
    label("singular: 256 x 12, one pass, windows that fail a single bound");
    configure(256, 12, 1, 0x0100, 0, NULL);
    static const placed_tile bound_0[] = {
        {28, 1, 0, 0, 861}, {23, 0, 829, 27, 683}, {18, 1, 878, -27, 592}, {27, -1, 70, 14, 190}};
    static const placed_tile bound_1[] = {
        {181, 0, 691, 61, 910}, {203, -1, 827, 393, 645}, {186, 0, 97, 55, 769}, {165, 1, 428, -334, 831}};
    static const placed_tile bound_3[] = {{169, -1, 344, 444, 922}, {184, -1, 716, 17, 9}, {199, 1, 479, 38, 52}};
    static const placed_tile bound_4[] = {
        {76, -1, 328, 315, 642}, {75, 1, 579, -138, 95}, {77, 1, 368, 234, 290}, {75, 0, 446, 99, 613}};
    static const placed_window single[] = {
        {"kappa[0] alone", 0, bound_0, 4},
        {"kappa[1] alone", 3, bound_1, 4},
        {"kappa[3] alone", 6, bound_3, 3},
        {"kappa[4] alone", 9, bound_4, 4},
    };
    window_plan groups[4];
    build_frame(&list, &source, &scene, &clean, 256, 12);
    for (int i = 0; i < 4; i++) {
        place_tiles(&list, 256, &single[i]);
        groups[i] = (window_plan){single[i].name, single[i].top, 3, 0, 0, 0, OTHERS_INVALID, INFO_DRAWN};
    }
    send_watched(&list, 12, groups, 4);

    label("singular: 256 x 3 with three usable tiles");
    configure(256, 3, 1, 0x0100, 0, NULL);
    static const window_plan three[] = {
        {"column 0", 0, 1, 0, 1, 0, OTHERS_INVALID, INFO_LARGEST},
        {"column 255", 1, 1, 255, 1, 0, OTHERS_INVALID, INFO_LARGEST},
        {"column 128", 2, 1, 128, 1, 0, OTHERS_INVALID, INFO_LARGEST},
    };
    build_frame(&list, &source, &scene, &clean, 256, 3);
    send_shaped(&list, 256, 3, three, 3);

    label("singular: 2 x 4, four passes, column 1 invalid");
    configure(2, 4, 4, 0x0100, 0, NULL);
    static const window_plan left[] = {
        {"column 0", 0, 4, 0, 1, 0, OTHERS_INVALID, INFO_DRAWN},
    };
    build_frame(&list, &source, &scene, &clean, 2, 4);
    send_shaped(&list, 2, 4, left, 1);

    label("singular: 2 x 4, two passes, column 0 not positive semi-definite");
    configure(2, 4, 2, 0x0100, 0, NULL);
    static const window_plan right[] = {
        {"column 1", 0, 4, 1, 1, 0, OTHERS_NONPSD, INFO_DRAWN},
    };
    build_frame(&list, &source, &scene, &clean, 2, 4);
    send_shaped(&list, 2, 4, right, 1);
    quiesce();
    read_reg(MFIT_REG_FALLBACK_COUNT);
    read_reg(MFIT_REG_FRAME_COUNT);

    /*
     * A still row above the strip and a row below the corner that moves with
     * the corner's own row keep the neighbouring windows well posed. Rows whose
     * motion differs by 1000 du must not meet in one window, because the row
     * slope a2 clips at 128 du. The plans only name the windows, because the
     * groups are set tile by tile.
     */
    static const window_plan weighted[] = {
        {"strip 254-255 + outliers", 1, 3, 0, 0, 0, OTHERS_INVALID, INFO_DRAWN},
        {"weak corner + moving row", 4, 3, 0, 0, 0, OTHERS_INVALID, INFO_DRAWN},
    };
    table_ramp(table, 256);
    build_frame(&list, &source, &scene, &clean, 256, 8);
    fill_row(&list, 256, 0, 500, 0, 0);
    strip_outliers(&list, 256, 1);
    weak_corner(&list, 256, 4);
    fill_row(&list, 256, 7, 500, 1000, 0);
    for (int passes = 2; passes <= 4; passes += 2) {
        label("singular: 256 x 8, %d passes, weighted windows that pass or fail the bound", passes);
        configure(256, 8, passes, 0x0100, 0, table);
        send_watched(&list, 8, weighted, 2);
    }
    quiesce();
    read_reg(MFIT_REG_FALLBACK_COUNT);

    *summary = case_close(&writer, folder);
}

static void case_resets(case_summary *summary, const char *folder)
{
    static const char *const description[] = {
        "Three 64 x 4 frames from the reset state, with two passes and the prior",
        "enabled. The reset runs send them after their last reset and compare",
        "their beats.",
        NULL};
    case_writer writer;
    random_source source = {0x5EED0007};
    uint16_t table[MFIT_TABLE_SIZE];
    static tile_list list;
    texture style = {2, 40, 10, 30, 30, 150, 900};

    case_open(&writer, folder, "resets", description);
    table_tukey(table, 48);

    label("resets: configure 64 x 4, two passes, prior enabled");
    configure(64, 4, 2, 0x8000, 1, table);
    write_reg(MFIT_REG_CTRL, 1);
    for (int frame = 0; frame < 3; frame++) {
        label("resets: frame %d", frame + 1);
        motion scene = {10.0 + 4 * frame, 0.05, 1.0, 3.0, -6.0 + frame, -0.02, 0.4, -1.0, 0};
        build_frame(&list, &source, &scene, &style, 64, 4);
        send_all(&list);
    }
    quiesce();

    *summary = case_close(&writer, folder);
}

int main(int argc, char **argv)
{
    if (argc == 3 && strcmp(argv[1], "-v") == 0) {
        verbose = 1;
        argv++;
        argc--;
    }
    if (argc != 2) {
        fprintf(stderr, "usage: mfit_cases [-v] FOLDER\n");
        return 2;
    }
    const char *folder = argv[1];

    case_summary summaries[8];
    int count = 0;
    case_workload(&summaries[count++], folder);
    case_stalls(&summaries[count++], folder);
    case_geometry(&summaries[count++], folder);
    case_frames(&summaries[count++], folder);
    case_registers(&summaries[count++], folder);
    case_degenerate(&summaries[count++], folder);
    case_singular(&summaries[count++], folder);
    case_resets(&summaries[count++], folder);

    printf("\n%-10s %6s %6s %6s %7s %10s %8s %10s %6s %7s %9s\n", "case", "frames", "rows",
           "beats", "short", "degenerate", "fallback", "with prior", "tiles", "access", "cycles");
    double total = 0;
    for (int i = 0; i < count; i++) {
        const case_summary *s = &summaries[i];
        printf("%-10s %6d %6d %6zu %7d %10d %8d %10d %6ld %7ld %9.0f\n", s->name, s->frames, s->rows,
               s->beats, s->short_frames, s->degenerate_rows, s->fallback_rows, s->prior_rows,
               s->tiles, s->accesses, s->cycles);
        total += s->cycles;
    }
    printf("estimated core cycles at two lanes, all cases: %.0f\n", total);
    return 0;
}
