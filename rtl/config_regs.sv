// Pending and active configuration, the pulse count of the dwell and the pulse scalar d_n.
module config_regs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        write_valid,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_value,

    input  logic        pulse_start,     // header of a pulse accepted
    output logic [7:0]  last_gate,       // gate_count - 1 of the running dwell
    output logic        next_pulse_last, // the next pulse header starts the dwell's last pulse
    output logic        pulse_first,
    output logic        pulse_last,
    output logic [23:0] pulse_d          // {exponent[7:0], mantissa[15:0]}
);

    localparam logic [7:0] ADDRESS_GATE_COUNT   = 8'h01;
    localparam logic [7:0] ADDRESS_DWELL_LENGTH = 8'h02;
    localparam logic [7:0] ADDRESS_LAMBDA       = 8'h03;
    localparam logic [7:0] ADDRESS_DELTA        = 8'h04;
    localparam logic [7:0] ADDRESS_RESTART      = 8'h08;

    // ------------------------------------------------------------------
    // PENDING REGISTERS
    // ------------------------------------------------------------------

    logic [7:0]  pending_last_gate;
    logic [5:0]  pending_last_pulse;
    logic [15:0] pending_lambda;
    logic [5:0]  pending_delta_exponent; // delta kept as the truncated scalar float
    logic [14:0] pending_delta_mantissa; // leading one implied

    logic        gate_count_legal;
    logic        dwell_length_legal;
    logic        lambda_legal;
    logic        delta_legal;
    logic [3:0]  load;
    logic [4:0]  leading_zeros;
    logic [31:0] delta_normalised;

    assign gate_count_legal   = (write_value >= 32'd1) && (write_value <= 32'd256);
    assign dwell_length_legal = (write_value >= 32'd16) && (write_value <= 32'd64);
    assign lambda_legal       = (write_value >= 32'd16384) && (write_value <= 32'd32768);
    assign delta_legal        = (write_value != 32'd0);

    assign load[0] = write_valid & (write_address == ADDRESS_GATE_COUNT) & gate_count_legal;
    assign load[1] = write_valid & (write_address == ADDRESS_DWELL_LENGTH) & dwell_length_legal;
    assign load[2] = write_valid & (write_address == ADDRESS_LAMBDA) & lambda_legal;
    assign load[3] = write_valid & (write_address == ADDRESS_DELTA) & delta_legal;

    // Delta to the scalar float by truncation
    // A normalising shifter in five stages finds the leading one in log depth.
    logic [31:0] shifted_16;
    logic [31:0] shifted_8;
    logic [31:0] shifted_4;
    logic [31:0] shifted_2;

    assign leading_zeros[4] = (write_value[31:16] == 16'd0);
    assign shifted_16       = leading_zeros[4] ? {write_value[15:0], 16'd0} : write_value;
    assign leading_zeros[3] = (shifted_16[31:24] == 8'd0);
    assign shifted_8        = leading_zeros[3] ? {shifted_16[23:0], 8'd0} : shifted_16;
    assign leading_zeros[2] = (shifted_8[31:28] == 4'd0);
    assign shifted_4        = leading_zeros[2] ? {shifted_8[27:0], 4'd0} : shifted_8;
    assign leading_zeros[1] = (shifted_4[31:30] == 2'd0);
    assign shifted_2        = leading_zeros[1] ? {shifted_4[29:0], 2'd0} : shifted_4;
    assign leading_zeros[0] = ~shifted_2[31];
    assign delta_normalised = leading_zeros[0] ? {shifted_2[30:0], 1'b0} : shifted_2;

    logic [3:0] pending_clk;

    for (genvar i = 0; i < 4; i++) begin : g_pending_gate
        clock_gate u_gate (
            .clk         (clk),
            .enable      (load[i]),
            .test_enable (scan_en),
            .gated_clk   (pending_clk[i])
        );
    end

    always_ff @(posedge pending_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
            pending_last_gate <= 8'd255;
        end else begin
            pending_last_gate <= 8'(write_value - 32'd1);
        end
    end

    always_ff @(posedge pending_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
            pending_last_pulse <= 6'd15;
        end else begin
            pending_last_pulse <= 6'(write_value - 32'd1);
        end
    end

    always_ff @(posedge pending_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            pending_lambda <= 16'd32768;
        end else begin
            pending_lambda <= write_value[15:0];
        end
    end

    // Reset value 65536 is 32768 x 2^1
    always_ff @(posedge pending_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            pending_delta_exponent <= 6'd1;
            pending_delta_mantissa <= 15'd0;
        end else begin
            pending_delta_exponent <= 6'd16 - 6'(leading_zeros);
            pending_delta_mantissa <= delta_normalised[30:16];
        end
    end

    // ------------------------------------------------------------------
    // ACTIVE REGISTERS AND PULSE COUNT
    // ------------------------------------------------------------------

    // The dwell length lives on only as the count of pulses left, and delta only in d_0.
    logic [15:0] active_lambda;
    logic [5:0]  pulses_left;
    logic        dwell_start;
    logic        restart;        // dwell_restart written with bit 0 set
    logic        active_clk;
    logic        pulse_clk;

    assign dwell_start     = (pulses_left == 6'd0);
    assign next_pulse_last = (pulses_left == 6'd1);
    assign pulse_last      = dwell_start;

    // Bits 31:1 of the value are ignored
    assign restart = write_valid & (write_address == ADDRESS_RESTART) & write_value[0];

    clock_gate u_active_gate (
        .clk         (clk),
        .enable      (pulse_start & dwell_start),
        .test_enable (scan_en),
        .gated_clk   (active_clk)
    );

    always_ff @(posedge active_clk or negedge rst_n) begin
        if (!rst_n) begin
            last_gate     <= 8'd255;
            active_lambda <= 16'd32768;
        end else begin
            last_gate     <= pending_last_gate;
            active_lambda <= pending_lambda;
        end
    end

    // ------------------------------------------------------------------
    // PULSE SCALAR
    // ------------------------------------------------------------------

    // d_0 = delta x lambda and d_(n+1) = d_n x lambda, one truncating 16 x 16 multiply a pulse.
    // A 16 x 8 multiplier takes the low byte of lambda in the header's cycle and the high byte in
    // the next, and d is written at the end of that second cycle. The pulse's first beat reaches
    // the engine a cycle later still, and no configuration write can fall between the two halves.
    logic        finish;                 // second half of the multiply
    logic [15:0] partial;                // bits 23:8 of mantissa x lambda[7:0]
    logic [14:0] d_mantissa;
    logic [7:0]  d_exponent;
    logic        from_delta;
    logic [15:0] operand_mantissa;
    logic [7:0]  operand_exponent;
    logic [7:0]  operand_lambda;
    logic [23:0] sum;                    // bits 31:8 of the product in the second half
    logic [14:0] next_mantissa;
    logic [7:0]  next_exponent;

    // pulse_first and active_lambda hold in the second half what dwell_start chose in the first
    assign from_delta       = finish ? pulse_first : dwell_start;
    assign operand_mantissa = from_delta ? {1'b1, pending_delta_mantissa} : {1'b1, d_mantissa};
    assign operand_exponent = from_delta ? {{2{pending_delta_exponent[5]}}, pending_delta_exponent} : d_exponent;

    always_comb begin
        if (finish) begin
            operand_lambda = active_lambda[15:8];
        end else if (dwell_start) begin
            operand_lambda = pending_lambda[7:0];
        end else begin
            operand_lambda = active_lambda[7:0];
        end
    end

    assign sum = operand_mantissa * operand_lambda + (finish ? 24'(partial) : 24'd0);

    always_comb begin
        if (sum[22]) begin
            next_mantissa = sum[21:7];
            next_exponent = operand_exponent;
        end else begin
            next_mantissa = sum[20:6];
            next_exponent = operand_exponent - 8'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            finish <= 1'b0;
        end else begin
            finish <= pulse_start;
        end
    end

    // A restart clears the pulse count, so that the next header is taken as pulse 0. It also
    // clocks pulse_first and partial, which nothing reads again before that header loads them.
    clock_gate u_pulse_gate (
        .clk         (clk),
        .enable      (pulse_start | restart),
        .test_enable (scan_en),
        .gated_clk   (pulse_clk)
    );

    always_ff @(posedge pulse_clk or negedge rst_n) begin
        if (!rst_n) begin
            pulses_left <= 6'd0;
            pulse_first <= 1'b1;
        end else begin
            if (restart) begin
                pulses_left <= 6'd0;
            end else begin
                pulses_left <= dwell_start ? pending_last_pulse : pulses_left - 6'd1;
            end
            pulse_first <= dwell_start;
        end
    end

    always_ff @(posedge pulse_clk) begin
        partial <= sum[23:8];
    end

    logic scalar_clk;

    clock_gate u_scalar_gate (
        .clk         (clk),
        .enable      (finish),
        .test_enable (scan_en),
        .gated_clk   (scalar_clk)
    );

    always_ff @(posedge scalar_clk or negedge rst_n) begin
        if (!rst_n) begin
            d_mantissa <= 15'd0;
            d_exponent <= 8'd0;
        end else begin
            d_mantissa <= next_mantissa;
            d_exponent <= next_exponent;
        end
    end

    assign pulse_d = {d_exponent, 1'b1, d_mantissa};

endmodule
