// Log of every dwell_restart write and of the events after it, bound into the patched capon_bf.
module restart_monitor (
    input logic         clk_core,
    input logic         clk_in,
    input logic         rst_core_n,
    input logic         rst_in_n,
    input logic         core_rst_n,

    input logic [63:0]  s_axis_tdata,
    input logic         s_axis_tvalid,
    input logic         s_axis_tlast,
    input logic         s_axis_tready,
    input logic         m_axis_tvalid,
    input logic         m_axis_tready,

    input logic [2:0]   parser_state,
    input logic [2:0]   scans_open,
    input logic         fifo_valid,
    input logic         fifo_pop,
    input logic         fifo_last,
    input logic         steer_write_valid,

    input logic         write_valid,
    input logic [7:0]   write_address,
    input logic [31:0]  write_value,
    input logic         restart,
    input logic         pulse_start,
    input logic [5:0]   pulses_left,
    input logic [5:0]   pending_last_pulse,
    input logic [7:0]   pending_last_gate,
    input logic [15:0]  pending_lambda,
    input logic [5:0]   pending_delta_exponent,
    input logic [14:0]  pending_delta_mantissa,
    input logic [7:0]   last_gate,
    input logic         next_pulse_last,
    input logic         pulse_first,
    input logic         pulse_last,
    input logic [23:0]  pulse_d,

    input logic         sample_valid,
    input logic         sample_ready,
    input logic [1:0]   sample_beat,
    input logic [7:0]   sample_gate,
    input logic         state_write_valid,
    input logic [7:0]   state_write_gate
);

    localparam logic [2:0] CONFIGURATION = 3'd5;
    localparam logic [2:0] STEERING      = 3'd6;
    localparam logic [7:0] ADDRESS_RESTART = 8'h08;
    localparam int WORDS_PER_UPDATE = 4;

    typedef enum int {CAUSE_RESET, CAUSE_LAST, CAUSE_RESTART, CAUSE_NONE} cause_t;

    function automatic string cause_name(input cause_t cause);
        case (cause)
            CAUSE_RESET:   return "reset";
            CAUSE_LAST:    return "last";
            CAUSE_RESTART: return "restart";
            default:       return "none";
        endcase
    endfunction

    // d_0 = delta x lambda as the scalar float of the configuration unit, worked out here
    // from the pending registers in one multiply, so that it does not lean on the unit's
    // two half-products
    function automatic logic [23:0] first_scalar(input logic [5:0] delta_exponent, input logic [14:0] delta_mantissa,
                                                 input logic [15:0] lambda);
        logic [31:0] product;
        logic [23:0] sum;
        logic [7:0]  exponent;
        logic [14:0] mantissa;
        product  = {1'b1, delta_mantissa} * lambda;
        sum      = product[31:8];
        exponent = {{2{delta_exponent[5]}}, delta_exponent};
        if (sum[22]) begin
            mantissa = sum[21:7];
        end else begin
            mantissa = sum[20:6];
            exponent = exponent - 8'd1;
        end
        return {exponent, 1'b1, mantissa};
    endfunction

    // RUN
    string test_name = "";
    string append_name = "";
    int    seed = 1;

    initial begin
        void'($value$plusargs("test=%s", test_name));
        void'($value$plusargs("append=%s", append_name));
        void'($value$plusargs("seed=%d", seed));
        $display("RSTATE RUN test=%0s append=%0s seed=%0d", test_name, append_name == "" ? "-" : append_name, seed);
    end

    // DWELL POSITION
    int unsigned cycle = 0;
    int unsigned taken = 0;          // pulses of the running dwell whose header was taken
    int unsigned length = 0;         // dwell length loaded at its pulse 0
    cause_t      cause = CAUSE_RESET;
    int unsigned restarts = 0;
    int unsigned writes = 0;
    int unsigned headers = 0;
    int unsigned resets = 0;
    int unsigned steers = 0;
    int unsigned packets = 0;
    int unsigned ready_low = 0;      // clk_core cycles that m_axis_tready has been low

    // CONFIGURATION PACKETS AT THE PARSER
    bit          packet_open = 1'b0;
    int unsigned packet = 0;
    int unsigned packet_writes = 0;
    int unsigned packet_restarts = 0;
    string       packet_addresses = "";
    logic [2:0]  previous_state = 3'd0;
    bit          previous_tlast = 1'b0;

    // STEERING PACKETS AT THE PARSER
    bit          steer_open = 1'b0;
    bit          steer_written = 1'b0;
    int unsigned steer_held = 0;

    // UPDATES IN THE ENGINE
    int unsigned words_in [256];     // words of the gate's updates taken by the engine
    int unsigned words_out [256];    // state words written back
    int unsigned words_last [256];   // words_in at the end of the gate's latest last-pulse update

    initial begin
        for (int gate = 0; gate < 256; gate++) begin
            words_in[gate] = 0;
            words_out[gate] = 0;
            words_last[gate] = 0;
        end
    end

    // Words still to write from the gate's updates that were not a dwell's last. Writes of
    // one gate land in update order, so the last-pulse update's words go first if unwritten.
    function automatic int unsigned open_words(input int gate);
        if (words_out[gate] >= words_last[gate]) begin
            return words_in[gate] - words_out[gate];
        end
        return words_in[gate] - words_last[gate];
    endfunction

    function automatic int unsigned open_last_words(input int gate);
        return (words_out[gate] < words_last[gate]) ? words_last[gate] - words_out[gate] : 0;
    endfunction

    function automatic string open_list(input int last);
        string text;
        text = "";
        for (int gate = 0; gate <= last; gate++) begin
            if (open_words(gate) != 0) begin
                text = {text, text == "" ? "" : ",", $sformatf("%0d:%0d", gate, open_words(gate))};
            end
        end
        return text == "" ? "-" : text;
    endfunction

    function automatic int unsigned open_last_total(input int last);
        int unsigned total;
        total = 0;
        for (int gate = 0; gate <= last; gate++) begin
            total += open_last_words(gate);
        end
        return total;
    endfunction

    // PENDING LINES
    // A write line waits one cycle for the count it left, a header line two for d.
    bit          write_seen = 1'b0;
    string       write_text;
    bit [1:0]    header_wait = 2'd0;
    string       header_text;
    logic [23:0] header_d0;
    bit          header_start;
    bit          header_first;
    bit          entry_armed = 1'b0;  // beat 0 of each gate of a pulse 0 behind a restart
    int unsigned entry_last_gate = 0;

    always @(posedge clk_core) begin
        cycle++;
        ready_low = m_axis_tready ? 0 : ready_low + 1;

        // Lines from earlier cycles
        if (write_seen) begin
            write_seen = 1'b0;
            $display("%0s pulses_left_after=%0d", write_text, pulses_left);
        end
        if (header_wait == 2'd2) begin
            header_first = pulse_first;
        end
        if (header_wait == 2'd1) begin
            $display("%0s first=%0d d=%06h d0=%06h", header_text, header_first, pulse_d, header_d0);
        end
        if (header_wait != 2'd0) begin
            header_wait--;
        end

        if (!core_rst_n) begin
            taken = 0;
            length = 0;
            cause = CAUSE_RESET;
            if (packet_open) begin
                $display("RSTATE PACKET cycle=%0d packet=%0d writes=%0d restarts=%0d addresses=%0s end=reset",
                         cycle, packet, packet_writes, packet_restarts, packet_addresses == "" ? "-" : packet_addresses);
            end
            packet_open = 1'b0;
            steer_open = 1'b0;
            entry_armed = 1'b0;
            for (int gate = 0; gate < 256; gate++) begin
                words_in[gate] = 0;
                words_out[gate] = 0;
                words_last[gate] = 0;
            end
        end else begin
            // Configuration packet bounds
            if (previous_state != CONFIGURATION && parser_state == CONFIGURATION) begin
                packet_open = 1'b1;
                packets++;
                packet = packets;
                packet_writes = 0;
                packet_restarts = 0;
                packet_addresses = "";
            end
            if (packet_open && previous_state == CONFIGURATION && parser_state != CONFIGURATION) begin
                packet_open = 1'b0;
                $display("RSTATE PACKET cycle=%0d packet=%0d writes=%0d restarts=%0d addresses=%0s end=%0s",
                         cycle, packet, packet_writes, packet_restarts, packet_addresses == "" ? "-" : packet_addresses,
                         previous_tlast ? "tlast" : "cut");
            end

            // Restart address
            if (write_valid && write_address == ADDRESS_RESTART) begin
                writes++;
                write_seen = 1'b1;
                write_text = {$sformatf("RSTATE WRITE cycle=%0d value=%08h accepted=%0d packet=%0d index=%0d",
                                        cycle, write_value, restart, packet, packet_writes),
                              $sformatf(" pulses_left=%0d dwell_start=%0d next_pulse_last=%0d taken=%0d length=%0d",
                                        pulses_left, pulses_left == 6'd0, next_pulse_last, taken, length),
                              $sformatf(" cause=%0s last_gate=%0d scans_open=%0d tvalid=%0d tready=%0d ready_low=%0d",
                                        cause_name(cause), last_gate, scans_open, m_axis_tvalid, m_axis_tready, ready_low)};
                if (restart) begin
                    restarts++;
                    packet_restarts++;
                    taken = 0;
                    cause = CAUSE_RESTART;
                end
            end
            if (write_valid) begin
                packet_writes++;
                packet_addresses = {packet_addresses, packet_addresses == "" ? "" : ",", $sformatf("%02h", write_address)};
            end

            // Pulse headers
            if (pulse_start) begin
                headers++;
                header_start = (pulses_left == 6'd0);
                header_text = {$sformatf("RSTATE HEADER cycle=%0d dwell_start=%0d pulse=%0d cause=%0s",
                                         cycle, header_start, header_start ? 0 : taken,
                                         header_start ? cause_name(cause) : "none"),
                               $sformatf(" last_gate=%0d open=%0s open_last=%0d",
                                         header_start ? pending_last_gate : last_gate,
                                         open_list(header_start ? pending_last_gate : last_gate),
                                         open_last_total(header_start ? pending_last_gate : last_gate))};
                header_d0 = first_scalar(pending_delta_exponent, pending_delta_mantissa, pending_lambda);
                header_wait = 2'd2;
                entry_armed = header_start && (cause == CAUSE_RESTART);
                entry_last_gate = pending_last_gate;
                if (header_start) begin
                    taken = 1;
                    length = pending_last_pulse + 1;
                end else begin
                    taken++;
                end
                cause = next_pulse_last ? CAUSE_LAST : CAUSE_NONE;
            end

            // Steering packets: the first write of each, with the cycles its data waited on the hold
            if (!steer_open && parser_state == STEERING) begin
                steer_open = 1'b1;
                steer_written = 1'b0;
                steer_held = 0;
            end
            if (steer_open && parser_state == STEERING && !steer_written) begin
                if (steer_write_valid) begin
                    steer_written = 1'b1;
                    steers++;
                    $display("RSTATE STEER cycle=%0d held=%0d scans_open=%0d", cycle, steer_held, scans_open);
                end else if (fifo_valid) begin
                    steer_held++;
                end
            end
            if (steer_open && parser_state != STEERING) begin
                steer_open = 1'b0;
            end

            // Engine words
            if (sample_valid && sample_ready) begin
                if (entry_armed && sample_beat == 2'd0) begin
                    $display("RSTATE ENTRY cycle=%0d gate=%0d words=%0d words_last=%0d", cycle, sample_gate,
                             open_words(sample_gate), open_last_words(sample_gate));
                    if (sample_gate == 8'(entry_last_gate)) begin
                        entry_armed = 1'b0;
                    end
                end
                if (sample_beat == 2'd2) begin
                    words_in[sample_gate] += WORDS_PER_UPDATE;
                    if (pulse_last) begin
                        words_last[sample_gate] = words_in[sample_gate];
                    end
                end
            end
            if (state_write_valid) begin
                words_out[state_write_gate]++;
            end
        end

        previous_state = core_rst_n ? parser_state : 3'd0;
        previous_tlast = fifo_pop && fifo_last;
    end

    // RESETS
    // The input side is followed at the ports: a packet is open from its header's transfer to
    // its tlast, and the line says whether it has carried a restart.
    bit          input_open = 1'b0;
    logic [3:0]  input_type = 4'd0;
    int unsigned input_restarts = 0;

    always @(posedge clk_in) begin
        if (rst_in_n && s_axis_tvalid && s_axis_tready) begin
            if (!input_open) begin
                input_type = s_axis_tdata[63:60];
                input_restarts = 0;
            end else if (input_type == 4'd2 && s_axis_tdata[63:56] == ADDRESS_RESTART && s_axis_tdata[0]) begin
                input_restarts++;
            end
            input_open = !s_axis_tlast;
        end
    end

    function automatic void reset_line(input string kind);
        resets++;
        $display("RSTATE RESET cycle=%0d kind=%0s waiting=%0d packet_open=%0d packet_restarts=%0d input_open=%0d input_type=%0d input_restarts=%0d",
                 cycle, kind, cause == CAUSE_RESTART && taken == 0, packet_open, packet_open ? packet_restarts : 0,
                 input_open, input_type, input_open ? input_restarts : 0);
    endfunction

    always @(negedge rst_core_n) begin
        reset_line("core");
    end

    always @(negedge rst_in_n) begin
        reset_line("input");
        input_open = 1'b0;
    end

    // Totals, so that a log cut short is seen
    final begin
        string open_gates;
        open_gates = open_list(255);
        $display("RSTATE END writes=%0d restarts=%0d headers=%0d resets=%0d steers=%0d packets=%0d open=%0s open_last=%0d",
                 writes, restarts, headers, resets, steers, packets, open_gates, open_last_total(255));
    end

endmodule

bind capon_bf restart_monitor u_restart_monitor (
    .clk_core               (clk_core),
    .clk_in                 (clk_in),
    .rst_core_n             (rst_core_n),
    .rst_in_n               (rst_in_n),
    .core_rst_n             (core_rst_n),
    .s_axis_tdata           (s_axis_tdata),
    .s_axis_tvalid          (s_axis_tvalid),
    .s_axis_tlast           (s_axis_tlast),
    .s_axis_tready          (s_axis_tready),
    .m_axis_tvalid          (m_axis_tvalid),
    .m_axis_tready          (m_axis_tready),
    .parser_state           (u_parser.state),
    .scans_open             (u_parser.scans_open),
    .fifo_valid             (fifo_valid),
    .fifo_pop               (fifo_pop),
    .fifo_last              (fifo_last),
    .steer_write_valid      (steer_write_valid),
    .write_valid            (config_write_valid),
    .write_address          (config_write_address),
    .write_value            (config_write_value),
    .restart                (u_config.restart),
    .pulse_start            (pulse_start),
    .pulses_left            (u_config.pulses_left),
    .pending_last_pulse     (u_config.pending_last_pulse),
    .pending_last_gate      (u_config.pending_last_gate),
    .pending_lambda         (u_config.pending_lambda),
    .pending_delta_exponent (u_config.pending_delta_exponent),
    .pending_delta_mantissa (u_config.pending_delta_mantissa),
    .last_gate              (last_gate),
    .next_pulse_last        (next_pulse_last),
    .pulse_first            (sample_first),
    .pulse_last             (sample_last),
    .pulse_d                (sample_d),
    .sample_valid           (sample_valid),
    .sample_ready           (sample_ready),
    .sample_beat            (sample_beat),
    .sample_gate            (sample_gate),
    .state_write_valid      (state_write_valid),
    .state_write_gate       (state_write_gate)
);
