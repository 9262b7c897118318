// Pipelined reciprocal floor(2^30 / m) of a normalised 16-bit mantissa, limited to 32767.
module reciprocal #(
    parameter int TAG_BITS = 1
) (
    input  logic                clk,
    input  logic                rst_n,

    input  logic                in_valid,
    input  logic [15:0]         in_mantissa,    // 32768 .. 65535
    input  logic [TAG_BITS-1:0] in_tag,

    output logic                out_valid,      // four cycles after in_valid
    output logic [14:0]         out_value,
    output logic [TAG_BITS-1:0] out_tag
);

    // Restoring division, four quotient bits a stage (three in the last). The
    // remainder starts at 2^15, the dividend bits above the quotient's bit 14.
    // For m = 32768 every step subtracts and the quotient is 32767, which is
    // the required limit, so no special case is needed.
    localparam int STAGES = 4;
    localparam int BITS [STAGES] = '{4, 4, 4, 3};

    logic                valid     [STAGES+1];
    logic [16:0]         remainder [STAGES+1];
    logic [14:0]         quotient  [STAGES+1];
    logic [15:0]         divisor   [STAGES+1];
    logic [TAG_BITS-1:0] tag       [STAGES+1];

    assign valid[0]     = in_valid;
    assign remainder[0] = 17'h08000;
    assign quotient[0]  = 15'd0;
    assign divisor[0]   = in_mantissa;
    assign tag[0]       = in_tag;

    for (genvar k = 0; k < STAGES; k++) begin : g_stage
        logic [16:0] step_remainder [BITS[k]+1];
        logic [14:0] step_quotient  [BITS[k]+1];

        assign step_remainder[0] = remainder[k];
        assign step_quotient[0]  = quotient[k];

        for (genvar n = 0; n < BITS[k]; n++) begin : g_bit
            logic [17:0] doubled;
            logic [17:0] difference;

            assign doubled    = {step_remainder[n], 1'b0};
            assign difference = doubled - {2'b00, divisor[k]};

            assign step_remainder[n+1] = difference[17] ? doubled[16:0] : difference[16:0];
            assign step_quotient[n+1]  = {step_quotient[n][13:0], ~difference[17]};
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                valid[k+1] <= 1'b0;
            end else begin
                valid[k+1] <= valid[k];
            end
        end

        always_ff @(posedge clk) begin
            remainder[k+1] <= step_remainder[BITS[k]];
            quotient[k+1]  <= step_quotient[BITS[k]];
            divisor[k+1]   <= divisor[k];
            tag[k+1]       <= tag[k];
        end
    end

    assign out_valid = valid[STAGES];
    assign out_value = quotient[STAGES];
    assign out_tag   = tag[STAGES];

endmodule
