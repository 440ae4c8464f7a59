`timescale 1ns/1ps

module reset_tb #(
    parameter int PRODUCTS = 16
);

    localparam real HALF_PERIOD_NS = 3.759;
    localparam int RESET_CYCLES = 4;
    localparam int RUN_CYCLES = 32;

    // PORTS
    // Every input starts unknown. Data inputs stay unknown throughout, so
    // only the valid and ready inputs can give a control output its value.
    logic        clk = 1'b0;
    logic        axil_clk = 1'b0;
    logic        rst_n;
    logic        axil_rst_n;
    logic [7:0]  s_cam_tdata;
    logic        s_cam_tvalid;
    logic        s_cam_tready;
    logic        s_cam_tlast;
    logic [3:0]  s_cam_tuser;
    logic [7:0]  s_ren_tdata;
    logic        s_ren_tvalid;
    logic        s_ren_tready;
    logic        s_ren_tlast;
    logic [3:0]  s_ren_tuser;
    logic [63:0] m_res_tdata;
    logic        m_res_tvalid;
    logic        m_res_tready;
    logic [4:0]  m_res_tuser;
    logic [11:0] s_axil_awaddr;
    logic        s_axil_awvalid;
    logic        s_axil_awready;
    logic [31:0] s_axil_wdata;
    logic [3:0]  s_axil_wstrb;
    logic        s_axil_wvalid;
    logic        s_axil_wready;
    logic [1:0]  s_axil_bresp;
    logic        s_axil_bvalid;
    logic        s_axil_bready;
    logic [11:0] s_axil_araddr;
    logic        s_axil_arvalid;
    logic        s_axil_arready;
    logic [31:0] s_axil_rdata;
    logic [1:0]  s_axil_rresp;
    logic        s_axil_rvalid;
    logic        s_axil_rready;
    logic        scan_en;
    logic        scan_mode;
    logic [7:0]  scan_in;
    logic [7:0]  scan_out;

    // The routed netlist has no parameters left.
`ifdef NETLIST
    aligner dut (.*);
`else
    aligner #(.PRODUCTS(PRODUCTS)) dut (.*);
`endif

    // CLOCKS
    // axil_clk toggles on every rising edge of clk, in the same step.
    initial begin
        forever begin
            #(HALF_PERIOD_NS);
            clk = 1'b1;
            axil_clk = ~axil_clk;
            #(HALF_PERIOD_NS);
            clk = 1'b0;
        end
    end

    // CONTROL OUTPUTS
    // m_res_tuser is left out: like m_res_tdata it is qualified by
    // m_res_tvalid and has no reset value in the interface.
    logic [7:0] controls;
    string      names [8] = '{"s_cam_tready", "s_ren_tready", "m_res_tvalid", "s_axil_awready",
                              "s_axil_wready", "s_axil_bvalid", "s_axil_arready", "s_axil_rvalid"};

    assign controls = {s_axil_rvalid, s_axil_arready, s_axil_bvalid, s_axil_wready,
                       s_axil_awready, m_res_tvalid, s_ren_tready, s_cam_tready};

    initial begin
        int unknown [8];
        int failures;

        // UNKNOWN START
        repeat (2) @(posedge axil_clk);

        // RESET WITH IDLE INPUTS
        #1;
        rst_n = 1'b0;
        axil_rst_n = 1'b0;
        s_cam_tvalid = 1'b0;
        s_ren_tvalid = 1'b0;
        m_res_tready = 1'b0;
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        s_axil_bready = 1'b0;
        s_axil_arvalid = 1'b0;
        s_axil_rready = 1'b0;
        scan_en = 1'b0;
        scan_mode = 1'b0;
        scan_in = 8'd0;
        repeat (RESET_CYCLES) @(posedge axil_clk);

        // RELEASE AND RUN
        #1;
        rst_n = 1'b1;
        axil_rst_n = 1'b1;
        for (int i = 0; i < 8; i++)
            unknown[i] = 0;
        repeat (RUN_CYCLES) begin
            @(negedge clk);
            for (int i = 0; i < 8; i++)
                if ($isunknown(controls[i]))
                    unknown[i]++;
        end

        failures = 0;
        for (int i = 0; i < 8; i++) begin
            if (unknown[i] > 0) begin
                $display("RESET FAIL: %s is X or Z in %0d of %0d cycles after reset", names[i], unknown[i], RUN_CYCLES);
                failures++;
            end else begin
                $display("%s known in all %0d cycles after reset, now %b", names[i], RUN_CYCLES, controls[i]);
            end
        end
        if (failures > 0)
            $fatal(1, "RESET FAIL: %0d of 8 control outputs", failures);
        $display("RESET PASS: 8 control outputs known for %0d clk cycles after reset", RUN_CYCLES);
        $finish;
    end

endmodule
