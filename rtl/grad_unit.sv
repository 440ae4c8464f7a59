// Sobel gradient unit for one pixel stream, packing gradients into buffer words.
module grad_unit #(
    parameter int WIDTH = 50
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        port_rst_n,     // raw reset for the handshake flops
    input  logic        scan_en,

    input  logic [7:0]  s_tdata,
    input  logic        s_tvalid,
    output logic        s_tready,
    input  logic        s_tlast,
    input  logic [3:0]  s_tuser,

    input  logic        allow,          // a buffer is free and no error record waits
    input  logic        drop,           // the held or starting tile is dropped
    input  logic        release_tile,   // the pair is complete

    output logic        tile_start,
    output logic [2:0]  start_tag,
    output logic        tile_error,     // framing error ending a live tile
    output logic        framing_event,
    output logic        tile_live,
    output logic [2:0]  tile_tag,
    output logic        tile_done,

    output logic        write_enable,
    output logic [1:0]  write_bank,
    output logic [7:0]  write_address,
    output logic [47:0] write_data
);

    localparam int GRADIENTS = WIDTH - 2;
    localparam int WORDS = GRADIENTS / 4;

    localparam logic [2:0] WAIT = 3'd0;
    localparam logic [2:0] TILE = 3'd1;
    localparam logic [2:0] DISCARD = 3'd2;
    localparam logic [2:0] FAIL = 3'd3;
    localparam logic [2:0] DRAIN = 3'd4;
    localparam logic [2:0] DONE = 3'd5;

    // INPUT STAGE AND SKID REGISTER
    logic        in_valid;
    logic [7:0]  in_pixel;
    logic        in_last;
    logic [3:0]  in_user;
    logic        skid_valid;
    logic [7:0]  skid_pixel;
    logic        skid_last;
    logic [3:0]  skid_user;
    logic        take;
    logic        consume;
    logic        in_free;
    logic        skid_valid_next;
    logic        unit_open;

    logic [2:0]  state;
    logic [5:0]  column;
    logic [5:0]  row;
    logic        advance;

    // tready follows the unit's own stall one cycle late, so the pixels taken meanwhile wait
    // in the input and skid registers
    assign unit_open = allow & ((state == WAIT) | (state == TILE) | (state == DISCARD));
    assign take = s_tvalid & s_tready;
    assign in_free = ~in_valid | consume;

    always_comb begin
        skid_valid_next = skid_valid;
        if (in_free) begin
            skid_valid_next = 1'b0;
        end else if (take) begin
            skid_valid_next = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (!port_rst_n) begin
            in_valid <= 1'b0;
            skid_valid <= 1'b0;
            s_tready <= 1'b0;
        end else begin
            if (in_free) begin
                in_valid <= skid_valid | take;
            end
            skid_valid <= skid_valid_next;
            s_tready <= ~skid_valid_next & unit_open;
        end
    end

    always_ff @(posedge clk) begin
        if (in_free && skid_valid) begin
            in_pixel <= skid_pixel;
            in_last <= skid_last;
            in_user <= skid_user;
        end else if (in_free && take) begin
            in_pixel <= s_tdata;
            in_last <= s_tlast;
            in_user <= s_tuser;
        end
    end

    always_ff @(posedge clk) begin
        if (!in_free && take) begin
            skid_pixel <= s_tdata;
            skid_last <= s_tlast;
            skid_user <= s_tuser;
        end
    end

    // FRAMING
    logic in_tile;
    logic row_end;
    logic tile_end;
    logic bad_pixel;
    logic start_pixel;
    logic fail_step;

    assign in_tile = (state == TILE) | (state == DISCARD);
    assign advance = in_valid & allow & ((state == WAIT) | in_tile);
    assign consume = advance;
    assign row_end = (column == 6'(WIDTH - 1));
    assign tile_end = row_end & (row == 6'(WIDTH - 1));
    assign bad_pixel = in_user[0] | (in_last != row_end);
    assign start_pixel = advance & (state == WAIT) & in_user[0];
    assign fail_step = (state == FAIL) & allow;

    assign tile_start = start_pixel;
    assign start_tag = in_user[3:1];
    assign tile_error = (advance & (state == TILE) & bad_pixel) | fail_step;
    assign framing_event = (advance & (state == WAIT) & (~in_user[0] | in_last)) | (advance & in_tile & bad_pixel);
    assign tile_live = (state == TILE) | (state == FAIL) | (state == DRAIN) | (state == DONE);
    assign tile_done = (state == DONE);

    logic last_write;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state <= WAIT;
        end else begin
            case (state)
                WAIT: begin
                    if (start_pixel && drop) begin
                        state <= in_last ? WAIT : DISCARD;
                    end else if (start_pixel) begin
                        state <= in_last ? FAIL : TILE;
                    end
                end
                TILE: begin
                    if (advance && (bad_pixel || tile_end)) begin
                        state <= (bad_pixel || drop) ? WAIT : DRAIN;
                    end else if (drop) begin
                        state <= DISCARD;
                    end
                end
                DISCARD: begin
                    if (advance && (bad_pixel || tile_end)) begin
                        state <= WAIT;
                    end
                end
                FAIL: begin
                    if (fail_step || drop) begin
                        state <= WAIT;
                    end
                end
                DRAIN: begin
                    if (drop) begin
                        state <= WAIT;
                    end else if (last_write) begin
                        state <= DONE;
                    end
                end
                DONE: begin
                    if (drop || release_tile) begin
                        state <= WAIT;
                    end
                end
                default: begin
                    state <= WAIT;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (start_pixel) begin
            tile_tag <= in_user[3:1];
        end
    end

    always_ff @(posedge clk) begin
        if (start_pixel) begin
            column <= 6'd1;
            row <= 6'd0;
        end else if (advance && in_tile) begin
            column <= row_end ? 6'd0 : column + 6'd1;
            row <= row_end ? row + 6'd1 : row;
        end
    end

    // LINE BUFFERS AND WINDOW
    logic                   window_clock;
    logic [8*WIDTH-1:0]     line_above;
    logic [8*WIDTH-1:0]     line_second;
    logic [7:0]             window [3][3];   // [row][column], row 2 and column 2 newest

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (advance),
        .test_enable (scan_en),
        .gated_clk   (window_clock)
    );

    always_ff @(posedge window_clock) begin
        line_above <= {line_above[8*WIDTH-9:0], in_pixel};
        line_second <= {line_second[8*WIDTH-9:0], line_above[8*WIDTH-1 -: 8]};
    end

    always_ff @(posedge window_clock) begin
        for (int r = 0; r < 3; r++) begin
            window[r][0] <= window[r][1];
            window[r][1] <= window[r][2];
        end
        window[0][2] <= line_second[8*WIDTH-1 -: 8];
        window[1][2] <= line_above[8*WIDTH-1 -: 8];
        window[2][2] <= in_pixel;
    end

    logic window_valid;
    logic window_first;
    logic window_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            window_valid <= 1'b0;
        end else begin
            window_valid <= advance & (state == TILE) & ~bad_pixel & (column >= 6'd2) & (row >= 6'd2);
        end
    end

    always_ff @(posedge clk) begin
        window_first <= (column == 6'd2) & (row == 6'd2);
        window_last <= tile_end;
    end

    // SOBEL SUMS
    logic [9:0]         right_sum;
    logic [9:0]         left_sum;
    logic [9:0]         lower_sum;
    logic [9:0]         upper_sum;
    logic signed [10:0] gradient_x;
    logic signed [10:0] gradient_y;
    logic               sum_valid;
    logic               sum_first;
    logic               sum_last;

    assign right_sum = 10'(window[0][2]) + {1'b0, window[1][2], 1'b0} + 10'(window[2][2]);
    assign left_sum = 10'(window[0][0]) + {1'b0, window[1][0], 1'b0} + 10'(window[2][0]);
    assign lower_sum = 10'(window[2][0]) + {1'b0, window[2][1], 1'b0} + 10'(window[2][2]);
    assign upper_sum = 10'(window[0][0]) + {1'b0, window[0][1], 1'b0} + 10'(window[0][2]);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= window_valid;
        end
    end

    always_ff @(posedge clk) begin
        gradient_x <= $signed({1'b0, right_sum}) - $signed({1'b0, left_sum});
        gradient_y <= $signed({1'b0, lower_sum}) - $signed({1'b0, upper_sum});
        sum_first <= window_first;
        sum_last <= window_last;
    end

    // FOLD AND ABSOLUTE VALUES
    logic [9:0] abs_x;
    logic [9:0] abs_y;
    logic       folded_negative;
    logic       abs_valid;
    logic       abs_first;
    logic       abs_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            abs_valid <= 1'b0;
        end else begin
            abs_valid <= sum_valid;
        end
    end

    // folding negates both when gy < 0, so the folded gx is negative for gx > 0 there
    always_ff @(posedge clk) begin
        abs_x <= gradient_x[10] ? 10'(-gradient_x) : gradient_x[9:0];
        abs_y <= gradient_y[10] ? 10'(-gradient_y) : gradient_y[9:0];
        folded_negative <= gradient_y[10] ? (gradient_x > 0) : ((gradient_y != 0) & gradient_x[10]);
        abs_first <= sum_first;
        abs_last <= sum_last;
    end

    // MAGNITUDE AND ORDER
    logic [9:0] minor;
    logic [9:0] major;
    logic [7:0] magnitude;
    logic       steep;
    logic       order_negative;
    logic       order_valid;
    logic       order_first;
    logic       order_last;
    logic [10:0] abs_total;

    assign abs_total = {1'b0, abs_x} + {1'b0, abs_y};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_valid <= 1'b0;
        end else begin
            order_valid <= abs_valid;
        end
    end

    always_ff @(posedge clk) begin
        steep <= abs_y > abs_x;
        minor <= (abs_y > abs_x) ? abs_x : abs_y;
        major <= (abs_y > abs_x) ? abs_y : abs_x;
        magnitude <= abs_total[10:3];
        order_negative <= folded_negative;
        order_first <= abs_first;
        order_last <= abs_last;
    end

    // ANGLE PRODUCTS
    logic [17:0] minor_scaled;
    logic [17:0] major_51;
    logic [17:0] major_106;
    logic [17:0] major_171;
    logic        major_zero;
    logic [7:0]  product_magnitude;
    logic        product_steep;
    logic        product_negative;
    logic        product_valid;
    logic        product_first;
    logic        product_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
        end else begin
            product_valid <= order_valid;
        end
    end

    always_ff @(posedge clk) begin
        minor_scaled <= {minor, 8'd0};
        major_51 <= (18'(major) << 5) + (18'(major) << 4) + (18'(major) << 1) + 18'(major);
        major_106 <= (18'(major) << 6) + (18'(major) << 5) + (18'(major) << 3) + (18'(major) << 1);
        major_171 <= (18'(major) << 7) + (18'(major) << 5) + (18'(major) << 3) + (18'(major) << 1) + 18'(major);
        major_zero <= (major == 10'd0);
        product_magnitude <= magnitude;
        product_steep <= steep;
        product_negative <= order_negative;
        product_first <= order_first;
        product_last <= order_last;
    end

    // BIN
    logic [1:0]  sector;
    logic [2:0]  quadrant_bin;
    logic [3:0]  bin;
    logic [11:0] gradient;
    logic        gradient_valid;
    logic        gradient_first;
    logic        gradient_last;

    assign sector = 2'(minor_scaled >= major_51) + 2'(minor_scaled >= major_106) + 2'(minor_scaled >= major_171);
    assign quadrant_bin = product_steep ? 3'd7 - 3'(sector) : 3'(sector);
    assign bin = product_negative ? 4'd15 - 4'(quadrant_bin) : 4'(quadrant_bin);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            gradient_valid <= 1'b0;
        end else begin
            gradient_valid <= product_valid;
        end
    end

    always_ff @(posedge clk) begin
        gradient <= {major_zero ? 4'd0 : bin, product_magnitude};
        gradient_first <= product_first;
        gradient_last <= product_last;
    end

    // WORD PACKING
    logic [1:0]  lane;
    logic [3:0]  word;
    logic [1:0]  bank;
    logic [1:0]  bank_row;
    logic [5:0]  gradient_row;
    logic [35:0] partial_word;
    logic [1:0]  lane_now;
    logic [3:0]  word_now;
    logic [1:0]  bank_now;
    logic [1:0]  bank_row_now;
    logic [5:0]  row_now;
    logic        word_complete;

    assign lane_now = gradient_first ? 2'd0 : lane;
    assign word_now = gradient_first ? 4'd0 : word;
    assign bank_now = gradient_first ? 2'd0 : bank;
    assign bank_row_now = gradient_first ? 2'd0 : bank_row;
    assign row_now = gradient_first ? 6'd0 : gradient_row;
    assign word_complete = gradient_valid & (lane_now == 2'd3);

    always_ff @(posedge clk) begin
        if (gradient_valid) begin
            partial_word <= {gradient, partial_word[35:12]};
            lane <= lane_now + 2'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (word_complete) begin
            if (word_now == 4'(WORDS - 1)) begin
                word <= 4'd0;
                bank <= 2'd0;
                bank_row <= 2'd0;
                gradient_row <= row_now + 6'd1;
            end else begin
                word <= word_now + 4'd1;
                bank <= (bank_now == 2'd2) ? 2'd0 : bank_now + 2'd1;
                bank_row <= (bank_now == 2'd2) ? bank_row_now + 2'd1 : bank_row_now;
                gradient_row <= row_now;
            end
        end else if (gradient_valid) begin
            word <= word_now;
            bank <= bank_now;
            bank_row <= bank_row_now;
            gradient_row <= row_now;
        end
    end

    // WRITE REQUEST
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_enable <= 1'b0;
            last_write <= 1'b0;
        end else begin
            write_enable <= word_complete;
            last_write <= word_complete & gradient_last;
        end
    end

    always_ff @(posedge clk) begin
        if (word_complete) begin
            write_data <= {gradient, partial_word};
            if (WIDTH == 50) begin
                write_bank <= bank_now;
                write_address <= {row_now, bank_row_now};
            end else begin
                write_bank <= 2'd0;
                write_address <= {row_now[4:0], word_now[2:0]};
            end
        end
    end

endmodule
