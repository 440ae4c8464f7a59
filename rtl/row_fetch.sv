// Reads image and template rows of the matching buffer into shadow registers.
module row_fetch (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic         image_request,
    input  logic [5:0]   image_row,
    input  logic         image_take,
    output logic         image_ready,
    input  logic         template_request,
    input  logic [4:0]   template_row,
    input  logic         template_take,
    output logic         template_ready,
    output logic         img_rd_en,
    output logic [7:0]   img_rd_addr,
    input  logic [143:0] img_rd_data,
    output logic         tpl_rd_en,
    output logic [7:0]   tpl_rd_addr,
    input  logic [47:0]  tpl_rd_data,
    output logic [575:0] image_shadow,
    output logic [383:0] template_shadow
);

    // IMAGE READS
    logic [3:0] image_capture [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            img_rd_en <= 1'b0;
            img_rd_addr <= 8'd0;
            image_capture[0] <= 4'd0;
            image_capture[1] <= 4'd0;
            image_capture[2] <= 4'd0;
            image_ready <= 1'b0;
        end else begin
            if (image_request) begin
                img_rd_en <= 1'b1;
                img_rd_addr <= {image_row, 2'b00};
            end else if (img_rd_en) begin
                img_rd_en <= (img_rd_addr[1:0] != 2'd3);
                img_rd_addr[1:0] <= img_rd_addr[1:0] + 2'd1;
            end

            // data of a read comes three cycles after it is presented
            image_capture[0] <= {4{img_rd_en}} & (4'd1 << img_rd_addr[1:0]);
            image_capture[1] <= image_capture[0];
            image_capture[2] <= image_capture[1];

            if (image_capture[2][3]) begin
                image_ready <= 1'b1;
            end else if (image_take) begin
                image_ready <= 1'b0;
            end
        end
    end

    // TEMPLATE READS
    logic [7:0] template_capture [3];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tpl_rd_en <= 1'b0;
            tpl_rd_addr <= 8'd0;
            template_capture[0] <= 8'd0;
            template_capture[1] <= 8'd0;
            template_capture[2] <= 8'd0;
            template_ready <= 1'b0;
        end else begin
            if (template_request) begin
                tpl_rd_en <= 1'b1;
                tpl_rd_addr <= {template_row, 3'b000};
            end else if (tpl_rd_en) begin
                tpl_rd_en <= (tpl_rd_addr[2:0] != 3'd7);
                tpl_rd_addr[2:0] <= tpl_rd_addr[2:0] + 3'd1;
            end

            template_capture[0] <= {8{tpl_rd_en}} & (8'd1 << tpl_rd_addr[2:0]);
            template_capture[1] <= template_capture[0];
            template_capture[2] <= template_capture[1];

            if (template_capture[2][7]) begin
                template_ready <= 1'b1;
            end else if (template_take) begin
                template_ready <= 1'b0;
            end
        end
    end

    // IMAGE SHADOW
    for (genvar k = 0; k < 4; k++) begin : IMAGE_CHUNK
        logic         chunk_clock;
        logic [143:0] chunk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (image_capture[2][k]),
            .test_enable (scan_en),
            .gated_clk   (chunk_clock)
        );

        always_ff @(posedge chunk_clock) begin
            chunk <= img_rd_data;
        end

        assign image_shadow[144 * k +: 144] = chunk;
    end

    // TEMPLATE SHADOW
    for (genvar k = 0; k < 8; k++) begin : TEMPLATE_CHUNK
        logic        chunk_clock;
        logic [47:0] chunk;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (template_capture[2][k]),
            .test_enable (scan_en),
            .gated_clk   (chunk_clock)
        );

        always_ff @(posedge chunk_clock) begin
            chunk <= tpl_rd_data;
        end

        assign template_shadow[48 * k +: 48] = chunk;
    end

endmodule
