// Four-state run of capon_bf that requires known stream control outputs from each reset assertion on.
`timescale 1ns / 1ps

module four_state_tb;

    localparam real CORE_PERIOD_NS = 8.51;
    localparam real IN_PERIOD_NS   = 12.5;
    localparam real RESET_NS       = 120.0;    // above the 100 ns minimum
    localparam real TIMEOUT_NS     = 400000.0;
    localparam int  READY_WAIT_NS  = 5000;

    // DUT
    logic        clk_core = 1'b0;
    logic        clk_in   = 1'b0;
    logic        rst_core_n = 1'bx;
    logic        rst_in_n   = 1'bx;
    logic [63:0] s_axis_tdata  = 'x;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast  = 1'bx;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
    logic        m_axis_tready = 1'b0;
    wire  [9:0]  scan_out;

    capon_bf #(.LANES(4)) dut (
        .clk_in        (clk_in),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .clk_core      (clk_core),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready),
        .rst_core_n    (rst_core_n),
        .rst_in_n      (rst_in_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (10'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    always #(IN_PERIOD_NS / 2)   clk_in   = ~clk_in;

    // CONTROL OUTPUT MONITOR
    // Armed 1 ns after the first reset assertion and never disarmed. The outputs are
    // sampled every nanosecond and at both edges of both clocks.
    bit  armed = 1'b0;
    int  samples = 0;
    int  unknown = 0;
    int  ready_high = 0;
    int  output_beats = 0;
    int  output_packets = 0;

    task automatic look(input string where);
        if (!armed) begin
            return;
        end
        samples++;
        if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast})) begin
            if (unknown < 8) begin
                $display("%0.1f ns %s: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b (rst_core_n %b, rst_in_n %b)",
                         $realtime, where, s_axis_tready, m_axis_tvalid, m_axis_tlast, rst_core_n, rst_in_n);
            end
            unknown++;
        end
    endtask

    always #1 look("tick");
    always @(clk_core) look("clk_core edge");
    always @(clk_in) look("clk_in edge");

    always @(posedge clk_in) begin
        if (armed && s_axis_tready === 1'b1) begin
            ready_high++;
        end
    end

    always @(posedge clk_core) begin
        if (armed && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1) begin
            output_beats++;
            if (m_axis_tlast === 1'b1) begin
                output_packets++;
            end
        end
    end

    // The sink stalls at random once the first reset is over
    bit sink_random = 1'b0;

    always @(posedge clk_core) begin
        if (sink_random) begin
            m_axis_tready <= ($urandom_range(0, 3) != 0);
        end
    end

    // SOURCE
    // A beat is held until it transfers. Between beats the data and tlast are unknown.
    task automatic send(input logic [63:0] data, input logic last);
        s_axis_tdata  <= data;
        s_axis_tlast  <= last;
        s_axis_tvalid <= 1'b1;
        do begin
            @(posedge clk_in);
        end while (s_axis_tready !== 1'b1);
        s_axis_tdata  <= 'x;
        s_axis_tlast  <= 1'bx;
        s_axis_tvalid <= 1'b0;
    endtask

    function automatic logic [63:0] random_word();
        return {$urandom, $urandom};
    endfunction

    task automatic send_configuration(input int gate_count);
        send({4'h0, 60'd0}, 1'b1);
        send({4'h2, 60'd0}, 1'b0);
        send({8'h01, 24'd0, 32'(gate_count)}, 1'b0);
        send({8'h02, 24'd0, 32'd16}, 1'b1);
    endtask

    task automatic send_steering();
        send({4'h3, 54'd0, 6'd0}, 1'b0);
        for (int word = 0; word < 64; word++) begin
            send(random_word(), word == 63);
        end
    endtask

    task automatic send_pulse(input int gate_count);
        send({4'h1, 60'd0}, 1'b0);
        for (int beat = 0; beat < 3 * gate_count; beat++) begin
            send(random_word(), beat == 3 * gate_count - 1);
        end
    endtask

    task automatic wait_ready();
        for (int ns = 0; ns < READY_WAIT_NS; ns++) begin
            if (s_axis_tready === 1'b1) begin
                return;
            end
            #1;
        end
        $error("FOUR STATE FAIL: s_axis_tready did not rise within %0d ns of the reset release", READY_WAIT_NS);
    endtask

    // SEQUENCE
    initial begin
        #(5.3);
        rst_core_n = 1'b0;
        rst_in_n   = 1'b0;
        #1;
        armed = 1'b1;

        // Both resets from power-up, released apart
        #(RESET_NS);
        rst_in_n = 1'b1;
        #(17.0);
        rst_core_n = 1'b1;
        sink_random = 1'b1;
        wait_ready();
        $display("%0.1f ns: both resets released, s_axis_tready high", $realtime);

        // A whole dwell of one gate, so that every output moves
        send_configuration(1);
        send_steering();
        for (int pulse = 0; pulse < 16; pulse++) begin
            send_pulse(1);
        end
        fork
            wait (output_packets >= 1);
            #(100000.0);
        join_any
        disable fork;
        if (output_packets < 1) begin
            $error("FOUR STATE FAIL: no output packet after the first dwell");
        end
        $display("%0.1f ns: first dwell done, %0d output beats", $realtime, output_beats);

        // Each reset alone and then both, each in mid-pulse. The source finishes the
        // packet that the reset cut, and the next packets start afresh.
        for (int kind = 1; kind <= 3; kind++) begin
            bit stop;
            stop = 1'b0;
            fork
                begin
                    send_configuration(2);
                    while (!stop) begin
                        send_pulse(2);
                    end
                end
                begin
                    #(400.0 + 37.0 * kind);
                    stop = 1'b1;
                    if (kind != 2) begin
                        rst_core_n = 1'b0;
                    end
                    if (kind != 1) begin
                        rst_in_n = 1'b0;
                    end
                    #(RESET_NS);
                    rst_core_n = 1'b1;
                    rst_in_n   = 1'b1;
                end
            join
            wait_ready();
            send_configuration(2);
            send_pulse(2);
            send_pulse(2);
            $display("%0.1f ns: traffic across the %s done", $realtime,
                     kind == 1 ? "core reset" : kind == 2 ? "input reset" : "reset of both");
        end
        #(2000.0);

        // RESULT
        $display("monitor: %0d samples, %0d unknown; s_axis_tready high in %0d clk_in cycles; %0d output beats, %0d packets",
                 samples, unknown, ready_high, output_beats, output_packets);
        if (unknown != 0) begin
            $error("FOUR STATE FAIL: a stream control output was unknown in %0d samples", unknown);
        end else if (ready_high == 0 || output_beats == 0) begin
            $error("FOUR STATE FAIL: the stream control outputs never moved");
        end else begin
            $display("FOUR STATE PASS");
        end
        $finish;
    end

    initial begin
        #(TIMEOUT_NS);
        $error("FOUR STATE FAIL: time-out at %0.1f ns", $realtime);
        $finish;
    end

endmodule
