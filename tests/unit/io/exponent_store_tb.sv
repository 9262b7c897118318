// Unit testbench of the exponent store: one row per gate, read every cycle.
`timescale 1ns/1ps

module exponent_store_tb;

    localparam int GATES = 256;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    logic [7:0] read_gate = 8'd0;
    logic [4:0] read_value;
    logic       write_valid = 1'b0;
    logic [7:0] write_gate = 8'd0;
    logic [4:0] write_value = 5'd0;

    exponent_store dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .read_gate   (read_gate),
        .read_value  (read_value),
        .write_valid (write_valid),
        .write_gate  (write_gate),
        .write_value (write_value)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%0.2f ns: ERROR %s", $realtime, message);
        if (errors > 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // REFERENCE
    // The read register loads in every cycle, so every cycle is checked. A read and a
    // write of the same row in one cycle return the old value.
    logic [4:0] reference [GATES];
    logic [4:0] expected;
    logic [7:0] expected_gate;
    bit         expected_valid = 1'b0;
    int         reads_checked = 0;
    int         gates_read [GATES];

    always @(posedge clk) begin
        if (!rst_n) begin
            if (read_value !== 5'd0) begin
                fail($sformatf("read value %0d in reset", read_value));
            end
            for (int g = 0; g < GATES; g++) begin
                reference[g] = 5'd0;
            end
            expected_valid = 1'b0;
        end else begin
            if (expected_valid) begin
                if (read_value !== expected) begin
                    fail($sformatf("read of gate %0d gave %0d, expected %0d", expected_gate, read_value, expected));
                end
                reads_checked++;
                gates_read[expected_gate]++;
            end
            expected       = reference[read_gate];
            expected_gate  = read_gate;
            expected_valid = 1'b1;
            if (write_valid) begin
                reference[write_gate] = write_value;
            end
        end
    end

    // Inputs change just after the edge, as from engine registers
    task automatic step(input int read_index, input bit do_write, input int write_index, input int value);
        @(posedge clk);
        #0.5;
        read_gate   = 8'(read_index);
        write_valid = do_write;
        write_gate  = 8'(write_index);
        write_value = 5'(value);
    endtask

    task automatic reset_pulse();
        @(negedge clk);
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
    endtask

    // WATCHDOG
    initial begin
        #2ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        for (int g = 0; g < GATES; g++) begin
            gates_read[g] = 0;
        end
        #1.0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // every row clear after reset
        for (int g = 0; g < GATES; g++) begin
            step(g, 1'b0, 0, 0);
        end

        // each gate written once in order, with values that differ between neighbours, then read back
        for (int g = 0; g < GATES; g++) begin
            step(0, 1'b1, g, g * 7 + g / 32 + 3);
        end
        for (int g = 0; g < GATES; g++) begin
            step(g, 1'b0, 0, 0);
        end

        // the engine's order: gate g read while gate g - 1 is written, and random mixes
        for (int round = 0; round < 8; round++) begin
            for (int g = 0; g < GATES; g++) begin
                step(g, 1'b1, (g + GATES - 1) % GATES, $urandom_range(31));
            end
            for (int i = 0; i < 1500; i++) begin
                int read_index;
                int write_index;
                read_index  = $urandom_range(GATES - 1);
                write_index = ($urandom_range(3) == 0) ? read_index : $urandom_range(GATES - 1);
                step(read_index, $urandom_range(2) == 0, write_index, $urandom_range(31));
            end
            if (round == 3) begin
                reset_pulse();
                for (int g = 0; g < GATES; g++) begin
                    step(g, 1'b0, 0, 0);
                end
            end
        end
        step(0, 1'b0, 0, 0);
        repeat (3) @(posedge clk);

        $display("reads checked %0d", reads_checked);
        for (int g = 0; g < GATES; g++) begin
            if (gates_read[g] < 20) begin
                fail($sformatf("gate %0d read only %0d times", g, gates_read[g]));
            end
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
