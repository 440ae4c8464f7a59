// Image shift register, template row register, lanes and adder tree.
module match_array #(
    parameter int PRODUCTS = 32
) (
    input  logic         clk,
    input  logic         scan_en,
    input  logic [575:0] image_shadow,
    input  logic [383:0] template_shadow,
    input  logic [80:0]  shadow_table,
    input  logic         image_load,
    input  logic         image_shift,
    input  logic         template_load,
    input  logic         lane_half,
    input  logic         array_enable,
    output logic [26:0]  partial_sum
);

    // CLOCK GATES
    logic image_clock;
    logic template_clock;
    logic lane_clock;
    logic image_enable;

    assign image_enable = image_load | image_shift;

    clock_gate u_image_gate (
        .clk         (clk),
        .enable      (image_enable),
        .test_enable (scan_en),
        .gated_clk   (image_clock)
    );

    clock_gate u_template_gate (
        .clk         (clk),
        .enable      (template_load),
        .test_enable (scan_en),
        .gated_clk   (template_clock)
    );

    clock_gate u_lane_gate (
        .clk         (clk),
        .enable      (array_enable),
        .test_enable (scan_en),
        .gated_clk   (lane_clock)
    );

    // OPERAND REGISTERS
    logic [575:0] image_register;
    logic [383:0] template_register;

    always_ff @(posedge image_clock) begin
        if (image_load) begin
            image_register <= image_shadow;
        end else begin
            image_register <= {12'd0, image_register[575:12]};
        end
    end

    always_ff @(posedge template_clock) begin
        template_register <= template_shadow;
    end

    // LANES
    logic [PRODUCTS*48-1:0] lane_vectors;

    for (genvar i = 0; i < PRODUCTS; i++) begin : LANE
        logic [11:0] template_pixel;
        logic [11:0] image_pixel;

        if (PRODUCTS == 32) begin : FULL
            assign template_pixel = template_register[12 * i +: 12];
            assign image_pixel = image_register[12 * i +: 12];
        end else begin : HALF
            assign template_pixel = lane_half ? template_register[12 * (i + 16) +: 12] : template_register[12 * i +: 12];
            assign image_pixel = lane_half ? image_register[12 * (i + 16) +: 12] : image_register[12 * i +: 12];
        end

        match_lane u_lane (
            .clk            (lane_clock),
            .template_pixel (template_pixel),
            .image_pixel    (image_pixel),
            .weight_table   (shadow_table),
            .sum_vector     (lane_vectors[48 * i +: 24]),
            .carry_vector   (lane_vectors[48 * i + 24 +: 24])
        );
    end

    // TREE
    logic [26:0] tree_sum;
    logic [26:0] tree_carry;

    carry_save_tree #(
        .INPUTS      (2 * PRODUCTS),
        .INPUT_WIDTH (24),
        .WIDTH       (27)
    ) u_tree (
        .clk          (lane_clock),
        .vectors      (lane_vectors),
        .sum_vector   (tree_sum),
        .carry_vector (tree_carry)
    );

    // C STAGE
    logic [26:0] addend_sum;
    logic [26:0] addend_carry;
    logic [13:0] low_sum;
    logic [13:0] high_sum;
    logic [13:0] high_sum_carry;

    if (PRODUCTS == 32) begin : SINGLE
        assign addend_sum = tree_sum;
        assign addend_carry = tree_carry;
    end else begin : PAIR
        logic [3:0]  half_pipe;
        logic [26:0] held_sum;
        logic [26:0] pair_majority;

        // half of the lag in M2, T1, T2 and C
        always_ff @(posedge lane_clock) begin
            half_pipe <= {half_pipe[2:0], lane_half};
        end

        // second half adds the first half's sum
        assign held_sum = partial_sum & {27{half_pipe[3]}};
        assign pair_majority = (tree_sum & tree_carry) | (tree_sum & held_sum) | (tree_carry & held_sum);
        assign addend_sum = tree_sum ^ tree_carry ^ held_sum;
        assign addend_carry = {pair_majority[25:0], 1'b0};
    end

    // carry-propagate add in carry-select halves
    assign low_sum = {1'b0, addend_sum[12:0]} + {1'b0, addend_carry[12:0]};
    assign high_sum = addend_sum[26:13] + addend_carry[26:13];
    assign high_sum_carry = addend_sum[26:13] + addend_carry[26:13] + 14'd1;

    always_ff @(posedge lane_clock) begin
        partial_sum <= {low_sum[13] ? high_sum_carry : high_sum, low_sum[12:0]};
    end

endmodule
