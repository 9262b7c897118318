// Reads inside the block whether a release 2.1 case reaches the state that it is built for.
`timescale 1ns / 1ps

module case_conditions;

    localparam int IDLE_MIN_CYCLES = 100;     // idle time of the gated units before a reset or write

    string       check = "";
    int unsigned held_expected = 0;
    int unsigned idle_expected = 0;
    int unsigned cycle = 0;
    int unsigned failures = 0;

    initial begin
        void'($value$plusargs("conditions=%s", check));
        void'($value$plusargs("held_headers=%d", held_expected));
        void'($value$plusargs("idle_resets=%d", idle_expected));
    end

    function automatic void miss(input string reason);
        failures++;
        if (failures <= 5) begin
            $display("CONDITIONS MISS at clk_core cycle %0d: %0s", cycle, reason);
        end
    endfunction

    // ACTIVITY OF THE GATED UNITS
    logic scan_active;
    logic scan_outstanding;              // also a context held for a gate's scan
    logic engine_busy;
    logic bank_busy;
    int unsigned last_scan = 0;
    int unsigned last_engine = 0;
    int unsigned last_exponent = 0;
    int unsigned last_bank = 0;

    assign scan_active      = capon_bf_tb.dut.u_scan.gate_active || capon_bf_tb.dut.final_valid
                              || capon_bf_tb.dut.power_valid;
    assign scan_outstanding = scan_active
                              || capon_bf_tb.dut.u_engine.ctx_scan_hold[0] || capon_bf_tb.dut.u_engine.ctx_scan_hold[1];
    assign engine_busy      = capon_bf_tb.dut.u_engine.chain_active;
    assign bank_busy        = capon_bf_tb.dut.state_read_valid || capon_bf_tb.dut.state_write_valid;

    always @(posedge capon_bf_tb.clk_core) begin
        cycle <= cycle + 1;
        if (scan_active) begin
            last_scan <= cycle;
        end
        if (engine_busy) begin
            last_engine <= cycle;
        end
        if (capon_bf_tb.dut.exp_write_valid) begin
            last_exponent <= cycle;
        end
        if (bank_busy) begin
            last_bank <= cycle;
        end
    end

    function automatic bit idle_since(input int unsigned cycles);
        return cycle - last_scan >= cycles && cycle - last_engine >= cycles
               && cycle - last_exponent >= cycles && cycle - last_bank >= cycles;
    endfunction

    // HELD BOUNDARIES
    // Every pulse 0 header after the first must be taken with m_axis_tready low and a scan
    // outstanding, and before the next one the new dwell must wait for that scan.
    logic        dwell_header;
    logic        waiting_for_scan;
    int unsigned headers = 0;
    int unsigned held_headers = 0;
    int unsigned waits = 0;

    assign dwell_header     = capon_bf_tb.dut.u_config.pulse_start && capon_bf_tb.dut.u_config.dwell_start;
    assign waiting_for_scan = !capon_bf_tb.m_axis_tready
                              && (capon_bf_tb.dut.u_engine.scan_block
                                  || (capon_bf_tb.dut.sample_valid && !capon_bf_tb.dut.sample_ready
                                      && capon_bf_tb.dut.u_engine.ctx_scan_hold[0]
                                      && capon_bf_tb.dut.u_engine.ctx_scan_hold[1]));

    always @(posedge capon_bf_tb.clk_core) begin
        if (capon_bf_tb.started && capon_bf_tb.rst_core_n) begin
            if (waiting_for_scan) begin
                waits++;
            end
            if (dwell_header) begin
                if (headers > 1 && waits == 0 && check == "held") begin
                    miss($sformatf("the dwell after header %0d never waited for a held scan", headers));
                end
                headers++;
                waits = 0;
                if (headers > 1 && check == "held") begin
                    if (capon_bf_tb.m_axis_tready || !scan_outstanding) begin
                        miss($sformatf("pulse 0 header %0d taken with m_axis_tready %b and scan outstanding %b",
                                       headers, capon_bf_tb.m_axis_tready, scan_outstanding));
                    end else begin
                        held_headers++;
                    end
                end
            end
        end
    end

    // IDLE RESETS
    // Resets before the case's first dwell and the bench's last input reset in scan mode are
    // not counted. Both resets asserted in one instant count once.
    int unsigned idle_resets = 0;
    real         last_reset_ns = -1.0;

    always @(negedge capon_bf_tb.rst_core_n or negedge capon_bf_tb.rst_in_n) begin
        if (check == "idle" && headers != 0 && !capon_bf_tb.scan_mode && $realtime != last_reset_ns) begin
            last_reset_ns = $realtime;
            if (idle_since(IDLE_MIN_CYCLES)) begin
                idle_resets++;
            end else begin
                miss($sformatf("reset with the scan idle %0d, the engine %0d, the exponents %0d and the banks %0d cycles",
                               cycle - last_scan, cycle - last_engine, cycle - last_exponent, cycle - last_bank));
            end
        end
    end

    // PENDING CONFIGURATION
    int unsigned writes_in_dwell = 0;
    int unsigned writes_in_scan = 0;
    int unsigned writes_idle = 0;

    always @(posedge capon_bf_tb.clk_core) begin
        if (check == "pending" && capon_bf_tb.started && capon_bf_tb.dut.config_write_valid) begin
            if (capon_bf_tb.dut.u_config.pulses_left != 0) begin
                writes_in_dwell++;
            end else if (scan_active) begin
                writes_in_scan++;
            end else if (idle_since(IDLE_MIN_CYCLES)) begin
                writes_idle++;
            end
        end
    end

    // VERDICT
    final begin
        if (check == "held") begin
            if (headers > 1 && waits == 0) begin
                miss($sformatf("the dwell after header %0d never waited for a held scan", headers));
            end
            $display("CONDITIONS held: %0d of %0d pulse 0 headers taken under a hold", held_headers, held_expected);
            if (held_headers != held_expected) begin
                miss("not every boundary was held");
            end
        end else if (check == "idle") begin
            $display("CONDITIONS idle: %0d of %0d resets with the block idle", idle_resets, idle_expected);
            if (idle_resets != idle_expected) begin
                miss("not every reset met an idle block");
            end
        end else if (check == "pending") begin
            $display("CONDITIONS pending: %0d writes in a dwell, %0d behind a last pulse during its scan, %0d with the block idle",
                     writes_in_dwell, writes_in_scan, writes_idle);
            if (writes_in_dwell == 0 || writes_in_scan == 0 || writes_idle == 0) begin
                miss("a kind of configuration write is missing");
            end
        end else begin
            miss($sformatf("no check named '%0s'", check));
        end
        if (failures == 0) begin
            $display("CONDITIONS PASS");
        end else begin
            $display("CONDITIONS FAIL");
        end
    end

endmodule

bind capon_bf_tb case_conditions u_conditions ();
