// Unit testbench of the packet parser and the configuration registers against the stream model.
`timescale 1ns/1ps

module packet_parser_tb;

    localparam int MAX_ITEMS  = 40000;
    localparam int MAX_BEATS  = 400000;
    localparam int MAX_WRITES = 8000;
    localparam int MAX_TABLES = 64;

    localparam logic [3:0] ITEM_BEAT       = 4'd0;
    localparam logic [3:0] ITEM_LINK_DOWN  = 4'd1;
    localparam logic [3:0] ITEM_CORE_RESET = 4'd2;
    localparam logic [3:0] ITEM_HANDOVER   = 4'd3;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    // VECTORS
    logic [71:0]  items [MAX_ITEMS];
    logic [103:0] engine [MAX_BEATS];
    logic [71:0]  writes [MAX_WRITES];
    logic [63:0]  tables [MAX_TABLES * 64];
    int item_count;
    int engine_count;
    int write_count;
    int table_count;

    function automatic int read_lines(input string path, input int width);
        int file;
        int count;
        logic [103:0] word;
        file = $fopen(path, "r");
        if (file == 0) begin
            $display("ERROR cannot open %s", path);
            $display("BENCH FAIL");
            $finish;
        end
        count = 0;
        while ($fscanf(file, "%h\n", word) == 1) begin
            case (width)
                0: items[count] = word[71:0];
                1: engine[count] = word;
                2: writes[count] = word[71:0];
                default: tables[count] = word[63:0];
            endcase
            count++;
        end
        $fclose(file);
        return count;
    endfunction

    // DUT
    logic        fifo_valid;
    logic [63:0] fifo_data;
    logic        fifo_last;
    logic        fifo_pop;
    logic        link_down = 1'b0;
    logic        config_write_valid;
    logic [7:0]  config_write_address;
    logic [31:0] config_write_value;
    logic        pulse_start;
    logic        next_pulse_last;
    logic [7:0]  last_gate;
    logic        pulse_first;
    logic        pulse_last;
    logic [23:0] pulse_d;
    logic        steer_write_valid;
    logic [5:0]  steer_write_address;
    logic [63:0] steer_write_data;
    logic        scan_done;
    logic        sample_valid;
    logic        sample_ready;
    logic [63:0] sample_data;
    logic [1:0]  sample_beat;
    logic [7:0]  sample_gate;
    logic        sample_gate_last;

    packet_parser u_parser (
        .clk                  (clk),
        .rst_n                (rst_n),
        .scan_en              (1'b0),
        .fifo_valid           (fifo_valid),
        .fifo_data            (fifo_data),
        .fifo_last            (fifo_last),
        .fifo_pop             (fifo_pop),
        .link_down            (link_down),
        .config_write_valid   (config_write_valid),
        .config_write_address (config_write_address),
        .config_write_value   (config_write_value),
        .pulse_start          (pulse_start),
        .next_pulse_last      (next_pulse_last),
        .last_gate            (last_gate),
        .steer_write_valid    (steer_write_valid),
        .steer_write_address  (steer_write_address),
        .steer_write_data     (steer_write_data),
        .scan_done            (scan_done),
        .sample_valid         (sample_valid),
        .sample_ready         (sample_ready),
        .sample_data          (sample_data),
        .sample_beat          (sample_beat),
        .sample_gate          (sample_gate),
        .sample_gate_last     (sample_gate_last)
    );

    config_regs u_config (
        .clk             (clk),
        .rst_n           (rst_n),
        .scan_en         (1'b0),
        .write_valid     (config_write_valid),
        .write_address   (config_write_address),
        .write_value     (config_write_value),
        .pulse_start     (pulse_start),
        .last_gate       (last_gate),
        .next_pulse_last (next_pulse_last),
        .pulse_first     (pulse_first),
        .pulse_last      (pulse_last),
        .pulse_d         (pulse_d)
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

    // SOURCE
    // The head index moves with a non-blocking assignment, so the parser samples the old beat.
    int          head = 0;
    int unsigned valid_percent;
    int unsigned ready_percent;
    bit          source_enable;
    bit          parser_busy;
    int          event_wait = 0;
    bit          scan_held = 1'b0;
    int          handovers_due = 0;

    assign parser_busy = sample_valid || (u_parser.state == u_parser.FILL) || (u_parser.state == u_parser.FILL_DROP);
    assign fifo_valid  = (head < item_count) && (items[head][71:68] == ITEM_BEAT) && source_enable && rst_n && !link_down;
    assign fifo_data   = items[head][63:0];
    assign fifo_last   = items[head][64];

    always @(posedge clk) begin
        source_enable <= ($urandom_range(99) < valid_percent);
        sample_ready  <= ($urandom_range(99) < ready_percent);
    end

    // Link down waits for the beats before it; a core reset also waits for the parser to go quiet.
    always @(posedge clk) begin
        link_down <= 1'b0;
        if (fifo_valid && fifo_pop) begin
            head <= head + 1;
        end else if (head < item_count && items[head][71:68] == ITEM_LINK_DOWN && rst_n) begin
            if (event_wait < 3) begin
                event_wait <= event_wait + 1;
            end else begin
                event_wait <= 0;
                link_down  <= 1'b1;
                head       <= head + 1;
            end
        end else if (head < item_count && items[head][71:68] == ITEM_HANDOVER && rst_n) begin
            scan_held     <= 1'b1;
            handovers_due <= handovers_due + 1;
            head          <= head + 1;
        end else if (head < item_count && items[head][71:68] == ITEM_CORE_RESET && rst_n && !parser_busy) begin
            if (event_wait < 2) begin
                event_wait <= event_wait + 1;
            end else begin
                event_wait <= 0;
                head       <= head + 1;
                reset_pulse();
            end
        end
    end

    task automatic reset_pulse();
        rst_n <= 1'b0;
        repeat (3) @(negedge clk);
        rst_n <= 1'b1;
    endtask

    // ENGINE STUB
    int engine_index = 0;
    int scan_timer = -1;
    bit scan_open = 1'b0;

    always @(posedge clk) begin
        logic [103:0] want;
        if (rst_n && sample_valid && sample_ready) begin
            want = engine[engine_index];
            if (engine_index >= engine_count) begin
                fail("beat beyond the expected stream");
            end else if (sample_gate != want[103:96] || sample_beat != want[95:92]
                         || sample_gate_last != want[90] || pulse_first != want[89] || pulse_last != want[88]
                         || pulse_d != want[87:64] || sample_data != want[63:0]) begin
                fail($sformatf("beat %0d: gate %0d beat %0d gate_last %b first %b last %b d %h data %h, expected %h",
                               engine_index, sample_gate, sample_beat, sample_gate_last, pulse_first, pulse_last,
                               pulse_d, sample_data, want));
            end
            engine_index <= engine_index + 1;
        end
    end

    // The pulse scalar is written in the cycle after the header, so a pulse's first beat
    // must not reach the engine before the second cycle after it.
    int unsigned cycle = 0;
    int unsigned header_cycle = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && pulse_start) begin
            header_cycle <= cycle;
        end
        if (rst_n && sample_valid && sample_ready && sample_gate == 8'd0 && sample_beat == 2'd0
            && cycle - header_cycle < 2) begin
            fail("first beat of a pulse taken in the cycle after its header");
        end
    end

    // The scan of a dwell ends a random time after its final beat. After a handover item the
    // next scan to finish waits for the next dwell's last-pulse header and ends in its cycle,
    // so that one open scan closes as the next opens.
    logic scan_end = 1'b0;
    bit   scan_waiting = 1'b0;
    logic handover;
    int   handovers = 0;

    assign handover  = scan_waiting && pulse_start && next_pulse_last;
    assign scan_done = scan_end || handover;

    always @(posedge clk) begin
        scan_end <= 1'b0;
        if (!rst_n) begin
            scan_timer   <= -1;
            scan_open    <= 1'b0;
            scan_waiting <= 1'b0;
        end else begin
            if (scan_timer == 0) begin
                scan_end  <= 1'b1;
                scan_open <= 1'b0;
            end
            if (sample_valid && sample_ready && pulse_last && sample_gate_last && sample_beat == 2'd2) begin
                if (scan_held) begin
                    scan_waiting <= 1'b1;
                    scan_held    <= 1'b0;
                end else begin
                    scan_timer <= $urandom_range(200);
                end
            end else if (scan_timer >= 0) begin
                scan_timer <= scan_timer - 1;
            end
            if (handover) begin
                scan_waiting <= 1'b0;
                handovers++;
            end
            if (pulse_start && next_pulse_last) begin
                scan_open <= 1'b1;
            end
        end
    end

    // A beat popped in a pulse is offered in the next cycle
    logic [63:0] popped_data;
    bit          popped = 1'b0;

    always @(posedge clk) begin
        popped <= 1'b0;
        if (fifo_valid && fifo_pop && u_parser.state == u_parser.PULSE) begin
            popped      <= 1'b1;
            popped_data <= fifo_data;
        end
        if (popped && !(sample_valid && sample_data == popped_data)) begin
            fail("popped beat not offered in the next cycle");
        end
    end

    // STEERING
    logic [63:0] mirror [64];
    int          write_index = 0;
    int          table_index = 0;

    initial begin
        for (int i = 0; i < 64; i++) begin
            mirror[i] = 64'd0;
        end
    end

    always @(posedge clk) begin
        if (rst_n && steer_write_valid) begin
            if (scan_open) begin
                fail("steering write while a scan is open");
            end
            if (write_index >= write_count || writes[write_index] != {2'b00, steer_write_address, steer_write_data}) begin
                fail($sformatf("table write %0d: %0d %h, expected %h", write_index, steer_write_address,
                               steer_write_data, writes[write_index]));
            end
            mirror[steer_write_address] = steer_write_data;
            write_index <= write_index + 1;
        end
        if (rst_n && pulse_start && next_pulse_last) begin
            for (int i = 0; i < 64; i++) begin
                if (mirror[i] != tables[table_index * 64 + i]) begin
                    fail($sformatf("scan %0d: table word %0d is %h, expected %h", table_index, i, mirror[i],
                                   tables[table_index * 64 + i]));
                end
            end
            table_index <= table_index + 1;
        end
    end

    // COUNTS
    int held_cycles = 0;
    int fill_beats = 0;
    int link_downs_in_pulse = 0;

    always @(posedge clk) begin
        if (u_parser.state == u_parser.STEERING && fifo_valid && !steer_write_valid) begin
            held_cycles++;
        end
        if (sample_valid && sample_ready && u_parser.state inside {u_parser.FILL, u_parser.FILL_DROP}) begin
            fill_beats++;
        end
        if (link_down && u_parser.state == u_parser.PULSE) begin
            link_downs_in_pulse++;
        end
    end

    // WATCHDOG
    initial begin
        #20ms;
        fail("watchdog");
        $display("BENCH FAIL");
        $finish;
    end

    // SEQUENCE
    initial begin
        string folder;
        int idle = 0;
        if (!$value$plusargs("vectors=%s", folder)) begin
            folder = "build/unit_io/parser_1";
        end
        item_count   = read_lines({folder, "/stream.hex"}, 0);
        engine_count = read_lines({folder, "/engine.hex"}, 1);
        write_count  = read_lines({folder, "/writes.hex"}, 2);
        table_count  = read_lines({folder, "/tables.hex"}, 3) / 64;
        valid_percent = $urandom_range(100, 30);
        ready_percent = $urandom_range(100, 20);
        if ($urandom_range(3) == 0 || $test$plusargs("full_rate")) begin
            valid_percent = 100;
            ready_percent = 100;
        end

        // Reset with a falling edge: a level that is low from time zero clears no gated register.
        #1.0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        while (idle < 400) begin
            @(posedge clk);
            idle = (head >= item_count && engine_index >= engine_count && scan_timer < 0 && !scan_waiting) ? idle + 1 : 0;
        end

        $display("held steering cycles %0d, zero beats %0d, link downs in a pulse %0d", held_cycles, fill_beats,
                 link_downs_in_pulse);
        $display("scan handovers %0d of %0d", handovers, handovers_due);
        $display("items %0d, engine beats %0d of %0d, table writes %0d of %0d, scans %0d of %0d, rates %0d/%0d",
                 head, engine_index, engine_count, write_index, write_count, table_index, table_count,
                 valid_percent, ready_percent);
        if (engine_index != engine_count || write_index != write_count || table_index != table_count) begin
            fail("stream not completed");
        end
        if (handovers != handovers_due) begin
            fail("a scan handover did not meet its last-pulse header");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
