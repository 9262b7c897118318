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
    int          due_index [4];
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
            due_index[i] <= due_index[i + 1];
            due_valid[i] <= due_valid[i + 1];
        end
        due_valid[3] <= 1'b0;
        if (due_valid[0]) begin
            if (read_data !== due[0]) begin
                fail($sformatf("read of gate %0d word %0d gave %h, expected %h",
                               due_index[0] >> 2, due_index[0] % 4, read_data, due[0]));
            end
            reads_checked++;
        end
        if (read_valid) begin
            due[2]       <= reference[{read_gate, read_word}];
            due_index[2] <= {read_gate, read_word};
            due_valid[2] <= written[{read_gate, read_word}];
        end
        if (write_valid) begin
            reference[{write_gate, write_word}] = write_data;
            written[{write_gate, write_word}]   = 1'b1;
        end
        cycle++;
    end

    // RESET DURING A WRITE
    // A core reset may fall between the edge that registers a write and the next edge, at
    // which the macro performs it. The state memories are not cleared by a reset, so that
    // write must still land with its own address and data, and no other word may change.
    int reset_writes_checked = 0;
    real fall_points [3] = '{0.25, 4.0, 8.26};

    task automatic read_all();
        for (int i = 0; i < 1024; i++) begin
            issue(1'b1, i, 1'b0, 0);
        end
        issue(1'b0, 0, 1'b0, 0);
        repeat (5) @(posedge clk);
    endtask

    task automatic reset_during_write(input int target, input real fall_ns);
        logic [63:0] value;
        value = ~reference[target];
        @(posedge clk);
        #0.5;
        write_valid = 1'b1;
        write_gate  = 8'(target >> 2);
        write_word  = 2'(target);
        write_data  = value;
        @(posedge clk);
        fork
            begin
                #0.5;
                write_valid = 1'b0;
                write_data  = {$urandom, $urandom};
            end
            begin
                #(fall_ns);
                rst_n = 1'b0;
            end
        join
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        issue(1'b1, target, 1'b0, 0);
        issue(1'b0, 0, 1'b0, 0);
        repeat (2) @(posedge clk);
        #0.5;
        if (read_data !== value) begin
            fail($sformatf("reset %0.2f ns after the edge that registered the write of gate %0d word %0d (rank %0d): the word holds %h, expected %h",
                           fall_ns, target >> 2, target % 4, (target >> 2) % 2, read_data, value));
            // Reported once here, not again by every later read of the word
            reference[target] = read_data;
        end
        read_all();
        reset_writes_checked++;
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

        // Reset just after the write is registered, in mid-cycle and just before the macro's
        // edge, in each rank
        read_all();
        foreach (fall_points[point]) begin
            for (int rank = 0; rank < 2; rank++) begin
                reset_during_write(($urandom_range(127) * 2 + rank) * 4 + $urandom_range(3), fall_points[point]);
            end
        end

        $display("reads checked %0d, resets during a write %0d", reads_checked, reset_writes_checked);
        if (reads_checked < 50000) begin
            fail("too few reads checked");
        end
        if (reset_writes_checked != 6) begin
            fail("too few resets during a write");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
