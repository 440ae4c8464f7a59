// Site sequencing, row and lag counters and the shadow weight table.
module match_ctrl #(
    parameter int PRODUCTS = 32
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        site_ready,
    input  logic        site_buffer,
    output logic        site_start,
    output logic        buffer_release,
    output logic        read_buffer,
    input  logic [80:0] live_table,
    input  logic [1:0]  live_tag,
    output logic [80:0] shadow_table,
    output logic [1:0]  shadow_tag,
    output logic        image_request,
    output logic [5:0]  image_row,
    output logic        template_request,
    output logic [4:0]  template_row,
    input  logic        image_ready,
    input  logic        template_ready,
    output logic        image_load,
    output logic        image_shift,
    output logic        template_load,
    output logic        lane_half,
    output logic        array_enable,
    output logic        lag_valid,
    output logic [8:0]  lag_index,
    output logic        lag_first,
    output logic        lag_last,
    input  logic        score_released,
    input  logic        record_clear
);

    localparam int HALVES = 32 / PRODUCTS;
    localparam logic [80:0] DEFAULT_TABLE = {9'h000, 9'h009, 9'h08B, 9'h0AC, 9'h00D, 9'h0CD, 9'h1BE, 9'h19E, 9'h00E};

    // COUNTERS OF THE NEXT LAG
    logic       running;
    logic [4:0] pass_row;
    logic [4:0] lag_y;
    logic [4:0] lag_x;
    logic [8:0] lag_number;

    // OPERAND STAGE
    logic       operand_valid;
    logic       operand_half;
    logic [8:0] operand_lag;
    logic       operand_first;
    logic       operand_last;
    logic       last_half;

    // ISSUE
    logic       need_image;
    logic       need_template;
    logic       first_lag;
    logic       final_lag;
    logic       slot_free;
    logic       advance;
    logic [5:0] next_image_row;

    assign last_half = (HALVES == 1) || operand_half;
    assign need_image = (lag_x == 5'd0);
    assign need_template = need_image && (lag_y == 5'd0);
    assign first_lag = need_template && (pass_row == 5'd0);
    assign final_lag = (pass_row == 5'd31) && (lag_y == 5'd16) && (lag_x == 5'd16);
    assign slot_free = !operand_valid || last_half;

    // The first lag of a site also waits for the previous site's record to leave.
    assign advance = running && slot_free && (image_ready || !need_image) && (template_ready || !need_template) && (record_clear || !first_lag);

    assign site_start = rst_n && !running && site_ready && score_released;

    assign image_load = advance && need_image;
    assign image_shift = advance && !need_image;
    assign template_load = advance && need_template;
    assign lane_half = operand_half;

    // ROW REQUESTS
    assign next_image_row = (lag_y == 5'd16) ? {1'b0, pass_row} + 6'd1 : {1'b0, pass_row} + {1'b0, lag_y} + 6'd1;
    assign image_request = site_start || (image_load && !((pass_row == 5'd31) && (lag_y == 5'd16)));
    assign image_row = site_start ? 6'd0 : next_image_row;
    assign template_request = site_start || (template_load && (pass_row != 5'd31));
    assign template_row = site_start ? 5'd0 : pass_row + 5'd1;

    // SITE CONTROL
    logic last_row_requested;

    assign buffer_release = last_row_requested && image_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running <= 1'b0;
            read_buffer <= 1'b0;
            last_row_requested <= 1'b0;
        end else begin
            if (site_start) begin
                running <= 1'b1;
                read_buffer <= site_buffer;
            end else if (advance && final_lag) begin
                running <= 1'b0;
            end
            if (image_request && (image_row == 6'd47)) begin
                last_row_requested <= 1'b1;
            end else if (buffer_release) begin
                last_row_requested <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || site_start) begin
            pass_row <= 5'd0;
            lag_y <= 5'd0;
            lag_x <= 5'd0;
            lag_number <= 9'd0;
        end else if (advance) begin
            if (lag_x == 5'd16) begin
                lag_x <= 5'd0;
                if (lag_y == 5'd16) begin
                    lag_y <= 5'd0;
                    pass_row <= pass_row + 5'd1;
                    lag_number <= 9'd0;
                end else begin
                    lag_y <= lag_y + 5'd1;
                    lag_number <= lag_number + 9'd1;
                end
            end else begin
                lag_x <= lag_x + 5'd1;
                lag_number <= lag_number + 9'd1;
            end
        end
    end

    // OPERAND STAGE AND PIPELINE VALIDS
    logic [3:0] drain_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            operand_valid <= 1'b0;
            operand_half <= 1'b0;
            drain_valid <= 4'd0;
        end else begin
            operand_valid <= advance || (operand_valid && !last_half);
            operand_half <= !advance && operand_valid && !last_half;
            drain_valid <= {drain_valid[2:0], operand_valid};
        end
    end

    always_ff @(posedge clk) begin
        if (advance) begin
            operand_lag <= lag_number;
            operand_first <= (pass_row == 5'd0);
            operand_last <= (pass_row == 5'd31);
        end
    end

    assign array_enable = operand_valid || (drain_valid != 4'd0);

    // SCORE TAGS TO STAGE T2
    logic [2:0] tag_valid;
    logic [8:0] tag_lag [3];
    logic [2:0] tag_first;
    logic [2:0] tag_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 3'd0;
        end else begin
            tag_valid <= {tag_valid[1:0], operand_valid && last_half};
        end
    end

    always_ff @(posedge clk) begin
        tag_lag[0] <= operand_lag;
        tag_lag[1] <= tag_lag[0];
        tag_lag[2] <= tag_lag[1];
        tag_first <= {tag_first[1:0], operand_first};
        tag_last <= {tag_last[1:0], operand_last};
    end

    assign lag_valid = tag_valid[2];
    assign lag_index = tag_lag[2];
    assign lag_first = tag_first[2];
    assign lag_last = tag_last[2];

    // SHADOW WEIGHT TABLE
    logic table_clock;
    logic table_enable;

    assign table_enable = site_start || !rst_n;

    clock_gate u_table_gate (
        .clk         (clk),
        .enable      (table_enable),
        .test_enable (scan_en),
        .gated_clk   (table_clock)
    );

    always_ff @(posedge table_clock) begin
        if (!rst_n) begin
            shadow_table <= DEFAULT_TABLE;
            shadow_tag <= 2'd0;
        end else begin
            shadow_table <= live_table;
            shadow_tag <= live_tag;
        end
    end

endmodule
