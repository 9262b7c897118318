// Output stage of the power stream: one holding entry and the AXI4-Stream output register.
module output_stream (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        power_valid,
    output logic        power_ready,
    input  logic [63:0] power_data,
    input  logic        power_last,

    output logic [63:0] m_axis_tdata,
    output logic        m_axis_tvalid,
    output logic        m_axis_tlast,
    input  logic        m_axis_tready
);

    logic        full;                   // the holding entry has a beat
    logic        push;
    logic        load;
    logic [64:0] entry;

    // The scan offers a beat at most every second cycle while m_axis_tready stays high,
    // so one entry never refuses it there. Under back-pressure the scan stalls sooner.
    assign power_ready = ~full;
    assign push        = power_valid & ~full;
    assign load        = full & (~m_axis_tvalid | m_axis_tready);

    // HOLDING ENTRY
    logic entry_clk;

    clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
        entry <= {power_last, power_data};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            full <= 1'b0;
        end else if (push) begin
            full <= 1'b1;
        end else if (load) begin
            full <= 1'b0;
        end
    end

    // OUTPUT REGISTER
    // tdata has no reset because it is only read with tvalid.
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk) begin
        m_axis_tdata <= entry[63:0];
    end

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
        end else begin
            m_axis_tlast <= entry[64];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tvalid <= 1'b0;
        end else if (load) begin
            m_axis_tvalid <= 1'b1;
        end else if (m_axis_tready) begin
            m_axis_tvalid <= 1'b0;
        end
    end

endmodule
