// Locked testbench with the duty of each coarse clock gate counted over the run.
module gate_duty;

    capon_bf_tb bench ();

    longint cycles = 0;
    longint scan_open = 0;
    longint exponent_open = 0;
    longint bank_open [4] = '{0, 0, 0, 0};

    always @(posedge bench.dut.clk_core) begin
        if (bench.dut.core_rst_n) begin
            cycles <= cycles + 1;
            scan_open <= scan_open + longint'(bench.dut.u_scan.scan_clock_enable);
            exponent_open <= exponent_open + longint'(bench.dut.u_exponent.rows_clock_enable);
            bank_open[0] <= bank_open[0] + longint'(bench.dut.u_bank0.command_clock_enable);
            bank_open[1] <= bank_open[1] + longint'(bench.dut.u_bank1.command_clock_enable);
            bank_open[2] <= bank_open[2] + longint'(bench.dut.u_bank2.command_clock_enable);
            bank_open[3] <= bank_open[3] + longint'(bench.dut.u_bank3.command_clock_enable);
        end
    end

    final begin
        $display("DUTY cycles %0d", cycles);
        $display("DUTY u_scan %.4f", real'(scan_open) / real'(cycles));
        $display("DUTY u_exponent %.4f", real'(exponent_open) / real'(cycles));
        for (int b = 0; b < 4; b++) begin
            $display("DUTY u_bank%0d %.4f", b, real'(bank_open[b]) / real'(cycles));
        end
    end

endmodule
