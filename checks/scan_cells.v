// SCAN FLOPS
module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
    output reg Q;
    input CLK, D, RESET_B, SCD, SCE;
    always @(posedge CLK or negedge RESET_B)
        if (!RESET_B)
            Q <= 1'b0;
        else
            Q <= SCE ? SCD : D;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
    output Q;
    input CLK, D, RESET_B, SCD, SCE;
    sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign Q_N = ~Q;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
    output Q, Q_N;
    input CLK, D, RESET_B, SCD, SCE;
    sg13g2_sdfrbpq_1 u_flop (.Q(Q), .CLK(CLK), .D(D), .RESET_B(RESET_B), .SCD(SCD), .SCE(SCE));
    assign Q_N = ~Q;
endmodule

// CLOCK GATE
// The enable latch is open while CLK is low, so the gated clock passes
// whole high phases only.
module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
    output GCLK;
    input GATE, CLK, SCE;
    reg enable_latched;
    always @(*)
        if (!CLK)
            enable_latched = GATE | SCE;
    assign GCLK = CLK & enable_latched;
endmodule
