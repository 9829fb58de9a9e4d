// Input stage

module mfit_input (
    input  logic        clk,
    input  logic        rst,
    input  logic        scan_en,

    input  logic        vec_valid,
    input  logic [63:0] vec_data,
    output logic        vec_ready,

    input  logic        enable,
    input  logic [8:0]  cfg_cols,
    input  logic [7:0]  cfg_rows,
    input  logic        frame_allow,
    output logic        frame_start,
    output logic        frame_open,
    output logic [8:0]  rows_done,
    input  logic [8:0]  ring_limit_row,

    output logic        wr_valid,
    input  logic        wr_ready,
    output logic [7:0]  wr_row,
    output logic [7:0]  wr_col,
    output logic [63:0] wr_data,

    output logic        event_short_frame,
    output logic        event_dropped_tile,
    output logic        event_flag_error
);

    localparam int DEPTH = 4;

    // Vector word fields
    localparam int VALID_BIT = 60;
    localparam int SOF_BIT   = 61;
    localparam int EOR_BIT   = 62;
    localparam int EOF_BIT   = 63;

    // Skid FIFO control
    logic       ready_q;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic [2:0] count;
    logic       push;
    logic       pop;
    logic [2:0] count_next;

    assign vec_ready  = ready_q & ~rst;
    assign push       = vec_valid & vec_ready;
    assign count_next = count + 3'(push) - 3'(pop);

    // Ready stays a flop, so it drops as soon as the next push could fill
    // the last free entry. It is held high in reset because the entries are
    // empty then, and the port gating above keeps the link closed.
    always_ff @(posedge clk) begin
        if (rst) begin
            ready_q       <= 1'b1;
            write_pointer <= '0;
            read_pointer  <= '0;
            count         <= '0;
        end else begin
            ready_q       <= count_next < 3'(DEPTH);
            write_pointer <= write_pointer + 2'(push);
            read_pointer  <= read_pointer + 2'(pop);
            count         <= count_next;
        end
    end

    // Entries
    // The entry under the write pointer is free whenever ready is high, so it
    // is loaded every such cycle and the pointer moves only on a transfer.
    // This keeps vec_valid out of the clock-gate enables.
    logic [DEPTH-1:0][63:0] entry;

    for (genvar index = 0; index < DEPTH; index++) begin : g_entry
        logic        entry_clk;
        logic [63:0] word_q;

        mfit_clock_gate u_gate (
            .clk        (clk),
            .enable     (ready_q & (write_pointer == 2'(index))),
            .test_enable(scan_en),
            .gated_clk  (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            word_q <= vec_data;
        end

        assign entry[index] = word_q;
    end

    // Usable flag, one cycle after the push
    // The information fields are caught in a register of their own, so the
    // check starts from flops rather than from the entry select.
    logic             pushed_q;
    logic [1:0]       pushed_index;
    logic [60:30]     pushed_word;
    logic             pushed_clk;
    logic [20:0]      determinant;
    logic [DEPTH-1:0] usable;
    logic             usable_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            pushed_q <= 1'b0;
        end else begin
            pushed_q <= push;
        end
        pushed_index <= write_pointer;
    end

    mfit_clock_gate u_pushed_gate (
        .clk        (clk),
        .enable     (ready_q),
        .test_enable(scan_en),
        .gated_clk  (pushed_clk)
    );

    always_ff @(posedge pushed_clk) begin
        pushed_word <= vec_data[60:30];
    end

    // Form the determinant as one sum of products, so that a single adder
    // follows the partial products.
    assign determinant = $signed({11'b0, pushed_word[39:30]}) * $signed({11'b0, pushed_word[59:50]})
                       - $signed(pushed_word[49:40]) * $signed(pushed_word[49:40]);

    mfit_clock_gate u_usable_gate (
        .clk        (clk),
        .enable     (pushed_q),
        .test_enable(scan_en),
        .gated_clk  (usable_clk)
    );

    always_ff @(posedge usable_clk) begin
        usable[pushed_index] <= pushed_word[VALID_BIT] & ~determinant[20];
    end

    // Head of the FIFO
    // An entry written at the last edge still has its flag in flight, and it
    // is the head only when it is the single entry.
    logic        head_ready;
    logic [63:0] head;
    logic        head_usable;

    assign head_ready  = (count != '0) & ~(pushed_q & (count == 3'd1));
    assign head        = entry[read_pointer];
    assign head_usable = usable[read_pointer];

    // Frame state
    logic       open_q;
    logic       fill_q;
    logic       first_q;
    logic       start_q;
    logic       second_error_q;
    logic [7:0] row_q;
    logic [7:0] col_q;

    logic       head_enabled;
    logic       last_col;
    logic       last_position;
    logic       row_allowed;
    logic       head_write;
    logic       write_fire;
    logic       tile_fire;
    logic       start;
    logic       drop;
    logic       sof_close;
    logic       eor_error;
    logic       eof_error;

    // Skip the frame-start cycle, when the working geometry is not yet valid,
    // and the cycle that sends a second flag error of one tile.
    assign head_enabled = head_ready & ~start_q & ~second_error_q;

    assign last_col      = {1'b0, col_q} == cfg_cols - 9'd1;
    assign last_position = last_col & (row_q == cfg_rows - 8'd1);
    assign row_allowed   = {1'b0, row_q} < ring_limit_row;

    // Decide the head tile
    assign start      = ~open_q & head_enabled & head[SOF_BIT] & enable & frame_allow;
    assign drop       = ~open_q & head_enabled & ~(head[SOF_BIT] & enable);
    assign sof_close  = open_q & ~fill_q & head_enabled & head[SOF_BIT] & ~first_q;
    assign head_write = open_q & ~fill_q & head_enabled & ~(head[SOF_BIT] & ~first_q);

    // Ring write
    assign wr_valid   = (fill_q | head_write) & row_allowed;
    assign wr_row     = row_q;
    assign wr_col     = col_q;
    assign wr_data    = fill_q ? 64'b0 : {head[63:61], head_usable, head[59:0]};
    assign write_fire = wr_valid & wr_ready;
    assign tile_fire  = write_fire & ~fill_q;
    assign pop        = drop | tile_fire;

    // Flag checks
    assign eor_error = head[EOR_BIT] != last_col;
    assign eof_error = head[EOF_BIT] != last_position;

    always_ff @(posedge clk) begin
        if (rst) begin
            open_q         <= 1'b0;
            fill_q         <= 1'b0;
            first_q        <= 1'b0;
            start_q        <= 1'b0;
            second_error_q <= 1'b0;
        end else begin
            start_q        <= start;
            second_error_q <= tile_fire & eor_error & eof_error;

            if (start) begin
                open_q  <= 1'b1;
                first_q <= 1'b1;
            end

            if (tile_fire) begin
                first_q <= 1'b0;
            end

            // Close at the last position, or fill up to it
            if (write_fire & last_position) begin
                open_q <= 1'b0;
                fill_q <= 1'b0;
            end else if (sof_close | (tile_fire & head[EOF_BIT])) begin
                fill_q <= 1'b1;
            end
        end
    end

    // Position, clocked only while a frame is open
    logic position_clk;

    mfit_clock_gate u_position_gate (
        .clk        (clk),
        .enable     (open_q | rst),
        .test_enable(scan_en),
        .gated_clk  (position_clk)
    );

    always_ff @(posedge position_clk) begin
        if (rst | start_q) begin
            row_q <= '0;
            col_q <= '0;
        end else if (write_fire) begin
            if (last_col) begin
                row_q <= row_q + 8'd1;
                col_q <= '0;
            end else begin
                col_q <= col_q + 8'd1;
            end
        end
    end

    // Completed rows, counted a cycle after the row's last write
    logic       row_complete_q;
    logic [8:0] rows_done_q;
    logic       rows_clk;

    always_ff @(posedge clk) begin
        if (rst) begin
            row_complete_q <= 1'b0;
        end else begin
            row_complete_q <= write_fire & last_col;
        end
    end

    mfit_clock_gate u_rows_gate (
        .clk        (clk),
        .enable     (row_complete_q | start_q | rst),
        .test_enable(scan_en),
        .gated_clk  (rows_clk)
    );

    always_ff @(posedge rows_clk) begin
        if (rst | start_q) begin
            rows_done_q <= '0;
        end else begin
            rows_done_q <= rows_done_q + 9'd1;
        end
    end

    // Events
    logic short_q;
    logic dropped_q;
    logic flag_error_q;

    always_ff @(posedge clk) begin
        if (rst) begin
            short_q      <= 1'b0;
            dropped_q    <= 1'b0;
            flag_error_q <= 1'b0;
        end else begin
            short_q      <= write_fire & fill_q & last_position;
            dropped_q    <= drop;
            flag_error_q <= (tile_fire & (eor_error | eof_error)) | second_error_q;
        end
    end

    // Outputs
    assign frame_start        = start_q;
    assign frame_open         = open_q;
    assign rows_done          = rows_done_q;
    assign event_short_frame  = short_q;
    assign event_dropped_tile = dropped_q;
    assign event_flag_error   = flag_error_q;

endmodule
