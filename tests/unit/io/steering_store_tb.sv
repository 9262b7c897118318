// Unit testbench of the steering table: writes from the parser and reads three cycles later.
`timescale 1ns/1ps

module steering_store_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    logic        read_valid = 1'b0;
    logic [5:0]  read_address = 6'd0;
    logic [63:0] read_data;
    logic        write_valid = 1'b0;
    logic [5:0]  write_address = 6'd0;
    logic [63:0] write_data = 64'd0;

    steering_store dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .read_valid    (read_valid),
        .read_address  (read_address),
        .read_data     (read_data),
        .write_valid   (write_valid),
        .write_address (write_address),
        .write_data    (write_data)
    );

    int errors = 0;
    int reads_checked = 0;
    logic [5:0] directed_address;

    task automatic fail(input string message);
        errors++;
        $display("%0.2f ns: ERROR %s", $realtime, message);
        if (errors > 10) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    // REFERENCE
    // Between reads the read data holds the last word read, whatever is written, so
    // it is checked in every cycle once the first read has come due.
    logic [63:0] reference [64];
    logic [63:0] due [4];
    logic [5:0]  due_address [4];
    bit          due_valid [4];
    logic [63:0] held;
    bit          held_valid = 1'b0;
    int          held_checked = 0;

    always @(posedge clk) begin
        for (int i = 0; i < 3; i++) begin
            due[i]         <= due[i + 1];
            due_address[i] <= due_address[i + 1];
            due_valid[i]   <= due_valid[i + 1];
        end
        due_valid[3] <= 1'b0;
        if (due_valid[0]) begin
            if (read_data !== due[0]) begin
                fail($sformatf("read of word %0d gave %h, expected %h", due_address[0], read_data, due[0]));
            end
            reads_checked++;
            held       = read_data;
            held_valid = 1'b1;
        end else if (held_valid) begin
            if (read_data !== held) begin
                fail($sformatf("read data changed to %h with no read, expected %h held", read_data, held));
            end
            held_checked++;
        end
        if (read_valid) begin
            due[2]         <= reference[read_address];
            due_address[2] <= read_address;
            due_valid[2]   <= 1'b1;
        end
        if (write_valid) begin
            reference[write_address] = write_data;
        end
    end

    // RESET DURING A WRITE
    // A core reset may fall between the edge that registers a write and the next edge, at
    // which the macro performs it. The steering table is not cleared by a reset, so that
    // write must still land with its own address and data, and no other word may change.
    int reset_writes_checked = 0;

    task automatic read_all();
        for (int i = 0; i < 64; i++) begin
            @(posedge clk);
            #0.5;
            read_valid   = 1'b1;
            read_address = 6'(i);
        end
        @(posedge clk);
        #0.5;
        read_valid = 1'b0;
        repeat (5) @(posedge clk);
    endtask

    task automatic reset_during_write(input logic [5:0] target, input real fall_ns);
        logic [63:0] value;
        value = ~reference[target];
        @(posedge clk);
        #0.5;
        write_valid   = 1'b1;
        write_address = target;
        write_data    = value;
        @(posedge clk);
        fork
            begin
                #0.5;
                write_valid = 1'b0;
                write_data  = {$urandom, $urandom};
            end
            begin
                #(fall_ns);
                rst_n      = 1'b0;
                held_valid = 1'b0;
            end
        join
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(posedge clk);

        @(posedge clk);
        #0.5;
        read_valid   = 1'b1;
        read_address = target;
        @(posedge clk);
        #0.5;
        read_valid = 1'b0;
        repeat (2) @(posedge clk);
        #0.5;
        if (read_data !== value) begin
            fail($sformatf("reset %0.2f ns after the edge that registered the write of word %0d: the word holds %h, expected %h",
                           fall_ns, target, read_data, value));
            // Reported once here, not again by every later read of the word
            reference[target] = read_data;
        end
        read_all();
        reset_writes_checked++;
    endtask

    // WATCHDOG
    initial begin
        #1ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    // Bursts of writes, as from a steering packet, alternate with bursts of reads, as from a scan.
    initial begin
        for (int i = 0; i < 4; i++) begin
            due_valid[i] = 1'b0;
        end
        #1.0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        for (int round = 0; round < 60; round++) begin
            int first;
            int count;
            first = (round == 0) ? 0 : $urandom_range(63);
            count = (round == 0) ? 64 : $urandom_range(70, 1);
            for (int i = 0; i < count; i++) begin
                @(posedge clk);
                #0.5;
                read_valid    = 1'b0;
                write_valid   = (round == 0) || ($urandom_range(3) != 0);
                write_address = 6'(first + i);
                write_data    = {$urandom, $urandom};
            end
            for (int i = 0; i < 200; i++) begin
                @(posedge clk);
                #0.5;
                write_valid  = 1'b0;
                write_data   = {$urandom, $urandom};
                read_valid   = $urandom_range(4) != 0;
                read_address = 6'($urandom_range(63));
            end
        end
        @(posedge clk);
        #0.5;
        read_valid = 1'b0;
        repeat (5) @(posedge clk);

        // Read one word, then write it and its neighbour with new data
        directed_address = 6'($urandom_range(62));
        @(posedge clk);
        #0.5;
        read_valid   = 1'b1;
        read_address = directed_address;
        @(posedge clk);
        #0.5;
        read_valid = 1'b0;
        repeat (4) @(posedge clk);
        for (int i = 0; i < 2; i++) begin
            @(posedge clk);
            #0.5;
            write_valid   = 1'b1;
            write_address = directed_address + 6'(i);
            write_data    = ~reference[directed_address + 6'(i)];
        end
        @(posedge clk);
        #0.5;
        write_valid = 1'b0;
        repeat (6) @(posedge clk);

        // Reset just after the write is registered, in mid-cycle and just before the macro's edge
        read_all();
        reset_during_write(6'($urandom_range(63)), 0.25);
        reset_during_write(6'($urandom_range(63)), 4.0);
        reset_during_write(6'($urandom_range(63)), 8.26);

        $display("reads checked %0d, held cycles checked %0d, resets during a write %0d",
                 reads_checked, held_checked, reset_writes_checked);
        if (errors == 0 && reads_checked > 5000 && reset_writes_checked == 3) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
