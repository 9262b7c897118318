// Shift test of the stitched scan chains of a capon_bf netlist.
`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int  CHAINS      = 12;
    localparam real PERIOD_NS   = 40.0;
    localparam int  MAX_LENGTH  = 4096;
    localparam int  SEEN_BITS   = 160;     // pattern bits compared at each scan output
    localparam int  SHOWN       = 4;       // mismatches printed per chain

    // DUT
    logic                clk_core = 1'b0;
    logic                clk_in   = 1'b0;
    logic                rst_core_n = 1'b1;
    logic                rst_in_n   = 1'b1;
    logic                scan_en    = 1'b1;
    logic                scan_mode  = 1'b1;
    logic [CHAINS-1:0]   scan_in    = '0;
    wire  [CHAINS-1:0]   scan_out;
    wire                 s_axis_tready;
    wire  [63:0]         m_axis_tdata;
    wire                 m_axis_tvalid;
    wire                 m_axis_tlast;

    capon_bf dut (
        .clk_in        (clk_in),
        .s_axis_tdata  (64'd0),
        .s_axis_tvalid (1'b0),
        .s_axis_tlast  (1'b0),
        .s_axis_tready (s_axis_tready),
        .clk_core      (clk_core),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (1'b0),
        .rst_core_n    (rst_core_n),
        .rst_in_n      (rst_in_n),
        .scan_en       (scan_en),
        .scan_mode     (scan_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // CHAINS FROM THE NETLIST
    int length   [CHAINS];
    bit inverted [CHAINS];
    int cycles;
    bit ready = 1'b1;

    initial begin
        int extra;
        cycles = 0;
        if ($value$plusargs($sformatf("chain_length_%0d=%%d", CHAINS), extra)) begin
            $display("SCAN SHIFT FAIL: the netlist has more than %0d chains", CHAINS);
            ready = 1'b0;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            int value;
            if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
                !$value$plusargs($sformatf("chain_inverted_%0d=%%d", chain), value) ||
                length[chain] < 1 || length[chain] > MAX_LENGTH) begin
                $display("SCAN SHIFT FAIL: no length for chain %0d (+chain_length_%0d, +chain_inverted_%0d)", chain, chain, chain);
                ready = 1'b0;
            end else begin
                inverted[chain] = value[0];
                if (length[chain] + SEEN_BITS > cycles) begin
                    cycles = length[chain] + SEEN_BITS;
                end
            end
        end
    end

    // PATTERN
    // Each chain gets its own random stream, so a short between chains shows too.
    bit pattern [CHAINS][MAX_LENGTH + SEEN_BITS];
    int seed;

    initial begin
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < MAX_LENGTH + SEEN_BITS; bit_index++) begin
                pattern[chain][bit_index] = $urandom_range(0, 1);
            end
        end
    end

    // SHIFT
    // Both clocks run at the shift period and in phase. Scan inputs change and scan
    // outputs are read at the falling edge, half a period from the capturing edge.
    int compared   [CHAINS];
    int mismatches [CHAINS];

    initial begin
        int failed;
        #1;
        if (!ready) begin
            $error("SCAN SHIFT FAIL: chain lengths missing");
            $finish;
        end

        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                scan_in[chain] = pattern[chain][cycle];
            end
            #(PERIOD_NS / 2);
            clk_core = 1'b1;
            clk_in   = 1'b1;
            #(PERIOD_NS / 2);
            clk_core = 1'b0;
            clk_in   = 1'b0;

            // After this edge the last flop of a chain holds the bit taken length - 1 edges ago
            for (int chain = 0; chain < CHAINS; chain++) begin
                automatic int first = cycle - length[chain] + 1;
                if (first >= 0 && first < SEEN_BITS) begin
                    logic expected;
                    expected = pattern[chain][first] ^ inverted[chain];
                    compared[chain]++;
                    if (scan_out[chain] !== expected) begin
                        if (mismatches[chain] < SHOWN) begin
                            $display("chain %0d: bit %0d of the pattern comes out as %b after %0d shifts, expected %b",
                                     chain, first, scan_out[chain], cycle + 1, expected);
                        end
                        mismatches[chain]++;
                    end
                end
            end
        end

        // RESULT
        failed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", chain, length[chain], compared[chain], mismatches[chain]);
            if (mismatches[chain] != 0 || compared[chain] != SEEN_BITS) begin
                failed++;
            end
        end
        if (failed != 0) begin
            $error("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
        end else begin
            $display("SCAN SHIFT PASS: %0d chains, %0d shift cycles at %0.1f ns", CHAINS, cycles, PERIOD_NS);
        end
        $finish;
    end

endmodule
