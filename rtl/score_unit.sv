// Read-modify-write of the lag scores in the even and odd score macros.
module score_unit (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        lag_valid,
    input  logic [8:0]  lag_index,
    input  logic        lag_first,
    input  logic        lag_last,
    input  logic [26:0] partial_sum,
    input  logic        neighbour_read,
    input  logic [7:0]  neighbour_address,
    input  logic        neighbour_parity,
    output logic [31:0] neighbour_score,
    output logic        score_valid,
    output logic [8:0]  score_lag,
    output logic        score_last,
    output logic [31:0] score_value,
    output logic        even_read_enable,
    output logic [7:0]  even_read_address,
    input  logic [31:0] even_read_data,
    output logic        even_write_enable,
    output logic [7:0]  even_write_address,
    output logic [31:0] even_write_data,
    output logic        odd_read_enable,
    output logic [7:0]  odd_read_address,
    input  logic [31:0] odd_read_data,
    output logic        odd_write_enable,
    output logic [7:0]  odd_write_address,
    output logic [31:0] odd_write_data
);

    // STAGE C READ REQUEST
    logic       read_old;
    logic       c_valid;
    logic [8:0] c_lag;
    logic       c_first;
    logic       c_last;

    assign read_old = lag_valid && !lag_first;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            c_valid <= 1'b0;
            even_read_enable <= 1'b0;
            odd_read_enable <= 1'b0;
        end else begin
            c_valid <= lag_valid;
            even_read_enable <= (read_old && !lag_index[0]) || (neighbour_read && !neighbour_parity);
            odd_read_enable <= (read_old && lag_index[0]) || (neighbour_read && neighbour_parity);
        end
    end

    // the peak unit reads only after the last write of a site, so its reads never meet a lag
    always_ff @(posedge clk) begin
        c_lag <= lag_index;
        c_first <= lag_first;
        c_last <= lag_last;
        even_read_address <= neighbour_read ? neighbour_address : lag_index[8:1];
        odd_read_address <= neighbour_read ? neighbour_address : lag_index[8:1];
    end

    // OLD SCORE CAPTURE
    logic [31:0] captured_even;
    logic [31:0] captured_odd;
    logic [2:0]  parity_pipe;

    always_ff @(posedge clk) begin
        captured_even <= even_read_data;
        captured_odd <= odd_read_data;
        parity_pipe <= {parity_pipe[1:0], neighbour_parity};
    end

    assign neighbour_score = parity_pipe[2] ? captured_odd : captured_even;

    // STAGE X TRANSPORT
    logic       x_valid;
    logic [8:0] x_lag;
    logic       x_first;
    logic       x_last;
    logic [26:0] transported_sum;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            x_valid <= 1'b0;
        end else begin
            x_valid <= c_valid;
        end
    end

    always_ff @(posedge clk) begin
        x_lag <= c_lag;
        x_first <= c_first;
        x_last <= c_last;
        transported_sum <= partial_sum;
    end

    // STAGE A ADD
    logic        a_valid;
    logic [8:0]  a_lag;
    logic        a_first;
    logic        a_last;
    logic [31:0] old_score;
    logic [31:0] new_score;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            a_valid <= 1'b0;
        end else begin
            a_valid <= x_valid;
        end
    end

    always_ff @(posedge clk) begin
        a_lag <= x_lag;
        a_first <= x_first;
        a_last <= x_last;
    end

    logic [16:0] low_sum;
    logic [15:0] high_sum;
    logic [15:0] high_sum_carry;

    assign old_score = a_first ? 32'd0 : (a_lag[0] ? captured_odd : captured_even);

    // carry-select halves keep the add short behind the capture flops
    assign low_sum = {1'b0, old_score[15:0]} + {1'b0, transported_sum[15:0]};
    assign high_sum = old_score[31:16] + {5'd0, transported_sum[26:16]};
    assign high_sum_carry = old_score[31:16] + {5'd0, transported_sum[26:16]} + 16'd1;
    assign new_score = {low_sum[16] ? high_sum_carry : high_sum, low_sum[15:0]};

    // STAGE W WRITE
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            score_valid <= 1'b0;
            even_write_enable <= 1'b0;
            odd_write_enable <= 1'b0;
        end else begin
            score_valid <= a_valid;
            even_write_enable <= a_valid && !a_lag[0];
            odd_write_enable <= a_valid && a_lag[0];
        end
    end

    always_ff @(posedge clk) begin
        score_lag <= a_lag;
        score_last <= a_last;
        write_address <= a_lag[8:1];
        write_data <= new_score;
    end

    assign score_value = write_data;
    assign even_write_address = write_address;
    assign even_write_data = write_data;
    assign odd_write_address = write_address;
    assign odd_write_data = write_data;

endmodule
