// Leading zero counter

module mfit_leading_zeros #(
    parameter int WIDTH = 76,
    parameter int COUNT_BITS = $clog2(WIDTH + 1)
) (
    input  logic [WIDTH-1:0]      value,
    output logic [COUNT_BITS-1:0] count
);

    localparam int LEVELS = $clog2(WIDTH + 1);
    localparam int SPAN = 1 << LEVELS;

    // Pad below with a one, so an all-zero value counts WIDTH
    logic [SPAN-1:0] padded;
    assign padded = {value, 1'b1, {(SPAN - WIDTH - 1){1'b0}}};

    // Merge pairs of groups, upper group first
    logic [SPAN-1:0]   found;
    logic [LEVELS-1:0] zeros [SPAN];

    always_comb begin
        for (int i = 0; i < SPAN; i++) begin
            found[i] = padded[i];
            zeros[i] = '0;
        end
        for (int level = 1; level <= LEVELS; level++) begin
            for (int g = 0; g < (SPAN >> level); g++) begin
                if (found[2 * g + 1]) begin
                    zeros[g] = zeros[2 * g + 1];
                end else begin
                    zeros[g] = zeros[2 * g] | LEVELS'(1 << (level - 1));
                end
                found[g] = found[2 * g + 1] | found[2 * g];
            end
        end
        count = COUNT_BITS'(zeros[0]);
    end

endmodule
