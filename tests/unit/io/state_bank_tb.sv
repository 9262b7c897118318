// Unit testbench of one state bank: read latency, rank mux and write path.
`timescale 1ns/1ps

module state_bank_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    logic        read_valid = 1'b0;
    logic [7:0]  read_gate = 8'd0;
    logic [1:0]  read_word = 2'd0;
    logic [63:0] read_data;
    logic        write_valid = 1'b0;
    logic [7:0]  write_gate = 8'd0;
    logic [1:0]  write_word = 2'd0;
    logic [63:0] write_data = 64'd0;

    state_bank dut (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .read_valid  (read_valid),
        .read_gate   (read_gate),
        .read_word   (read_word),
        .read_data   (read_data),
        .write_valid (write_valid),
        .write_gate  (write_gate),
        .write_word  (write_word),
        .write_data  (write_data)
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
    logic [63:0] reference [1024];
    bit          written [1024];
    logic [63:0] due [4];                // expected read data by cycles from now
    bit          due_valid [4];
    int          reads_checked = 0;
    int          cycle = 0;

    // Commands change just after the edge, as from engine registers.
    task automatic issue(input bit do_read, input int read_index, input bit do_write, input int write_index);
        @(posedge clk);
        #0.5;
        read_valid  = do_read;
        read_gate   = 8'(read_index >> 2);
        read_word   = 2'(read_index);
        write_valid = do_write;
        write_gate  = 8'(write_index >> 2);
        write_word  = 2'(write_index);
        write_data  = {$urandom, $urandom};
    endtask

    always @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            due[i]       <= due[i + 1];
            due_valid[i] <= due_valid[i + 1];
        end
        due_valid[3] <= 1'b0;
        if (due_valid[0]) begin
            if (read_data !== due[0]) begin
                fail($sformatf("read data %h, expected %h", read_data, due[0]));
            end
            reads_checked++;
        end
        if (read_valid) begin
            due[2]       <= reference[{read_gate, read_word}];
            due_valid[2] <= written[{read_gate, read_word}];
        end
        if (write_valid) begin
            reference[{write_gate, write_word}] = write_data;
            written[{write_gate, write_word}]   = 1'b1;
        end
        cycle++;
    end

    // WATCHDOG
    initial begin
        #2ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        for (int i = 0; i < 4; i++) begin
            due_valid[i] = 1'b0;
        end
        for (int i = 0; i < 1024; i++) begin
            written[i] = 1'b0;
        end
        #1.0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // fill every gate and word, then read everything back in gate order
        for (int i = 0; i < 1024; i++) begin
            issue(1'b0, 0, 1'b1, i);
        end
        for (int i = 0; i < 1024; i++) begin
            issue(1'b1, i, 1'b0, 0);
        end

        // the update pattern: read gate g + 1 while gate g is written back, and random mixes
        for (int round = 0; round < 40; round++) begin
            for (int gate = 0; gate < 255; gate++) begin
                for (int word = 0; word < 4; word++) begin
                    issue(1'b1, ((gate + 1) << 2) + word, 1'b1, (gate << 2) + word);
                end
            end
            for (int step = 0; step < 512; step++) begin
                int read_index;
                int write_index;
                bit do_read;
                bit do_write;
                read_index  = $urandom_range(1023);
                write_index = $urandom_range(1023);
                do_read     = $urandom_range(3) != 0;
                do_write    = $urandom_range(1) != 0;
                if (do_read && do_write && read_index[2] == write_index[2]) begin
                    write_index = write_index ^ 4;
                end
                issue(do_read, read_index, do_write, write_index);
            end
        end
        issue(1'b0, 0, 1'b0, 0);
        repeat (5) @(posedge clk);

        // RESET WITH AN ODD READ GATE
        // Read data shows a rank in every cycle, and both rank selects reset to rank 0.
        // Each rank holds a different last read, and read_gate stays odd through the
        // reset with the clock running, as the engine may leave it. After the release
        // the data must come from rank 0 for two cycles and from rank 1 in the third.
        issue(1'b0, 0, 1'b1, 0);
        issue(1'b0, 0, 1'b1, 4);
        write_data = ~reference[0];
        issue(1'b1, 4, 1'b0, 0);
        issue(1'b1, 0, 1'b0, 0);
        issue(1'b0, 4, 1'b0, 0);
        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (int i = 1; i <= 3; i++) begin
            logic [63:0] expected;
            @(posedge clk);
            #0.5;
            expected = (i < 3) ? reference[0] : reference[4];
            if (read_data !== expected) begin
                fail($sformatf("read data %h in cycle %0d after reset, expected %h from rank %0d",
                               read_data, i, expected, (i < 3) ? 0 : 1));
            end
        end
        issue(1'b0, 0, 1'b0, 0);
        repeat (5) @(posedge clk);

        $display("reads checked %0d", reads_checked);
        if (reads_checked < 50000) begin
            fail("too few reads checked");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
