`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAXIMUM_CYCLES = 16384;
    localparam int MARGIN = 64;

    // SHIFT MODE
    // Both clock ports carry the one scan clock, as on the tester.
    logic       clock = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    always #20 clock = ~clock;

    aligner dut (
        .clk            (clock),
        .axil_clk       (clock),
        .rst_n          (1'b1),
        .axil_rst_n     (1'b1),
        .s_cam_tdata    (8'd0),
        .s_cam_tvalid   (1'b0),
        .s_cam_tready   (),
        .s_cam_tlast    (1'b0),
        .s_cam_tuser    (4'd0),
        .s_ren_tdata    (8'd0),
        .s_ren_tvalid   (1'b0),
        .s_ren_tready   (),
        .s_ren_tlast    (1'b0),
        .s_ren_tuser    (4'd0),
        .m_res_tdata    (),
        .m_res_tvalid   (),
        .m_res_tready   (1'b0),
        .m_res_tuser    (),
        .s_axil_awaddr  (12'd0),
        .s_axil_awvalid (1'b0),
        .s_axil_awready (),
        .s_axil_wdata   (32'd0),
        .s_axil_wstrb   (4'd0),
        .s_axil_wvalid  (1'b0),
        .s_axil_wready  (),
        .s_axil_bresp   (),
        .s_axil_bvalid  (),
        .s_axil_bready  (1'b0),
        .s_axil_araddr  (12'd0),
        .s_axil_arvalid (1'b0),
        .s_axil_arready (),
        .s_axil_rdata   (),
        .s_axil_rresp   (),
        .s_axil_rvalid  (),
        .s_axil_rready  (1'b0),
        .scan_en        (1'b1),
        .scan_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // CHAIN FILE
    // Header lines give each chain's clock, ports and length, and the flop
    // names that follow are counted against that length.
    int    length [CHAINS];
    int    counted [CHAINS];
    string clock_name [CHAINS];
    int    longest = 0;

    function automatic int words(string line);
        int count = 0;
        bit word_open = 0;
        for (int i = 0; i < line.len(); i++) begin
            if (line[i] inside {" ", "\t", "\n", "\r"})
                word_open = 0;
            else if (!word_open) begin
                word_open = 1;
                count++;
            end
        end
        return count;
    endfunction

    task automatic read_chains(input string path);
        int    file;
        int    chain = -1;
        int    index;
        int    line_number = 0;
        int    header_length;
        string line;
        string clock_word;
        string in_word;
        string out_word;

        for (int c = 0; c < CHAINS; c++) begin
            length[c] = -1;
            counted[c] = 0;
        end
        file = $fopen(path, "r");
        if (file == 0)
            $fatal(1, "SCAN FAIL: cannot open %s", path);
        while ($fgets(line, file) > 0) begin
            line_number++;
            if (line.substr(0, 0) == "#")
                continue;
            if (line.len() > 6 && line.substr(0, 5) == "chain ") begin
                if ($sscanf(line, "chain %d %s %s %s %d", index, clock_word, in_word, out_word, header_length) != 5
                        || index < 0 || index >= CHAINS || length[index] >= 0 || header_length < 1)
                    $fatal(1, "SCAN FAIL: %s line %0d cannot be read: %s", path, line_number, line);
                if (in_word != $sformatf("scan_in[%0d]", index) || out_word != $sformatf("scan_out[%0d]", index))
                    $fatal(1, "SCAN FAIL: %s line %0d names other ports: %s", path, line_number, line);
                chain = index;
                length[chain] = header_length;
                clock_name[chain] = clock_word;
                continue;
            end
            if (chain < 0 || words(line) != 1)
                $fatal(1, "SCAN FAIL: %s line %0d cannot be read: %s", path, line_number, line);
            counted[chain]++;
        end
        $fclose(file);

        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] < 0)
                $fatal(1, "SCAN FAIL: %s has no chain %0d", path, c);
            if (counted[c] != length[c])
                $fatal(1, "SCAN FAIL: chain %0d lists %0d flops for a length of %0d", c, counted[c], length[c]);
            if (clock_name[c] != (c == 7 ? "axil_clk" : "clk"))
                $fatal(1, "SCAN FAIL: chain %0d is on %s", c, clock_name[c]);
            if (length[c] > longest)
                longest = length[c];
        end
    endtask

    // SHIFT
    // The bit driven after falling edge n is taken at the next rising edge,
    // so a chain of length L shows it on scan_out after falling edge n + L.
    bit sent [CHAINS][MAXIMUM_CYCLES];
    bit received [CHAINS][MAXIMUM_CYCLES];
    logic [15:0] pattern [CHAINS];

    function automatic int misses(int chain, int delay, int bits);
        int count = 0;
        for (int n = 0; n < bits; n++)
            count += int'(received[chain][n + delay] != sent[chain][n]);
        return count;
    endfunction

    initial begin
        string path;
        int    bits;
        int    cycles;
        int    failures = 0;
        int    errors;
        int    found;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "SCAN FAIL: no +chains=FILE given");
        read_chains(path);
        bits = longest + MARGIN;
        cycles = bits + longest + 1;
        if (cycles > MAXIMUM_CYCLES)
            $fatal(1, "SCAN FAIL: chains of %0d flops need more than %0d cycles", longest, MAXIMUM_CYCLES);

        for (int c = 0; c < CHAINS; c++)
            pattern[c] = 16'hACE1 ^ 16'(c * 16'h1357);

        for (int n = 0; n < cycles; n++) begin
            @(negedge clock);
            for (int c = 0; c < CHAINS; c++) begin
                received[c][n] = scan_out[c];
                sent[c][n] = pattern[c][0];
                scan_in[c] = pattern[c][0];
                pattern[c] = {pattern[c][0] ^ pattern[c][2] ^ pattern[c][3] ^ pattern[c][5], pattern[c][15:1]};
            end
        end

        // COMPARE
        for (int c = 0; c < CHAINS; c++) begin
            errors = misses(c, length[c], bits);
            if (errors == 0) begin
                $display("chain %0d on %s: %0d bits out of scan_out[%0d] after %0d cycles, all equal", c, clock_name[c], bits, c, length[c]);
                continue;
            end
            found = -1;
            for (int delay = 1; delay <= cycles - bits; delay++)
                if (found < 0 && misses(c, delay, bits) == 0)
                    found = delay;
            if (found < 0)
                $display("SCAN FAIL: chain %0d: %0d of %0d bits differ after %0d cycles, and the pattern comes out at no length up to %0d", c, errors, bits, length[c], cycles - bits);
            else
                $display("SCAN FAIL: chain %0d: %0d of %0d bits differ after %0d cycles, and the pattern comes out after %0d", c, errors, bits, length[c], found);
            failures++;
        end
        if (failures > 0)
            $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
        $display("SCAN PASS: %0d chains, %0d flops, %0d bits each", CHAINS, length.sum(), bits);
        $finish;
    end

endmodule
