// Unit testbench of the input FIFO and the link handshake between the two resets.
`timescale 1ns/1ps

module input_fifo_tb;

    localparam real IN_PERIOD   = 12.5;
    localparam real CORE_PERIOD = 8.51;
    localparam real MIN_RESET   = 100.0;

    logic        clk_in = 1'b0;
    logic        clk_core = 1'b0;
    logic        rst_in_pin_n = 1'b1;
    logic        rst_core_pin_n = 1'b1;
    logic        rst_in_n;
    logic        rst_core_n;
    logic [63:0] s_axis_tdata;
    logic        s_axis_tvalid;
    logic        s_axis_tlast;
    logic        s_axis_tready;
    logic        read_valid;
    logic [63:0] read_data;
    logic        read_last;
    logic        read_pop;
    logic        link_down;

    always #(IN_PERIOD / 2.0) clk_in = ~clk_in;
    always #(CORE_PERIOD / 2.0) clk_core = ~clk_core;

    reset_sync u_rst_in (
        .clk        (clk_in),
        .rst_n      (rst_in_pin_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_in_n)
    );

    reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_n      (rst_core_pin_n),
        .scan_mode  (1'b0),
        .rst_sync_n (rst_core_n)
    );

    input_fifo dut (
        .clk_in        (clk_in),
        .rst_in_n      (rst_in_n),
        .clk_core      (clk_core),
        .rst_core_n    (rst_core_n),
        .scan_en       (1'b0),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .read_valid    (read_valid),
        .read_data     (read_data),
        .read_last     (read_last),
        .read_pop      (read_pop),
        .link_down     (link_down)
    );

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        $display("%0.2f ns: ERROR %s", $realtime, message);
        if (errors > 20) begin
            $display("BENCH FAIL");
            $finish;
        end
    endtask

    function automatic logic [63:0] beat_data(input int unsigned number);
        return {number, number ^ 32'hA5C3_5A3C};
    endfunction

    function automatic logic beat_last(input int unsigned number);
        return ^number[3:0];
    endfunction

    // SOURCE
    int unsigned next_sequence = 0;
    int unsigned valid_percent = 100;
    int unsigned first_new_sequence = 0;
    bit          recovering = 1'b1;
    int unsigned recoveries = 0;

    always @(posedge clk_in) begin
        if (s_axis_tvalid && s_axis_tready) begin
            if (recovering && rst_in_pin_n && rst_core_pin_n) begin
                recovering         <= 1'b0;
                first_new_sequence <= next_sequence;
                recoveries         <= recoveries + 1;
            end
            next_sequence <= next_sequence + 1;
        end
    end

    always @(posedge clk_in) begin
        if (!s_axis_tvalid || s_axis_tready) begin
            s_axis_tvalid <= ($urandom_range(99) < valid_percent);
        end
    end

    always_comb begin
        s_axis_tdata = beat_data(next_sequence);
        s_axis_tlast = beat_last(next_sequence);
    end

    // SINK
    int unsigned pop_percent = 100;
    int unsigned last_received = 0;
    int unsigned expected = 0;
    int unsigned received = 0;
    bit          have_received = 1'b0;
    bit          strict = 1'b0;
    bit          disturbed = 1'b0;
    int unsigned recoveries_seen = 0;
    bit          pop_enable;

    always @(posedge clk_core) begin
        pop_enable <= ($urandom_range(99) < pop_percent);
    end

    assign read_pop = read_valid & pop_enable;

    always @(posedge clk_core) begin
        int unsigned number;
        if (recoveries != recoveries_seen) begin
            recoveries_seen = recoveries;
            strict          = 1'b1;
            expected        = first_new_sequence;
        end
        if (disturbed) begin
            strict = 1'b0;
        end
        if (read_pop) begin
            number = read_data[63:32];
            if (read_data != beat_data(number) || read_last != beat_last(number)) begin
                fail($sformatf("corrupt beat %h last %b", read_data, read_last));
            end
            if (have_received && number <= last_received) begin
                fail($sformatf("beat %0d after %0d: duplicated or reordered", number, last_received));
            end
            if (strict && number != expected) begin
                fail($sformatf("beat %0d where %0d was due", number, expected));
            end
            last_received = number;
            have_received = 1'b1;
            expected      = number + 1;
            received++;
        end
    end

    // RESET CHECKS
    realtime input_assert_time = 0.0;
    realtime core_assert_time = 0.0;
    realtime release_time = 0.0;
    bit      core_window = 1'b0;
    bit      release_window = 1'b0;
    int      edges_since_core = 0;
    int      edges_since_release = 0;
    int      worst_fall = 0;
    int      worst_rise = 0;
    int      worst_link_down = 0;

    always @(posedge clk_in) begin
        if (!rst_in_pin_n && $realtime > input_assert_time && s_axis_tready) begin
            fail("tready high during the input reset");
        end
        if (core_window && $realtime > core_assert_time) begin
            edges_since_core <= edges_since_core + 1;
            if (s_axis_tready) begin
                if (edges_since_core + 1 > worst_fall) begin
                    worst_fall <= edges_since_core + 1;
                end
                if (edges_since_core >= 3) begin
                    fail($sformatf("tready still high %0d clk_in edges after the core reset", edges_since_core + 1));
                end
            end
            if (rst_core_pin_n && edges_since_core >= 8) begin
                core_window <= 1'b0;
            end
        end
        if (release_window) begin
            edges_since_release <= edges_since_release + 1;
            if (s_axis_tready) begin
                release_window <= 1'b0;
                if (edges_since_release > worst_rise) begin
                    worst_rise <= edges_since_release;
                end
            end else if (edges_since_release >= 40) begin
                fail("tready not up 40 clk_in cycles after the resets");
                release_window <= 1'b0;
            end
        end
    end

    always @(posedge clk_core) begin
        if (!rst_core_n && read_valid) begin
            fail("read_valid during the core reset");
        end
    end

    task automatic watch_link_down();
        int cycles = 0;
        while (!link_down && cycles < 8) begin
            @(posedge clk_core);
            cycles++;
        end
        if (!link_down) begin
            fail("no link_down after the input reset");
        end else if (cycles > worst_link_down) begin
            worst_link_down = cycles;
        end
    endtask

    // kind 0: core reset, 1: input reset, 2: both; a positive stagger releases the core later
    task automatic pulse_reset(input int kind, input realtime length, input realtime stagger);
        bit core_running;
        core_running = ~dut.core_hold;
        disturbed = 1'b1;
        recovering = 1'b1;
        if (kind != 1) begin
            rst_core_pin_n = 1'b0;
            core_window = 1'b1;
            core_assert_time = $realtime;
            edges_since_core = 0;
        end
        if (kind != 0) begin
            rst_in_pin_n = 1'b0;
            input_assert_time = $realtime;
        end
        if (kind == 1 && core_running) begin
            fork
                watch_link_down();
            join_none
        end
        #(length);
        if (kind == 2 && stagger < 0.0) begin
            rst_core_pin_n = 1'b1;
            #(-stagger);
        end
        rst_in_pin_n = 1'b1;
        if (kind == 2 && stagger > 0.0) begin
            #(stagger);
        end
        rst_core_pin_n = 1'b1;
        release_window = 1'b1;
        edges_since_release = 0;
        #0.001;
        disturbed = 1'b0;
    endtask

    task automatic wait_link_up();
        int guard = 0;
        while (recovering && guard < 200) begin
            @(posedge clk_in);
            guard++;
        end
        if (recovering) begin
            fail("link did not come up");
        end
    endtask

    task automatic drain();
        int guard = 0;
        valid_percent = 0;
        pop_percent = 100;
        repeat (4) @(posedge clk_in);
        while (last_received + 1 != next_sequence && guard < 100) begin
            @(posedge clk_core);
            guard++;
        end
        if (have_received && last_received + 1 != next_sequence) begin
            fail($sformatf("beats lost: last received %0d, last sent %0d", last_received, next_sequence - 1));
        end
    endtask

    // WATCHDOG
    initial begin
        #5ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        int resets = 0;
        s_axis_tvalid = 1'b0;

        // both resets from power-up
        // A random start may already hold the synchronised reset low, so the asynchronous clear
        // of the FIFO flops waits for the first clock edge; tready is judged from the edge after.
        #1.0;
        rst_in_pin_n = 1'b0;
        rst_core_pin_n = 1'b0;
        input_assert_time = IN_PERIOD;
        #(MIN_RESET);
        rst_in_pin_n = 1'b1;
        rst_core_pin_n = 1'b1;
        release_window = 1'b1;
        edges_since_release = 0;
        wait_link_up();

        // steady traffic at several rates
        for (int rate = 0; rate < 4; rate++) begin
            valid_percent = (rate == 3) ? 100 : 30 + 25 * rate;
            pop_percent   = (rate == 0) ? 100 : 15 + 20 * rate;
            repeat (300) @(posedge clk_core);
        end
        drain();

        // minimum-length resets swept across the phases of a pointer transfer
        for (int kind = 0; kind < 3; kind++) begin
            for (int step = 0; step < 80; step++) begin
                valid_percent = 100;
                pop_percent = (step % 3 == 0) ? 100 : 40;
                repeat (20) @(posedge clk_in);
                #(step * 0.5);
                pulse_reset(kind, MIN_RESET, (step % 5) * 7.0);
                resets++;
                wait_link_up();
                repeat (30) @(posedge clk_core);
                drain();
            end
        end

        // longer resets at random moments and rates, with the link busy or full
        for (int trial = 0; trial < 120; trial++) begin
            valid_percent = $urandom_range(100, 20);
            pop_percent = $urandom_range(100, 10);
            repeat ($urandom_range(60, 1)) @(posedge clk_core);
            #($urandom_range(12000) / 1000.0);
            pulse_reset($urandom_range(2), MIN_RESET + $urandom_range(300), $urandom_range(200) - 100.0);
            resets++;
            wait_link_up();
            repeat ($urandom_range(80, 10)) @(posedge clk_core);
            drain();
        end

        $display("resets %0d, beats sent %0d, received %0d", resets, next_sequence, received);
        $display("worst: tready last high at clk_in edge %0d after a core reset, up %0d edges after release, link_down %0d core cycles after an input reset",
                 worst_fall, worst_rise, worst_link_down);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
