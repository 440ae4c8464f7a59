// One lane of the array, a weighted magnitude product in carry-save form.
module match_lane (
    input  logic        clk,
    input  logic [11:0] template_pixel,
    input  logic [11:0] image_pixel,
    input  logic [80:0] weight_table,
    output logic [23:0] sum_vector,
    output logic [23:0] carry_vector
);

    // 3:2 COUNTER
    function automatic logic [23:0] count_sum(logic [23:0] a, logic [23:0] b, logic [23:0] c);
        count_sum = a ^ b ^ c;
    endfunction

    function automatic logic [23:0] count_carry(logic [23:0] a, logic [23:0] b, logic [23:0] c);
        logic [23:0] majority;
        majority = (a & b) | (a & c) | (b & c);
        count_carry = {majority[22:0], 1'b0};
    endfunction

    // M1 BIN DIFFERENCE AND WEIGHT SELECT
    logic [3:0] bin_difference;
    logic [3:0] folded_difference;
    logic [8:0] table_entry [8];
    logic [8:0] weight;

    assign bin_difference = template_pixel[11:8] - image_pixel[11:8];
    assign folded_difference = bin_difference[3] ? 4'd0 - bin_difference : bin_difference;

    for (genvar d = 0; d < 8; d++) begin : ENTRY
        assign table_entry[d] = weight_table[9 * d +: 9];
    end

    // a folded difference of 8 is the only one with bit 3 set
    assign weight = folded_difference[3] ? weight_table[80:72] : table_entry[folded_difference[2:0]];

    // M1 MAGNITUDE PRODUCT
    logic [23:0] partial [8];
    logic [23:0] level1 [6];
    logic [23:0] level2 [4];
    logic [23:0] level3 [3];
    logic [23:0] product_sum;
    logic [23:0] product_carry;

    for (genvar j = 0; j < 8; j++) begin : PARTIAL
        assign partial[j] = {16'd0, template_pixel[7:0] & {8{image_pixel[j]}}} << j;
    end

    assign level1[0] = count_sum(partial[0], partial[1], partial[2]);
    assign level1[1] = count_carry(partial[0], partial[1], partial[2]);
    assign level1[2] = count_sum(partial[3], partial[4], partial[5]);
    assign level1[3] = count_carry(partial[3], partial[4], partial[5]);
    assign level1[4] = partial[6];
    assign level1[5] = partial[7];

    assign level2[0] = count_sum(level1[0], level1[1], level1[2]);
    assign level2[1] = count_carry(level1[0], level1[1], level1[2]);
    assign level2[2] = count_sum(level1[3], level1[4], level1[5]);
    assign level2[3] = count_carry(level1[3], level1[4], level1[5]);

    assign level3[0] = count_sum(level2[0], level2[1], level2[2]);
    assign level3[1] = count_carry(level2[0], level2[1], level2[2]);
    assign level3[2] = level2[3];

    assign product_sum = count_sum(level3[0], level3[1], level3[2]);
    assign product_carry = count_carry(level3[0], level3[1], level3[2]);

    // M1 REGISTERS
    logic [8:0]  weight_m1;
    logic [15:0] product_sum_m1;
    logic [15:0] product_carry_m1;

    always_ff @(posedge clk) begin
        weight_m1 <= weight;
        product_sum_m1 <= product_sum[15:0];
        product_carry_m1 <= product_carry[15:0];
    end

    // M2 SHIFT AND ADD
    logic [2:0]  shift_a;
    logic        enable_a;
    logic [2:0]  shift_b;
    logic        enable_b;
    logic        negate_b;
    logic [23:0] shifted_a_sum;
    logic [23:0] shifted_a_carry;
    logic [23:0] shifted_b_sum;
    logic [23:0] shifted_b_carry;
    logic [23:0] term_a_sum;
    logic [23:0] term_a_carry;
    logic [23:0] term_b_sum;
    logic [23:0] term_b_carry;
    logic [23:0] offset;
    logic [23:0] reduce1_sum;
    logic [23:0] reduce1_carry;
    logic [23:0] reduce2_sum;
    logic [23:0] reduce2_carry;

    assign shift_a = weight_m1[2:0];
    assign enable_a = weight_m1[3];
    assign shift_b = weight_m1[6:4];
    assign enable_b = weight_m1[7];
    assign negate_b = weight_m1[7] & weight_m1[8];

    assign shifted_a_sum = {8'd0, product_sum_m1} << shift_a;
    assign shifted_a_carry = {8'd0, product_carry_m1} << shift_a;
    assign shifted_b_sum = {8'd0, product_sum_m1} << shift_b;
    assign shifted_b_carry = {8'd0, product_carry_m1} << shift_b;

    assign term_a_sum = shifted_a_sum & {24{enable_a}};
    assign term_a_carry = shifted_a_carry & {24{enable_a}};
    assign term_b_sum = (shifted_b_sum & {24{enable_b}}) ^ {2'b00, {22{negate_b}}};
    assign term_b_carry = (shifted_b_carry & {24{enable_b}}) ^ {2'b00, {22{negate_b}}};

    // Every lane adds 2^23, so a subtracted term needs no sign extension. Inverting
    // both 22-bit terms and adding 2 gives 2^23 minus the term, and the P lanes'
    // offsets of P x 2^23 vanish modulo the tree's 2^27 at P = 16 and 32.
    assign offset = {~negate_b, 21'd0, negate_b, 1'b0};

    assign reduce1_sum = count_sum(term_a_sum, term_a_carry, term_b_sum);
    assign reduce1_carry = count_carry(term_a_sum, term_a_carry, term_b_sum);
    assign reduce2_sum = count_sum(reduce1_sum, reduce1_carry, term_b_carry);
    assign reduce2_carry = count_carry(reduce1_sum, reduce1_carry, term_b_carry);

    // M2 REGISTERS
    always_ff @(posedge clk) begin
        sum_vector <= count_sum(reduce2_sum, reduce2_carry, offset);
        carry_vector <= count_carry(reduce2_sum, reduce2_carry, offset);
    end

endmodule
