// Running argmax, neighbour reads, parabola fits and the result record.
module peak_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,     // raw reset for the result valid flop
    input  logic        site_start,
    input  logic [2:0]  site_tag,
    input  logic        score_valid,
    input  logic [8:0]  score_lag,
    input  logic        score_last,
    input  logic [31:0] score_value,
    output logic        neighbour_read,
    output logic [7:0]  neighbour_address,
    output logic        neighbour_parity,
    input  logic [31:0] neighbour_score,
    output logic        score_released,
    output logic        record_clear,
    input  logic        error_valid,
    input  logic [2:0]  error_tag,
    output logic        error_taken,
    output logic        peak_idle,
    output logic [63:0] m_res_tdata,
    output logic        m_res_tvalid,
    output logic [4:0]  m_res_tuser,
    input  logic        m_res_tready,
    output logic [15:0] site_count
);

    localparam logic [4:0] PHASE_SLOPE = 5'd7;
    localparam logic [4:0] PHASE_NUMERATOR = 5'd8;
    localparam logic [4:0] PHASE_RECORD = 5'd18;

    // CARRY-SELECT ADDER
    function automatic logic [36:0] split_add(logic [35:0] a, logic [35:0] b, logic carry);
        logic [12:0] low;
        logic [12:0] middle;
        logic [12:0] middle_carry;
        logic [12:0] high;
        logic [12:0] high_carry;
        logic [12:0] middle_sum;
        low = {1'b0, a[11:0]} + {1'b0, b[11:0]} + {12'd0, carry};
        middle = {1'b0, a[23:12]} + {1'b0, b[23:12]};
        middle_carry = {1'b0, a[23:12]} + {1'b0, b[23:12]} + 13'd1;
        high = {1'b0, a[35:24]} + {1'b0, b[35:24]};
        high_carry = {1'b0, a[35:24]} + {1'b0, b[35:24]} + 13'd1;
        middle_sum = low[12] ? middle_carry : middle;
        split_add = {middle_sum[12] ? high_carry : high, middle_sum[11:0], low[11:0]};
    endfunction

    // SCORE INPUT
    // The written scores come a long way from the score unit and are registered first.
    logic        seen_valid;
    logic [8:0]  seen_lag;
    logic        seen_last;
    logic [31:0] seen_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            seen_valid <= 1'b0;
        end else begin
            seen_valid <= score_valid;
        end
    end

    always_ff @(posedge clk) begin
        seen_lag <= score_lag;
        seen_last <= score_last;
        seen_value <= score_value;
    end

    // RUNNING ARGMAX
    logic        final_write;
    logic        greater;
    logic [36:0] compare;
    logic [4:0]  position_x;
    logic [4:0]  position_y;
    logic [4:0]  next_x;
    logic [4:0]  next_y;
    logic [31:0] best_score;
    logic [8:0]  best_lag;
    logic [4:0]  best_x;
    logic [4:0]  best_y;

    assign final_write = seen_valid && seen_last && (seen_lag == 9'd288);
    assign compare = split_add({4'd0, best_score}, {4'd0, ~seen_value}, 1'b1);
    assign greater = !compare[32];
    assign position_x = (seen_lag == 9'd0) ? 5'd0 : next_x;
    assign position_y = (seen_lag == 9'd0) ? 5'd0 : next_y;

    // pass 31 writes arrive in lag order, so two counters give dx and dy
    always_ff @(posedge clk) begin
        if (seen_valid && seen_last) begin
            if ((seen_lag == 9'd0) || greater) begin
                best_score <= seen_value;
                best_lag <= seen_lag;
                best_x <= position_x;
                best_y <= position_y;
            end
            if (position_x == 5'd16) begin
                next_x <= 5'd0;
                next_y <= position_y + 5'd1;
            end else begin
                next_x <= position_x + 5'd1;
                next_y <= position_y;
            end
        end
    end

    // SITE AND FIT STATE
    logic       armed;
    logic [2:0] armed_tag;
    logic       post_active;
    logic [4:0] post_phase;
    logic [2:0] post_tag;
    logic       record_load;
    logic       record_accept;

    // A record loads only into an empty output register, so m_res_tready reaches the valid
    // flag and the handshake count but no record bit.
    assign record_accept = !m_res_tvalid;
    assign record_load = post_active && (post_phase == PHASE_RECORD) && record_accept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            armed <= 1'b0;
            post_active <= 1'b0;
            post_phase <= 5'd0;
        end else begin
            if (site_start) begin
                armed <= 1'b1;
            end else if (final_write) begin
                armed <= 1'b0;
            end
            if (final_write) begin
                post_active <= 1'b1;
                post_phase <= 5'd0;
            end else if (record_load) begin
                post_active <= 1'b0;
            end else if (post_active && (post_phase != PHASE_RECORD)) begin
                post_phase <= post_phase + 5'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (site_start) begin
            armed_tag <= site_tag;
        end
        if (final_write) begin
            post_tag <= armed_tag;
        end
    end

    // A new site may start once the neighbours have been read, and its first lag waits
    // until no record of an older site is left in the unit. The release is registered
    // from the unit's next state, so that it leaves the unit from a flop and has a
    // whole cycle to reach the template read port across the macro strip.
    logic       armed_next;
    logic       post_active_next;
    logic [4:0] post_phase_next;

    assign armed_next = site_start || (armed && !final_write);
    assign post_active_next = final_write || (post_active && !record_load);
    assign post_phase_next = final_write ? 5'd0 : (post_active && !record_load && (post_phase != PHASE_RECORD)) ? post_phase + 5'd1 : post_phase;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            score_released <= 1'b1;
        end else begin
            score_released <= !armed_next && !(post_active_next && (post_phase_next < 5'd4));
        end
    end

    assign record_clear = !post_active && !m_res_tvalid;
    assign peak_idle = !armed && !post_active && !m_res_tvalid;
    assign error_taken = error_valid && peak_idle && !site_start;

    // NEIGHBOUR READS
    logic [8:0] neighbour_offset;
    logic [8:0] neighbour_lag;

    always_comb begin
        case (post_phase[1:0])
            2'd0: neighbour_offset = 9'h1FF;
            2'd1: neighbour_offset = 9'd1;
            2'd2: neighbour_offset = 9'h1EF;
            default: neighbour_offset = 9'd17;
        endcase
    end

    assign neighbour_lag = best_lag + neighbour_offset;
    assign neighbour_read = post_active && (post_phase < 5'd4);
    assign neighbour_address = neighbour_lag[8:1];
    assign neighbour_parity = !best_lag[0];

    // x minus, x plus, y minus and y plus arrive in phases 3 to 6
    logic [31:0] neighbours [4];

    always_ff @(posedge clk) begin
        neighbours[3] <= neighbour_score;
        neighbours[2] <= neighbours[3];
        neighbours[1] <= neighbours[2];
        neighbours[0] <= neighbours[1];
    end

    // PARABOLA FITS
    logic [33:0] curvature_x;
    logic [33:0] curvature_y;
    logic [32:0] drop_x;
    logic [32:0] drop_y;
    logic [35:0] partial_x;
    logic [35:0] partial_y;
    logic [8:0]  numerator_low_x;
    logic [8:0]  numerator_low_y;
    logic [8:0]  quotient_x;
    logic [8:0]  quotient_y;
    logic [36:0] curvature_sum_x;
    logic [36:0] curvature_sum_y;
    logic [36:0] drop_sum_x;
    logic [36:0] drop_sum_y;
    logic [36:0] partial_sum_x;
    logic [36:0] partial_sum_y;
    logic [35:0] trial_x;
    logic [35:0] trial_y;
    logic [35:0] divisor_x;
    logic [35:0] divisor_y;
    logic [36:0] difference_x;
    logic [36:0] difference_y;
    logic        divide_step;

    // D = 2 s0 - sm - sp as 2 s0 + ~sm + ~sp + 2 through one row of 3:2 counters
    function automatic logic [36:0] curvature_of(logic [31:0] best, logic [31:0] minus, logic [31:0] plus);
        logic [35:0] a;
        logic [35:0] b;
        logic [35:0] c;
        logic [35:0] majority;
        a = {3'd0, best, 1'b0};
        b = ~{4'd0, minus};
        c = ~{4'd0, plus};
        majority = (a & b) | (a & c) | (b & c);
        curvature_of = split_add(a ^ b ^ c, {majority[34:0], 1'b1}, 1'b1);
    endfunction

    assign curvature_sum_x = curvature_of(best_score, neighbours[0], neighbours[1]);
    assign curvature_sum_y = curvature_of(best_score, neighbours[2], neighbours[3]);
    assign drop_sum_x = split_add({4'd0, best_score}, ~{4'd0, neighbours[0]}, 1'b1);
    assign drop_sum_y = split_add({4'd0, best_score}, ~{4'd0, neighbours[2]}, 1'b1);
    assign partial_sum_x = split_add({3'd0, drop_x}, {11'd0, curvature_x[33:9]}, 1'b0);
    assign partial_sum_y = split_add({3'd0, drop_y}, {11'd0, curvature_y[33:9]}, 1'b0);

    // Non-restoring steps add 2 D back after a negative remainder instead of restoring
    // it, so no select follows the adder. The quotient bit is 1 for a remainder >= 0.
    assign trial_x = {partial_x[34:0], numerator_low_x[8]};
    assign trial_y = {partial_y[34:0], numerator_low_y[8]};
    assign divisor_x = {1'b0, curvature_x, 1'b0} ^ {36{!partial_x[35]}};
    assign divisor_y = {1'b0, curvature_y, 1'b0} ^ {36{!partial_y[35]}};
    assign difference_x = split_add(trial_x, divisor_x, !partial_x[35]);
    assign difference_y = split_add(trial_y, divisor_y, !partial_y[35]);
    assign divide_step = (post_phase > PHASE_NUMERATOR) && (post_phase < PHASE_RECORD);

    always_ff @(posedge clk) begin
        if (post_phase == PHASE_SLOPE) begin
            curvature_x <= curvature_sum_x[33:0];
            drop_x <= drop_sum_x[32:0];
            curvature_y <= curvature_sum_y[33:0];
            drop_y <= drop_sum_y[32:0];
        end

        // The numerator 256 (sp - sm) + 257 D equals 512 (s0 - sm) + D, and its
        // upper part is the first partial remainder of a long division by 2 D.
        if (post_phase == PHASE_NUMERATOR) begin
            partial_x <= partial_sum_x[35:0];
            numerator_low_x <= curvature_x[8:0];
            partial_y <= partial_sum_y[35:0];
            numerator_low_y <= curvature_y[8:0];
        end

        if (divide_step) begin
            partial_x <= difference_x[35:0];
            partial_y <= difference_y[35:0];
            numerator_low_x <= {numerator_low_x[7:0], 1'b0};
            numerator_low_y <= {numerator_low_y[7:0], 1'b0};
            quotient_x <= {quotient_x[7:0], !difference_x[35]};
            quotient_y <= {quotient_y[7:0], !difference_y[35]};
        end
    end

    // RECORD
    logic       edge_x;
    logic       edge_y;
    logic [7:0] offset_x;
    logic [7:0] offset_y;
    logic [7:0] fraction_x;
    logic [7:0] fraction_y;

    assign edge_x = (best_x == 5'd0) || (best_x == 5'd16);
    assign edge_y = (best_y == 5'd0) || (best_y == 5'd16);

    // A fraction of +128 is sent as the next offset with -128.
    always_comb begin
        offset_x = {3'd0, best_x} - 8'd8;
        fraction_x = {~quotient_x[7], quotient_x[6:0]};
        if (edge_x) begin
            fraction_x = 8'd0;
        end else if (quotient_x[8]) begin
            offset_x = {3'd0, best_x} - 8'd7;
            fraction_x = 8'h80;
        end
    end

    always_comb begin
        offset_y = {3'd0, best_y} - 8'd8;
        fraction_y = {~quotient_y[7], quotient_y[6:0]};
        if (edge_y) begin
            fraction_y = 8'd0;
        end else if (quotient_y[8]) begin
            offset_y = {3'd0, best_y} - 8'd7;
            fraction_y = 8'h80;
        end
    end

    // RESULT STREAM
    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            m_res_tvalid <= 1'b0;
        end else if (record_load || error_taken) begin
            m_res_tvalid <= 1'b1;
        end else if (m_res_tready) begin
            m_res_tvalid <= 1'b0;
        end
    end

    // the count follows the handshake a cycle late, so m_res_tready only meets one gate before a flop here
    logic record_taken;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            record_taken <= 1'b0;
        end else begin
            record_taken <= m_res_tvalid & m_res_tready;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            site_count <= 16'd0;
        end else if (record_taken) begin
            site_count <= site_count + 16'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (record_load) begin
            m_res_tdata <= {best_score, fraction_y, fraction_x, offset_y, offset_x};
            m_res_tuser <= {post_tag, 1'b0, edge_x || edge_y};
        end else if (error_taken) begin
            m_res_tdata <= 64'd0;
            m_res_tuser <= {error_tag, 2'b10};
        end
    end

endmodule
