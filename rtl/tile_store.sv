// One gradient buffer, three image macros and one template macro.
module tile_store (
    input  logic         clk,
    input  logic         scan_en,
    input  logic         scan_mode,

    input  logic         img_wr_en,
    input  logic [1:0]   img_wr_bank,
    input  logic [7:0]   img_wr_addr,
    input  logic [47:0]  img_wr_data,
    input  logic         tpl_wr_en,
    input  logic [7:0]   tpl_wr_addr,
    input  logic [47:0]  tpl_wr_data,

    input  logic         img_rd_en,
    input  logic [7:0]   img_rd_addr,
    input  logic         tpl_rd_en,
    input  logic [7:0]   tpl_rd_addr,

    output logic [143:0] img_rd_data,
    output logic [47:0]  tpl_rd_data
);

    // REQUEST REGISTERS
    logic [2:0]  img_enable;
    logic [2:0]  img_write;
    logic [7:0]  img_address [3];
    logic [47:0] img_data [3];
    logic        img_read;
    logic        tpl_enable;
    logic        tpl_write;
    logic        tpl_read;
    logic [7:0]  tpl_address;
    logic [47:0] tpl_data;

    always_ff @(posedge clk) begin
        for (int m = 0; m < 3; m++) begin
            img_enable[m] <= (img_wr_en & (img_wr_bank == 2'(m))) | img_rd_en;
            img_write[m] <= img_wr_en & (img_wr_bank == 2'(m));
            img_address[m] <= (img_wr_en & (img_wr_bank == 2'(m))) ? img_wr_addr : img_rd_addr;
            if (img_wr_en && img_wr_bank == 2'(m)) begin
                img_data[m] <= img_wr_data;
            end
        end
        img_read <= img_rd_en;
        tpl_enable <= tpl_wr_en | tpl_rd_en;
        tpl_read <= tpl_rd_en;
        tpl_write <= tpl_wr_en;
        tpl_address <= tpl_wr_en ? tpl_wr_addr : tpl_rd_addr;
        if (tpl_wr_en) begin
            tpl_data <= tpl_wr_data;
        end
    end

    // MACROS
    logic [47:0] img_macro_data [3];
    logic [47:0] tpl_macro_data;

    sram_sp_256x48 u_img0 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (img_enable[0]),
        .write      (img_write[0]),
        .address    (img_address[0]),
        .write_data (img_data[0]),
        .read_data  (img_macro_data[0])
    );

    sram_sp_256x48 u_img1 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (img_enable[1]),
        .write      (img_write[1]),
        .address    (img_address[1]),
        .write_data (img_data[1]),
        .read_data  (img_macro_data[1])
    );

    sram_sp_256x48 u_img2 (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (img_enable[2]),
        .write      (img_write[2]),
        .address    (img_address[2]),
        .write_data (img_data[2]),
        .read_data  (img_macro_data[2])
    );

    sram_sp_256x48 u_tpl (
        .clk        (clk),
        .scan_mode  (scan_mode),
        .enable     (tpl_enable),
        .write      (tpl_write),
        .address    (tpl_address),
        .write_data (tpl_data),
        .read_data  (tpl_macro_data)
    );

    // READ CAPTURE
    // The capture flops run on gated clocks so that DOUT reaches their D pins with no mux.
    logic img_read_done;
    logic tpl_read_done;
    logic img_capture_clock;
    logic tpl_capture_clock;

    always_ff @(posedge clk) begin
        img_read_done <= img_read;
        tpl_read_done <= tpl_read;
    end

    clock_gate u_img_capture_gate (
        .clk         (clk),
        .enable      (img_read_done),
        .test_enable (scan_en),
        .gated_clk   (img_capture_clock)
    );

    clock_gate u_tpl_capture_gate (
        .clk         (clk),
        .enable      (tpl_read_done),
        .test_enable (scan_en),
        .gated_clk   (tpl_capture_clock)
    );

    always_ff @(posedge img_capture_clock) begin
        img_rd_data <= {img_macro_data[2], img_macro_data[1], img_macro_data[0]};
    end

    always_ff @(posedge tpl_capture_clock) begin
        tpl_rd_data <= tpl_macro_data;
    end

endmodule
