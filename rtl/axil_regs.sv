// AXI4-Lite register slave with the weight tables, control and status.
module axil_regs #(
    parameter int PRODUCTS = 32
) (
    input  logic        axil_clk,
    input  logic        axil_rst_n,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic [11:0] s_axil_awaddr,
    input  logic        s_axil_awvalid,
    output logic        s_axil_awready,
    input  logic [31:0] s_axil_wdata,
    input  logic [3:0]  s_axil_wstrb,
    input  logic        s_axil_wvalid,
    output logic        s_axil_wready,
    output logic [1:0]  s_axil_bresp,
    output logic        s_axil_bvalid,
    input  logic        s_axil_bready,
    input  logic [11:0] s_axil_araddr,
    input  logic        s_axil_arvalid,
    output logic        s_axil_arready,
    output logic [31:0] s_axil_rdata,
    output logic [1:0]  s_axil_rresp,
    output logic        s_axil_rvalid,
    input  logic        s_axil_rready,

    output logic [80:0] live_table,
    output logic [1:0]  live_tag,
    input  logic [1:0]  shadow_tag,
    input  logic [15:0] site_count,
    input  logic        cam_framing_toggle,
    input  logic        ren_framing_toggle,
    input  logic        tag_mismatch_toggle
);

    localparam logic [80:0] DEFAULT_TABLE = {9'h000, 9'h009, 9'h08B, 9'h0AC, 9'h00D, 9'h0CD, 9'h1BE, 9'h19E, 9'h00E};
    localparam logic [31:0] BLOCK_ID = 32'h414C4E01;
    localparam logic [1:0] OKAY = 2'b00;
    localparam logic [1:0] SLVERR = 2'b10;

    // WRITE CHANNELS
    logic        address_held;
    logic [9:0]  write_word;
    logic        data_held;
    logic [31:0] write_value;
    logic        address_take;
    logic        data_take;
    logic        write_now;
    logic        address_held_next;
    logic        data_held_next;
    logic        bvalid_next;

    assign address_take = s_axil_awvalid & s_axil_awready;
    assign data_take = s_axil_wvalid & s_axil_wready;
    assign write_now = address_held & data_held;
    assign address_held_next = ~write_now & (address_held | address_take);
    assign data_held_next = ~write_now & (data_held | data_take);
    assign bvalid_next = write_now | (s_axil_bvalid & ~s_axil_bready);

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            address_held <= 1'b0;
            data_held <= 1'b0;
            s_axil_bvalid <= 1'b0;
            s_axil_awready <= 1'b0;
            s_axil_wready <= 1'b0;
        end else begin
            address_held <= address_held_next;
            data_held <= data_held_next;
            s_axil_bvalid <= bvalid_next;
            s_axil_awready <= ~address_held_next & ~bvalid_next;
            s_axil_wready <= ~data_held_next & ~bvalid_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (address_take) begin
            write_word <= s_axil_awaddr[11:2];
        end
        if (data_take) begin
            write_value <= s_axil_wdata;
        end
    end

    // WRITE DECODE
    logic [3:0] weight_index;
    logic       weight_word;
    logic [7:0] term_a;
    logic [7:0] term_b;
    logic [8:0] weight_value;
    logic       weight_legal;
    logic       weight_write;
    logic       commit;
    logic       status_write;
    logic       write_okay;

    assign weight_index = 4'(write_word - 10'h010);
    assign weight_word = (write_word >= 10'h010) & (write_word <= 10'h018);
    assign term_a = write_value[3] ? 8'(1) << write_value[2:0] : 8'd0;
    assign term_b = write_value[7] ? 8'(1) << write_value[6:4] : 8'd0;
    assign weight_value = write_value[8] ? 9'(term_a) - 9'(term_b) : 9'(term_a) + 9'(term_b);
    assign weight_legal = (write_value[2:0] != 3'd7) & (write_value[6:4] != 3'd7) & ~weight_value[8] & (weight_value <= 9'd64);
    assign weight_write = write_now & weight_word & weight_legal;
    assign commit = write_now & (write_word == 10'h002) & write_value[0];
    assign status_write = write_now & (write_word == 10'h003);
    assign write_okay = (write_word == 10'h002) | (write_word == 10'h003) | (weight_word & weight_legal);

    always_ff @(posedge axil_clk) begin
        if (write_now) begin
            s_axil_bresp <= write_okay ? OKAY : SLVERR;
        end
    end

    // WEIGHT TABLES
    logic        staging_clock;
    logic        live_clock;
    logic [80:0] staging_table;
    logic [1:0]  commit_tag;

    clock_gate u_staging_gate (
        .clk         (axil_clk),
        .enable      (weight_write | ~axil_rst_n),
        .test_enable (scan_en),
        .gated_clk   (staging_clock)
    );

    clock_gate u_live_gate (
        .clk         (axil_clk),
        .enable      (commit | ~axil_rst_n),
        .test_enable (scan_en),
        .gated_clk   (live_clock)
    );

    always_ff @(posedge staging_clock) begin
        if (!axil_rst_n) begin
            staging_table <= DEFAULT_TABLE;
        end else if (weight_write) begin
            for (int d = 0; d < 9; d++) begin
                if (weight_index == 4'(d)) begin
                    staging_table[9*d +: 9] <= write_value[8:0];
                end
            end
        end
    end

    // a commit takes the lowest tag from 1 to 3 that neither the live nor the shadow table holds
    assign commit_tag = ((live_tag != 2'd1) & (shadow_tag != 2'd1)) ? 2'd1 : (((live_tag != 2'd2) & (shadow_tag != 2'd2)) ? 2'd2 : 2'd3);

    always_ff @(posedge live_clock) begin
        if (!axil_rst_n) begin
            live_table <= DEFAULT_TABLE;
            live_tag <= 2'd0;
        end else if (commit) begin
            live_table <= staging_table;
            live_tag <= commit_tag;
        end
    end

    // STATUS FLAGS
    logic [2:0] toggle_in;
    logic [2:0] toggle_seen;
    logic [2:0] flag_event;
    logic [2:0] flags;

    // the receiver follows the sender during either reset, so a reset alone makes no event
    assign toggle_in = {tag_mismatch_toggle, ren_framing_toggle, cam_framing_toggle};
    assign flag_event = (toggle_in ^ toggle_seen) & {3{rst_n}};

    always_ff @(posedge axil_clk) begin
        toggle_seen <= toggle_in;
    end

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            flags <= 3'b000;
        end else begin
            flags <= flag_event | (flags & ~({3{status_write}} & write_value[3:1]));
        end
    end

    // READ CHANNEL
    logic       read_held;
    logic [9:0] read_word;
    logic       read_now;
    logic       rvalid_next;
    logic       read_held_next;
    logic [31:0] read_value;
    logic        read_okay;
    logic [3:0]  read_index;

    assign read_now = read_held;
    assign read_held_next = ~read_now & (read_held | (s_axil_arvalid & s_axil_arready));
    assign rvalid_next = read_now | (s_axil_rvalid & ~s_axil_rready);
    assign read_index = 4'(read_word - 10'h010);

    always_ff @(posedge axil_clk) begin
        if (!axil_rst_n) begin
            read_held <= 1'b0;
            s_axil_rvalid <= 1'b0;
            s_axil_arready <= 1'b0;
        end else begin
            read_held <= read_held_next;
            s_axil_rvalid <= rvalid_next;
            s_axil_arready <= ~read_held_next & ~rvalid_next;
        end
    end

    always_ff @(posedge axil_clk) begin
        if (s_axil_arvalid && s_axil_arready) begin
            read_word <= s_axil_araddr[11:2];
        end
    end

    always_comb begin
        read_value = 32'd0;
        read_okay = 1'b1;
        case (read_word)
            10'h000: read_value = BLOCK_ID;
            10'h001: read_value = {16'd0, 8'd17, 8'(PRODUCTS)};
            10'h002: read_value = 32'd0;
            10'h003: read_value = {28'd0, flags, live_tag != shadow_tag};
            10'h004: read_value = {16'd0, site_count};
            10'h010, 10'h011, 10'h012, 10'h013, 10'h014, 10'h015, 10'h016, 10'h017, 10'h018: begin
                for (int d = 0; d < 9; d++) begin
                    if (read_index == 4'(d)) begin
                        read_value = {23'd0, staging_table[9*d +: 9]};
                    end
                end
            end
            default: read_okay = 1'b0;
        endcase
    end

    always_ff @(posedge axil_clk) begin
        if (read_now) begin
            s_axil_rdata <= read_value;
            s_axil_rresp <= read_okay ? OKAY : SLVERR;
        end
    end

endmodule
