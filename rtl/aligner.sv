// Edge-gradient aligner of camera tiles to rendered layout tiles.
module aligner #(
    parameter int PRODUCTS = 16
) (
    input  logic        clk,
    input  logic        axil_clk,
    input  logic        rst_n,
    input  logic        axil_rst_n,

    input  logic [7:0]  s_cam_tdata,
    input  logic        s_cam_tvalid,
    output logic        s_cam_tready,
    input  logic        s_cam_tlast,
    input  logic [3:0]  s_cam_tuser,

    input  logic [7:0]  s_ren_tdata,
    input  logic        s_ren_tvalid,
    output logic        s_ren_tready,
    input  logic        s_ren_tlast,
    input  logic [3:0]  s_ren_tuser,

    output logic [63:0] m_res_tdata,
    output logic        m_res_tvalid,
    input  logic        m_res_tready,
    output logic [4:0]  m_res_tuser,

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

    input  logic        scan_en,
    input  logic        scan_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out
);

    // chains are stitched after synthesis
    assign scan_out = '0;

    // CORE RESET
    // The core's control state takes rst_n from one flop at the pin, a cycle late, so that the
    // reset has a whole cycle to cross the die. The stream handshake flops keep rst_n itself,
    // so the ports still follow it at once.
    logic core_rst_n;

    always_ff @(posedge clk) begin
        core_rst_n <= rst_n;
    end

    // GRADIENT UNITS
    logic        stream_allow;
    logic        cam_drop;
    logic        pair_complete;
    logic        cam_start;
    logic [2:0]  cam_start_tag;
    logic        cam_error;
    logic        cam_framing;
    logic        cam_live;
    logic [2:0]  cam_tag;
    logic        cam_done;
    logic        cam_write_enable;
    logic [1:0]  cam_write_bank;
    logic [7:0]  cam_write_address;
    logic [47:0] cam_write_data;

    logic        ren_drop;
    logic        ren_start;
    logic [2:0]  ren_start_tag;
    logic        ren_error;
    logic        ren_framing;
    logic        ren_live;
    logic [2:0]  ren_tag;
    logic        ren_done;
    logic        ren_write_enable;
    logic [1:0]  ren_write_bank;
    logic [7:0]  ren_write_address;
    logic [47:0] ren_write_data;

    grad_unit #(
        .WIDTH (50)
    ) u_cam (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .s_tdata       (s_cam_tdata),
        .s_tvalid      (s_cam_tvalid),
        .s_tready      (s_cam_tready),
        .s_tlast       (s_cam_tlast),
        .s_tuser       (s_cam_tuser),
        .allow         (stream_allow),
        .drop          (cam_drop),
        .release_tile  (pair_complete),
        .tile_start    (cam_start),
        .start_tag     (cam_start_tag),
        .tile_error    (cam_error),
        .framing_event (cam_framing),
        .tile_live     (cam_live),
        .tile_tag      (cam_tag),
        .tile_done     (cam_done),
        .write_enable  (cam_write_enable),
        .write_bank    (cam_write_bank),
        .write_address (cam_write_address),
        .write_data    (cam_write_data)
    );

    grad_unit #(
        .WIDTH (34)
    ) u_ren (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .port_rst_n    (rst_n),
        .scan_en       (scan_en),
        .s_tdata       (s_ren_tdata),
        .s_tvalid      (s_ren_tvalid),
        .s_tready      (s_ren_tready),
        .s_tlast       (s_ren_tlast),
        .s_tuser       (s_ren_tuser),
        .allow         (stream_allow),
        .drop          (ren_drop),
        .release_tile  (pair_complete),
        .tile_start    (ren_start),
        .start_tag     (ren_start_tag),
        .tile_error    (ren_error),
        .framing_event (ren_framing),
        .tile_live     (ren_live),
        .tile_tag      (ren_tag),
        .tile_done     (ren_done),
        .write_enable  (ren_write_enable),
        .write_bank    (ren_write_bank),
        .write_address (ren_write_address),
        .write_data    (ren_write_data)
    );

    // BUFFER CONTROL
    logic        fill_buffer;
    logic        site_ready;
    logic        site_buffer;
    logic [2:0]  site_tag;
    logic        site_start;
    logic        buffer_release;
    logic        read_buffer;
    logic        error_valid;
    logic [2:0]  error_tag;
    logic        error_taken;
    logic        peak_idle;
    logic        cam_framing_toggle;
    logic        ren_framing_toggle;
    logic        tag_mismatch_toggle;

    store_ctrl u_store_ctrl (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .cam_start           (cam_start),
        .cam_start_tag       (cam_start_tag),
        .cam_error           (cam_error),
        .cam_framing         (cam_framing),
        .cam_live            (cam_live),
        .cam_tag             (cam_tag),
        .cam_done            (cam_done),
        .cam_drop            (cam_drop),
        .ren_start           (ren_start),
        .ren_start_tag       (ren_start_tag),
        .ren_error           (ren_error),
        .ren_framing         (ren_framing),
        .ren_live            (ren_live),
        .ren_tag             (ren_tag),
        .ren_done            (ren_done),
        .ren_drop            (ren_drop),
        .allow               (stream_allow),
        .pair_complete       (pair_complete),
        .fill_buffer         (fill_buffer),
        .site_ready          (site_ready),
        .site_buffer         (site_buffer),
        .site_tag            (site_tag),
        .site_start          (site_start),
        .buffer_release      (buffer_release),
        .error_valid         (error_valid),
        .error_tag           (error_tag),
        .error_taken         (error_taken),
        .peak_idle           (peak_idle),
        .cam_framing_toggle  (cam_framing_toggle),
        .ren_framing_toggle  (ren_framing_toggle),
        .tag_mismatch_toggle (tag_mismatch_toggle)
    );

    // BUFFERS
    logic         img_rd_en;
    logic [7:0]   img_rd_addr;
    logic         tpl_rd_en;
    logic [7:0]   tpl_rd_addr;
    logic [143:0] store0_img_rd_data;
    logic [47:0]  store0_tpl_rd_data;
    logic [143:0] store1_img_rd_data;
    logic [47:0]  store1_tpl_rd_data;
    logic [143:0] img_rd_data;
    logic [47:0]  tpl_rd_data;

    tile_store u_store0 (
        .clk         (clk),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .img_wr_en   (cam_write_enable & ~fill_buffer),
        .img_wr_bank (cam_write_bank),
        .img_wr_addr (cam_write_address),
        .img_wr_data (cam_write_data),
        .tpl_wr_en   (ren_write_enable & ~fill_buffer),
        .tpl_wr_addr (ren_write_address),
        .tpl_wr_data (ren_write_data),
        .img_rd_en   (img_rd_en & ~read_buffer),
        .img_rd_addr (img_rd_addr),
        .tpl_rd_en   (tpl_rd_en & ~read_buffer),
        .tpl_rd_addr (tpl_rd_addr),
        .img_rd_data (store0_img_rd_data),
        .tpl_rd_data (store0_tpl_rd_data)
    );

    tile_store u_store1 (
        .clk         (clk),
        .scan_en     (scan_en),
        .scan_mode   (scan_mode),
        .img_wr_en   (cam_write_enable & fill_buffer),
        .img_wr_bank (cam_write_bank),
        .img_wr_addr (cam_write_address),
        .img_wr_data (cam_write_data),
        .tpl_wr_en   (ren_write_enable & fill_buffer),
        .tpl_wr_addr (ren_write_address),
        .tpl_wr_data (ren_write_data),
        .img_rd_en   (img_rd_en & read_buffer),
        .img_rd_addr (img_rd_addr),
        .tpl_rd_en   (tpl_rd_en & read_buffer),
        .tpl_rd_addr (tpl_rd_addr),
        .img_rd_data (store1_img_rd_data),
        .tpl_rd_data (store1_tpl_rd_data)
    );

    assign img_rd_data = read_buffer ? store1_img_rd_data : store0_img_rd_data;
    assign tpl_rd_data = read_buffer ? store1_tpl_rd_data : store0_tpl_rd_data;

    // MATCHING
    logic         image_request;
    logic [5:0]   image_row;
    logic         image_ready;
    logic         template_request;
    logic [4:0]   template_row;
    logic         template_ready;
    logic         image_load;
    logic         image_shift;
    logic         template_load;
    logic         lane_half;
    logic         array_enable;
    logic [575:0] image_shadow;
    logic [383:0] template_shadow;
    logic [80:0]  live_table;
    logic [1:0]   live_tag;
    logic [80:0]  shadow_table;
    logic [1:0]   shadow_tag;
    logic         lag_valid;
    logic [8:0]   lag_index;
    logic         lag_first;
    logic         lag_last;
    logic         score_released;
    logic         record_clear;
    logic [26:0]  partial_sum;

    row_fetch u_row_fetch (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .image_request    (image_request),
        .image_row        (image_row),
        .image_take       (image_load),
        .image_ready      (image_ready),
        .template_request (template_request),
        .template_row     (template_row),
        .template_take    (template_load),
        .template_ready   (template_ready),
        .img_rd_en        (img_rd_en),
        .img_rd_addr      (img_rd_addr),
        .img_rd_data      (img_rd_data),
        .tpl_rd_en        (tpl_rd_en),
        .tpl_rd_addr      (tpl_rd_addr),
        .tpl_rd_data      (tpl_rd_data),
        .image_shadow     (image_shadow),
        .template_shadow  (template_shadow)
    );

    match_ctrl #(
        .PRODUCTS (PRODUCTS)
    ) u_match_ctrl (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .scan_en          (scan_en),
        .site_ready       (site_ready),
        .site_buffer      (site_buffer),
        .site_start       (site_start),
        .buffer_release   (buffer_release),
        .read_buffer      (read_buffer),
        .live_table       (live_table),
        .live_tag         (live_tag),
        .shadow_table     (shadow_table),
        .shadow_tag       (shadow_tag),
        .image_request    (image_request),
        .image_row        (image_row),
        .template_request (template_request),
        .template_row     (template_row),
        .image_ready      (image_ready),
        .template_ready   (template_ready),
        .image_load       (image_load),
        .image_shift      (image_shift),
        .template_load    (template_load),
        .lane_half        (lane_half),
        .array_enable     (array_enable),
        .lag_valid        (lag_valid),
        .lag_index        (lag_index),
        .lag_first        (lag_first),
        .lag_last         (lag_last),
        .score_released   (score_released),
        .record_clear     (record_clear)
    );

    match_array #(
        .PRODUCTS (PRODUCTS)
    ) u_match_array (
        .clk             (clk),
        .scan_en         (scan_en),
        .image_shadow    (image_shadow),
        .template_shadow (template_shadow),
        .shadow_table    (shadow_table),
        .image_load      (image_load),
        .image_shift     (image_shift),
        .template_load   (template_load),
        .lane_half       (lane_half),
        .array_enable    (array_enable),
        .partial_sum     (partial_sum)
    );

    // SCORES
    logic        neighbour_read;
    logic [7:0]  neighbour_address;
    logic        neighbour_parity;
    logic [31:0] neighbour_score;
    logic        score_valid;
    logic [8:0]  score_lag;
    logic        score_last;
    logic [31:0] score_value;
    logic        even_read_enable;
    logic [7:0]  even_read_address;
    logic [31:0] even_read_data;
    logic        even_write_enable;
    logic [7:0]  even_write_address;
    logic [31:0] even_write_data;
    logic        odd_read_enable;
    logic [7:0]  odd_read_address;
    logic [31:0] odd_read_data;
    logic        odd_write_enable;
    logic [7:0]  odd_write_address;
    logic [31:0] odd_write_data;

    score_unit u_score_unit (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .lag_valid          (lag_valid),
        .lag_index          (lag_index),
        .lag_first          (lag_first),
        .lag_last           (lag_last),
        .partial_sum        (partial_sum),
        .neighbour_read     (neighbour_read),
        .neighbour_address  (neighbour_address),
        .neighbour_parity   (neighbour_parity),
        .neighbour_score    (neighbour_score),
        .score_valid        (score_valid),
        .score_lag          (score_lag),
        .score_last         (score_last),
        .score_value        (score_value),
        .even_read_enable   (even_read_enable),
        .even_read_address  (even_read_address),
        .even_read_data     (even_read_data),
        .even_write_enable  (even_write_enable),
        .even_write_address (even_write_address),
        .even_write_data    (even_write_data),
        .odd_read_enable    (odd_read_enable),
        .odd_read_address   (odd_read_address),
        .odd_read_data      (odd_read_data),
        .odd_write_enable   (odd_write_enable),
        .odd_write_address  (odd_write_address),
        .odd_write_data     (odd_write_data)
    );

    sram_dp_256x32 u_score_even (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .read_enable   (even_read_enable),
        .read_address  (even_read_address),
        .read_data     (even_read_data),
        .write_enable  (even_write_enable),
        .write_address (even_write_address),
        .write_data    (even_write_data)
    );

    sram_dp_256x32 u_score_odd (
        .clk           (clk),
        .scan_mode     (scan_mode),
        .read_enable   (odd_read_enable),
        .read_address  (odd_read_address),
        .read_data     (odd_read_data),
        .write_enable  (odd_write_enable),
        .write_address (odd_write_address),
        .write_data    (odd_write_data)
    );

    // PEAK AND RECORD
    logic [15:0] site_count;

    peak_unit u_peak_unit (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (rst_n),
        .site_start        (site_start),
        .site_tag          (site_tag),
        .score_valid       (score_valid),
        .score_lag         (score_lag),
        .score_last        (score_last),
        .score_value       (score_value),
        .neighbour_read    (neighbour_read),
        .neighbour_address (neighbour_address),
        .neighbour_parity  (neighbour_parity),
        .neighbour_score   (neighbour_score),
        .score_released    (score_released),
        .record_clear      (record_clear),
        .error_valid       (error_valid),
        .error_tag         (error_tag),
        .error_taken       (error_taken),
        .peak_idle         (peak_idle),
        .m_res_tdata       (m_res_tdata),
        .m_res_tvalid      (m_res_tvalid),
        .m_res_tuser       (m_res_tuser),
        .m_res_tready      (m_res_tready),
        .site_count        (site_count)
    );

    // REGISTERS
    axil_regs #(
        .PRODUCTS (PRODUCTS)
    ) u_axil_regs (
        .axil_clk            (axil_clk),
        .axil_rst_n          (axil_rst_n),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .s_axil_awaddr       (s_axil_awaddr),
        .s_axil_awvalid      (s_axil_awvalid),
        .s_axil_awready      (s_axil_awready),
        .s_axil_wdata        (s_axil_wdata),
        .s_axil_wstrb        (s_axil_wstrb),
        .s_axil_wvalid       (s_axil_wvalid),
        .s_axil_wready       (s_axil_wready),
        .s_axil_bresp        (s_axil_bresp),
        .s_axil_bvalid       (s_axil_bvalid),
        .s_axil_bready       (s_axil_bready),
        .s_axil_araddr       (s_axil_araddr),
        .s_axil_arvalid      (s_axil_arvalid),
        .s_axil_arready      (s_axil_arready),
        .s_axil_rdata        (s_axil_rdata),
        .s_axil_rresp        (s_axil_rresp),
        .s_axil_rvalid       (s_axil_rvalid),
        .s_axil_rready       (s_axil_rready),
        .live_table          (live_table),
        .live_tag            (live_tag),
        .shadow_tag          (shadow_tag),
        .site_count          (site_count),
        .cam_framing_toggle  (cam_framing_toggle),
        .ren_framing_toggle  (ren_framing_toggle),
        .tag_mismatch_toggle (tag_mismatch_toggle)
    );

endmodule
