// Packet decoder between the input FIFO and the engine, configuration and steering table.
module packet_parser (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        fifo_valid,
    input  logic [63:0] fifo_data,
    input  logic        fifo_last,
    output logic        fifo_pop,
    input  logic        link_down,

    output logic        config_write_valid,
    output logic [7:0]  config_write_address,
    output logic [31:0] config_write_value,
    output logic        pulse_start,
    input  logic        next_pulse_last,
    input  logic [7:0]  last_gate,

    output logic        steer_write_valid,
    output logic [5:0]  steer_write_address,
    output logic [63:0] steer_write_data,
    input  logic        scan_done,

    output logic        sample_valid,
    input  logic        sample_ready,
    output logic [63:0] sample_data,
    output logic [1:0]  sample_beat,
    output logic [7:0]  sample_gate,
    output logic        sample_gate_last
);

    typedef enum logic [2:0] {
        DROP,                            // discard up to and including tlast
        HEADER,
        PULSE,
        FILL,                            // zero beats after a short pulse
        FILL_DROP,                       // zero beats after link down, then DROP
        CONFIGURATION,
        STEERING
    } state_t;

    localparam logic [3:0] TYPE_PULSE         = 4'd1;
    localparam logic [3:0] TYPE_CONFIGURATION = 4'd2;
    localparam logic [3:0] TYPE_STEERING      = 4'd3;

    state_t     state;
    state_t     state_next;
    logic       scan_hold;
    logic [2:0] scans_open;    // dwells past their last header, not yet scanned
    logic [5:0] steer_address;
    logic [3:0] header_type;
    logic       output_free;
    logic [1:0] next_beat;
    logic [7:0] next_gate;
    logic       next_gate_last;
    logic       final_beat;
    logic       emit_beat;
    logic       emit_zero;
    logic       emit;
    logic       filling;

    assign header_type = fifo_data[63:60];
    assign output_free = ~sample_valid | sample_ready;
    assign filling     = (state == FILL) | (state == FILL_DROP);

    // POSITION IN THE PULSE
    always_comb begin
        if (sample_beat == 2'd2) begin
            next_beat = 2'd0;
            next_gate = sample_gate + 8'd1;
        end else begin
            next_beat = sample_beat + 2'd1;
            next_gate = sample_gate;
        end
    end

    assign next_gate_last = (next_gate == last_gate);
    assign final_beat     = next_gate_last & (next_beat == 2'd2);

    // HANDSHAKES
    // A pulse header waits until the previous pulse's last beat has been taken, because the
    // configuration unit moves the pulse context (first, last, d) at the header.
    assign pulse_start = (state == HEADER) & fifo_valid & (header_type == TYPE_PULSE) & output_free;

    assign emit_beat = (state == PULSE) & output_free & fifo_valid;
    assign emit_zero = filling & output_free;
    assign emit      = emit_beat | emit_zero;

    assign steer_write_valid    = (state == STEERING) & fifo_valid & ~scan_hold;
    assign steer_write_address  = steer_address;
    assign steer_write_data     = fifo_data;

    assign config_write_valid   = (state == CONFIGURATION) & fifo_valid;
    assign config_write_address = fifo_data[63:56];
    assign config_write_value   = fifo_data[31:0];

    always_comb begin
        case (state)
            DROP, CONFIGURATION: fifo_pop = fifo_valid;
            HEADER:              fifo_pop = fifo_valid & ((header_type != TYPE_PULSE) | output_free);
            PULSE:               fifo_pop = emit_beat;
            STEERING:            fifo_pop = steer_write_valid;
            default:             fifo_pop = 1'b0;
        endcase
    end

    // STATE
    always_comb begin
        state_next = state;
        if (link_down) begin
            if ((state == PULSE) || (filling && !(emit_zero && final_beat))) begin
                state_next = FILL_DROP;
            end else begin
                state_next = DROP;
            end
        end else begin
            case (state)
                DROP: begin
                    if (fifo_valid && fifo_last) begin
                        state_next = HEADER;
                    end
                end
                HEADER: begin
                    if (fifo_pop) begin
                        if (header_type == TYPE_PULSE) begin
                            state_next = fifo_last ? FILL : PULSE;
                        end else if (fifo_last) begin
                            state_next = HEADER;
                        end else if (header_type == TYPE_CONFIGURATION) begin
                            state_next = CONFIGURATION;
                        end else if (header_type == TYPE_STEERING) begin
                            state_next = STEERING;
                        end else begin
                            state_next = DROP;
                        end
                    end
                end
                PULSE: begin
                    if (emit_beat) begin
                        if (final_beat) begin
                            state_next = fifo_last ? HEADER : DROP;
                        end else if (fifo_last) begin
                            state_next = FILL;
                        end
                    end
                end
                FILL: begin
                    if (emit_zero && final_beat) begin
                        state_next = HEADER;
                    end
                end
                FILL_DROP: begin
                    if (emit_zero && final_beat) begin
                        state_next = DROP;
                    end
                end
                CONFIGURATION, STEERING: begin
                    if (fifo_pop && fifo_last) begin
                        state_next = HEADER;
                    end
                end
                default: state_next = DROP;
            endcase
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= DROP;
        end else begin
            state <= state_next;
        end
    end

    // STEERING ADDRESS AND HOLD
    // The hold covers the table from the header of a dwell's last pulse until its final scan
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            steer_address <= 6'd0;
            scans_open    <= 3'd0;
        end else begin
            if ((state == HEADER) && fifo_pop) begin
                steer_address <= fifo_data[5:0];
            end else if (steer_write_valid) begin
                steer_address <= steer_address + 6'd1;
            end
            if ((pulse_start && next_pulse_last) && !scan_done) begin
                scans_open <= scans_open + 3'd1;
            end else if (scan_done && !(pulse_start && next_pulse_last)) begin
                scans_open <= scans_open - 3'd1;
            end
        end
    end

    // A stalled output can leave one dwell's last scan open while the next dwell
    // reaches its own last pulse, so the hold counts the open dwells.
    assign scan_hold = (scans_open != 3'd0);

    // SAMPLE REGISTER
    logic sample_clk;

    clock_gate u_sample_gate (
        .clk         (clk),
        .enable      (emit | pulse_start),
        .test_enable (scan_en),
        .gated_clk   (sample_clk)
    );

    // A pulse header parks the position on beat 2 of gate 255, so that the next beat is gate 0, beat 0.
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_data      <= 64'd0;
            sample_beat      <= 2'd0;
            sample_gate      <= 8'd0;
            sample_gate_last <= 1'b0;
        end else begin
            sample_data      <= emit_beat ? fifo_data : 64'd0;
            sample_beat      <= pulse_start ? 2'd2 : next_beat;
            sample_gate      <= pulse_start ? 8'd255 : next_gate;
            sample_gate_last <= next_gate_last;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else if (emit) begin
            sample_valid <= 1'b1;
        end else if (sample_ready) begin
            sample_valid <= 1'b0;
        end
    end

endmodule
