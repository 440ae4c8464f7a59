// Carry-save adder tree of 3:2 counters in two pipeline stages.
module carry_save_tree #(
    parameter int INPUTS = 64,
    parameter int INPUT_WIDTH = 24,
    parameter int WIDTH = 27
) (
    input  logic                          clk,
    input  logic [INPUTS*INPUT_WIDTH-1:0] vectors,
    output logic [WIDTH-1:0]              sum_vector,
    output logic [WIDTH-1:0]              carry_vector
);

    // LEVEL SIZES
    function automatic int count_at(int inputs, int level);
        int count;
        count = inputs;
        for (int i = 0; i < level; i++) begin
            count = 2 * (count / 3) + count % 3;
        end
        return count;
    endfunction

    function automatic int level_total(int inputs);
        int count;
        int levels;
        count = inputs;
        levels = 0;
        while (count > 2) begin
            count = 2 * (count / 3) + count % 3;
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = level_total(INPUTS);
    localparam int FIRST_LEVELS = (LEVELS + 1) / 2;

    // REDUCTION
    for (genvar level = 0; level <= LEVELS; level++) begin : LEVEL
        localparam int COUNT = count_at(INPUTS, level);

        logic [COUNT*WIDTH-1:0] row;

        if (level == 0) begin : SOURCE
            for (genvar i = 0; i < INPUTS; i++) begin : EXTEND
                assign row[i * WIDTH +: WIDTH] = {{(WIDTH - INPUT_WIDTH){1'b0}}, vectors[i * INPUT_WIDTH +: INPUT_WIDTH]};
            end
        end else begin : REDUCE
            localparam int PREVIOUS = count_at(INPUTS, level - 1);
            localparam int GROUPS = PREVIOUS / 3;

            logic [COUNT*WIDTH-1:0] reduced;

            for (genvar g = 0; g < GROUPS; g++) begin : COUNTER
                logic [WIDTH-1:0] a;
                logic [WIDTH-1:0] b;
                logic [WIDTH-1:0] c;
                logic [WIDTH-1:0] majority;

                assign a = LEVEL[level - 1].row[(3 * g) * WIDTH +: WIDTH];
                assign b = LEVEL[level - 1].row[(3 * g + 1) * WIDTH +: WIDTH];
                assign c = LEVEL[level - 1].row[(3 * g + 2) * WIDTH +: WIDTH];
                assign majority = (a & b) | (a & c) | (b & c);
                assign reduced[(2 * g) * WIDTH +: WIDTH] = a ^ b ^ c;
                assign reduced[(2 * g + 1) * WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
            end

            for (genvar k = 0; k < PREVIOUS - 3 * GROUPS; k++) begin : PASS
                assign reduced[(2 * GROUPS + k) * WIDTH +: WIDTH] = LEVEL[level - 1].row[(3 * GROUPS + k) * WIDTH +: WIDTH];
            end

            // T1 and T2 registers
            if (level == FIRST_LEVELS || level == LEVELS) begin : STAGE
                always_ff @(posedge clk) begin
                    row <= reduced;
                end
            end else begin : THROUGH
                assign row = reduced;
            end
        end
    end

    assign sum_vector = LEVEL[LEVELS].row[WIDTH-1:0];
    assign carry_vector = LEVEL[LEVELS].row[2*WIDTH-1:WIDTH];

endmodule
