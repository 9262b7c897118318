// Update latency probe of capon_bf at four lanes, from the input FIFO's pop to the state macros' writes.
`timescale 1ns / 1ps

module latency_tb;

    localparam real CORE_PERIOD_NS = 8.51;
    localparam real IN_PERIOD_NS   = 12.5;
    localparam int  GATES          = 48;
    localparam int  IDLE_PULSE     = 2;      // gates of this pulse arrive with the engine idle
    localparam int  PULSES         = 4;
    localparam real TIMEOUT_NS     = 500000.0;

    // DUT
    logic        clk_core = 1'b0;
    logic        clk_in   = 1'b0;
    logic        rst_core_n = 1'b0;
    logic        rst_in_n   = 1'b0;
    logic [63:0] s_axis_tdata  = '0;
    logic        s_axis_tvalid = 1'b0;
    logic        s_axis_tlast  = 1'b0;
    wire         s_axis_tready;
    wire  [63:0] m_axis_tdata;
    wire         m_axis_tvalid;
    wire         m_axis_tlast;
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
        .m_axis_tready (1'b1),
        .rst_core_n    (rst_core_n),
        .rst_in_n      (rst_in_n),
        .scan_en       (1'b0),
        .scan_mode     (1'b0),
        .scan_in       (10'd0),
        .scan_out      (scan_out)
    );

    always #(CORE_PERIOD_NS / 2) clk_core = ~clk_core;
    always #(IN_PERIOD_NS / 2)   clk_in   = ~clk_in;

    // MACRO PINS
    // Index 2 x bank + rank. The pins are read at the sram_512x64 wrappers rather than at
    // the bank's command registers, which run on a gated clock.
    logic [7:0] macro_enable;
    logic [7:0] macro_write;
    logic [8:0] macro_address [8];

    assign macro_enable[0]  = dut.u_bank0.u_rank0.enable;
    assign macro_write[0]   = dut.u_bank0.u_rank0.write;
    assign macro_address[0] = dut.u_bank0.u_rank0.address;
    assign macro_enable[1]  = dut.u_bank0.u_rank1.enable;
    assign macro_write[1]   = dut.u_bank0.u_rank1.write;
    assign macro_address[1] = dut.u_bank0.u_rank1.address;
    assign macro_enable[2]  = dut.u_bank1.u_rank0.enable;
    assign macro_write[2]   = dut.u_bank1.u_rank0.write;
    assign macro_address[2] = dut.u_bank1.u_rank0.address;
    assign macro_enable[3]  = dut.u_bank1.u_rank1.enable;
    assign macro_write[3]   = dut.u_bank1.u_rank1.write;
    assign macro_address[3] = dut.u_bank1.u_rank1.address;
    assign macro_enable[4]  = dut.u_bank2.u_rank0.enable;
    assign macro_write[4]   = dut.u_bank2.u_rank0.write;
    assign macro_address[4] = dut.u_bank2.u_rank0.address;
    assign macro_enable[5]  = dut.u_bank2.u_rank1.enable;
    assign macro_write[5]   = dut.u_bank2.u_rank1.write;
    assign macro_address[5] = dut.u_bank2.u_rank1.address;
    assign macro_enable[6]  = dut.u_bank3.u_rank0.enable;
    assign macro_write[6]   = dut.u_bank3.u_rank0.write;
    assign macro_address[6] = dut.u_bank3.u_rank0.address;
    assign macro_enable[7]  = dut.u_bank3.u_rank1.enable;
    assign macro_write[7]   = dut.u_bank3.u_rank1.write;
    assign macro_address[7] = dut.u_bank3.u_rank1.address;

    // PROBE
    // Both events are taken in the cycle in which they are asserted, sampled at the
    // clk_core edge that ends it: the pop of a gate's third beat in the input FIFO, and
    // enable and write at a state macro's pins, which the macro performs at that edge.
    // An update writes each of its gate's four words in each of the four banks, and its
    // latency ends at the last of these 16 macro writes.
    int cycle = 0;
    int pulse = -1;
    int pop_cycle  [256];
    int pop_pulse  [256];
    bit idle_start [256];
    bit [15:0] written [256];
    int latency    [PULSES][GATES];
    bit measured   [PULSES][GATES];
    int busy_arrivals = 0;
    int probe_errors = 0;

    initial begin
        for (int gate = 0; gate < 256; gate++) begin
            pop_pulse[gate] = -1;
        end
    end

    always @(posedge clk_core) begin
        cycle++;
        if (dut.u_parser.pulse_start) begin
            pulse++;
        end

        // Third beats
        if (dut.u_fifo.read_pop && dut.u_parser.emit_beat) begin
            automatic int gate = dut.u_parser.next_gate;
            if (dut.u_parser.next_beat == 2'd0) begin
                idle_start[gate] = !dut.u_engine.ctx_busy[0] && !dut.u_engine.ctx_busy[1]
                                   && !dut.u_engine.chain_active && !dut.u_engine.post_busy;
            end
            if (dut.u_parser.next_beat == 2'd2) begin
                if (written[gate] != '0 && written[gate] != '1) begin
                    $error("LATENCY FAIL: gate %0d arrived on pulse %0d with %0d of 16 macro writes of its previous update",
                           gate, pulse, $countones(written[gate]));
                    probe_errors++;
                end
                written[gate]   = '0;
                pop_cycle[gate] = cycle;
                pop_pulse[gate] = pulse;
            end
        end

        // Macro writes
        // Only a known 1 counts, since the pins may be unknown until the first edge in reset.
        for (int macro = 0; macro < 8; macro++) begin
            if (macro_enable[macro] === 1'b1 && macro_write[macro] === 1'b1) begin
                automatic int bank = macro / 2;
                automatic int gate = {macro_address[macro][8:2], 1'(macro % 2)};
                automatic int word = macro_address[macro][1:0];
                automatic int slot = 4 * bank + word;
                automatic int from = pop_pulse[gate];
                if ($isunknown(macro_address[macro])) begin
                    $error("LATENCY FAIL: bank %0d rank %0d writes an unknown address", bank, macro % 2);
                    probe_errors++;
                end else if (gate >= GATES || from < 0 || from >= PULSES) begin
                    $error("LATENCY FAIL: bank %0d rank %0d address %0d matches no gate that has arrived",
                           bank, macro % 2, macro_address[macro]);
                    probe_errors++;
                end else if (written[gate][slot]) begin
                    $error("LATENCY FAIL: gate %0d of pulse %0d has word %0d written twice in bank %0d",
                           gate, from, word, bank);
                    probe_errors++;
                end else begin
                    written[gate][slot] = 1'b1;
                    if (written[gate] == '1) begin
                        latency[from][gate]  = cycle - pop_cycle[gate];
                        measured[from][gate] = 1'b1;
                        if (from == IDLE_PULSE && !idle_start[gate]) begin
                            busy_arrivals++;
                        end
                    end
                end
            end
        end
    end

    // SOURCE
    task automatic send(input logic [63:0] data, input logic last);
        s_axis_tdata  <= data;
        s_axis_tlast  <= last;
        s_axis_tvalid <= 1'b1;
        do begin
            @(posedge clk_in);
        end while (s_axis_tready !== 1'b1);
        s_axis_tvalid <= 1'b0;
    endtask

    // Idle: nothing in the FIFO, the parser's sample register or the engine
    function automatic bit engine_idle();
        return !dut.u_fifo.read_valid && !dut.u_parser.sample_valid
               && !dut.u_engine.ctx_busy[0] && !dut.u_engine.ctx_busy[1]
               && !dut.u_engine.chain_active && !dut.u_engine.post_busy;
    endfunction

    task automatic wait_idle();
        int quiet;
        quiet = 0;
        for (int count = 0; count < 10000 && quiet < 8; count++) begin
            @(posedge clk_core);
            quiet = engine_idle() ? quiet + 1 : 0;
        end
        if (quiet < 8) begin
            $error("LATENCY FAIL: the engine did not go idle");
        end
        @(posedge clk_in);
    endtask

    task automatic send_pulse(input bit apart);
        if (apart) begin
            wait_idle();
        end
        send({4'h1, 60'd0}, 1'b0);
        for (int gate = 0; gate < GATES; gate++) begin
            if (apart) begin
                wait_idle();
            end
            for (int beat = 0; beat < 3; beat++) begin
                send({$urandom, $urandom}, gate == GATES - 1 && beat == 2);
            end
        end
    endtask

    // Minimum, mean and maximum over the gates of one pulse
    task automatic summary(input string name, input int index, output int worst);
        int least;
        int total;
        int count;
        least = 1 << 30;
        worst = 0;
        total = 0;
        count = 0;
        for (int gate = 0; gate < GATES; gate++) begin
            if (measured[index][gate]) begin
                least = (latency[index][gate] < least) ? latency[index][gate] : least;
                worst = (latency[index][gate] > worst) ? latency[index][gate] : worst;
                total += latency[index][gate];
                count++;
            end
        end
        if (count != GATES) begin
            $error("LATENCY FAIL: pulse %0d: %0d of %0d gates have all 16 macro writes", index, count, GATES);
            worst = 1 << 30;
        end else begin
            $display("pulse %0d, %s: min %0d, mean %0.1f, max %0d cycles over %0d gates",
                     index, name, least, real'(total) / count, worst, count);
        end
    endtask

    // SEQUENCE
    initial begin
        int bound;
        int worst;
        if (!$value$plusargs("latency_bound=%d", bound)) begin
            bound = 56;
        end

        #(200.0);
        rst_in_n   = 1'b1;
        rst_core_n = 1'b1;
        wait (s_axis_tready === 1'b1);
        @(posedge clk_in);

        send({4'h0, 60'd0}, 1'b1);
        send({4'h2, 60'd0}, 1'b0);
        send({8'h01, 24'd0, 32'(GATES)}, 1'b0);
        send({8'h02, 24'd0, 32'd16}, 1'b1);

        for (int index = 0; index < PULSES; index++) begin
            send_pulse(index == IDLE_PULSE);
        end
        wait_idle();

        // RESULT
        summary("first of the dwell, streaming", 0, worst);
        summary("streaming", 1, worst);
        summary("streaming", 3, worst);
        summary("engine idle at each gate", IDLE_PULSE, worst);
        for (int gate = 0; gate < 256; gate++) begin
            if (written[gate] != '0 && written[gate] != '1) begin
                $error("LATENCY FAIL: gate %0d ends with %0d of 16 macro writes", gate, $countones(written[gate]));
                probe_errors++;
            end
        end
        if (probe_errors != 0) begin
            $error("LATENCY FAIL: the probe found %0d errors in the macro writes", probe_errors);
        end else if (busy_arrivals != 0) begin
            $error("LATENCY FAIL: %0d gates of pulse %0d arrived while the engine was busy", busy_arrivals, IDLE_PULSE);
        end else if (worst > bound) begin
            $error("LATENCY FAIL: %0d cycles with the engine idle, above the bound of %0d", worst, bound);
        end else begin
            $display("LATENCY PASS: at most %0d cycles with the engine idle, bound %0d", worst, bound);
        end
        $finish;
    end

    initial begin
        #(TIMEOUT_NS);
        $error("LATENCY FAIL: time-out at %0.1f ns", $realtime);
        $finish;
    end

endmodule
