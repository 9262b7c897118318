// Unit testbench of the output buffer and stream master under back-pressure and reset.
`timescale 1ns/1ps

module output_stream_tb;

    logic clk = 1'b0;
    logic rst_n = 1'b1;

    always #4.255 clk = ~clk;

    logic        power_valid = 1'b0;
    logic        power_ready;
    logic [63:0] power_data;
    logic        power_last;
    logic [63:0] m_axis_tdata;
    logic        m_axis_tvalid;
    logic        m_axis_tlast;
    logic        m_axis_tready = 1'b0;

    output_stream dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .power_valid   (power_valid),
        .power_ready   (power_ready),
        .power_data    (power_data),
        .power_last    (power_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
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

    function automatic logic [63:0] beat_data(input int unsigned number);
        return {~number, number};
    endfunction

    // SOURCE AND SINK
    // Beat n carries n, and every eighth beat is a tlast, as at the end of a dwell.
    // A paced source offers a beat at most every second cycle, as the scan does.
    int unsigned sent = 0;
    int unsigned received = 0;
    int unsigned valid_percent = 100;
    int unsigned ready_percent = 100;
    bit          paced = 1'b0;
    bit          held = 1'b0;
    logic [64:0] held_beat;
    bit          restarted = 1'b0;

    assign power_data = beat_data(sent);
    assign power_last = (sent % 8) == 7;

    always @(posedge clk) begin
        if (power_valid && power_ready) begin
            sent <= sent + 1;
        end
        if (paced && power_valid && power_ready) begin
            power_valid <= 1'b0;
        end else if (!power_valid || power_ready) begin
            power_valid <= rst_n && ($urandom_range(99) < valid_percent);
        end
        m_axis_tready <= ($urandom_range(99) < ready_percent);
    end

    // STEADY STREAM
    // With tready held high and a paced source, no beat is refused and every beat
    // leaves exactly two cycles after it was taken.
    bit          steady = 1'b0;
    int unsigned cycle = 0;
    int unsigned taken_cycle [$];
    int unsigned steady_beats = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (!steady || !rst_n) begin
            taken_cycle.delete();
        end else begin
            if (power_valid && !power_ready) begin
                fail("beat refused in a steady stream");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (taken_cycle.size() == 0) begin
                    fail("beat left without being taken in the steady stream");
                end else if (cycle - taken_cycle.pop_front() != 2) begin
                    fail("beat did not leave two cycles after it was taken");
                end
                steady_beats++;
            end
            if (power_valid && power_ready) begin
                taken_cycle.push_back(cycle);
            end
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            if (m_axis_tvalid) begin
                fail("tvalid during reset");
            end
            held = 1'b0;
        end else begin
            if (held && !(m_axis_tvalid && {m_axis_tlast, m_axis_tdata} == held_beat)) begin
                fail("beat withdrawn or changed before it was taken");
            end
            held = m_axis_tvalid && !m_axis_tready;
            held_beat = {m_axis_tlast, m_axis_tdata};
            if (m_axis_tvalid && m_axis_tready) begin
                if (restarted) begin
                    received  = m_axis_tdata[31:0];
                    restarted = 1'b0;
                end
                if (m_axis_tdata != beat_data(received) || m_axis_tlast != ((received % 8) == 7)) begin
                    fail($sformatf("beat %h last %b, expected beat %0d", m_axis_tdata, m_axis_tlast, received));
                end
                received++;
            end
        end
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
        int accepted;
        #1.0;
        rst_n = 1'b0;
        repeat (3) @(negedge clk);
        rst_n = 1'b1;

        // a stalled sink holds the entry and the output register
        ready_percent = 0;
        repeat (40) @(posedge clk);
        if (sent != 2) begin
            fail($sformatf("%0d beats taken behind a stalled sink, not two", sent));
        end
        accepted = sent;
        repeat (20) @(posedge clk);
        if (sent != accepted) begin
            fail("beats accepted beyond the buffer");
        end

        // drain, then a steady stream at the scan's rate
        ready_percent = 100;
        valid_percent = 0;
        repeat (10) @(posedge clk);
        paced = 1'b1;
        for (int rate = 0; rate < 3; rate++) begin
            valid_percent = (rate == 0) ? 100 : $urandom_range(90, 20);
            steady = 1'b1;
            repeat (1000) @(posedge clk);
            steady = 1'b0;
        end
        paced = 1'b0;
        if (steady_beats < 1000) begin
            fail($sformatf("only %0d beats in the steady stream", steady_beats));
        end

        // rates from free-running to heavy back-pressure
        for (int rate = 0; rate < 12; rate++) begin
            valid_percent = (rate % 3 == 0) ? 100 : $urandom_range(100, 10);
            ready_percent = (rate % 4 == 0) ? 100 : $urandom_range(100, 5);
            repeat (2000) @(posedge clk);
        end

        // a core reset abandons the packet in progress
        for (int trial = 0; trial < 10; trial++) begin
            repeat ($urandom_range(200, 10)) @(posedge clk);
            @(negedge clk);
            rst_n = 1'b0;
            #0.1;
            if (m_axis_tvalid) begin
                fail("tvalid not cleared at the reset");
            end
            repeat (12) @(negedge clk);
            rst_n = 1'b1;
            restarted = 1'b1;
        end

        valid_percent = 100;
        ready_percent = 50;
        repeat (500) @(posedge clk);
        valid_percent = 0;
        ready_percent = 100;
        repeat (40) @(posedge clk);
        $display("beats sent %0d, received up to %0d", sent, received);
        if (received != sent) begin
            fail("beats left in the buffer");
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
