// Output buffer of eight power beats and the AXI4-Stream master that drains it.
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

    localparam int DEPTH = 8;

    logic [3:0]  write_pointer;          // one wrap bit above the entry index
    logic [3:0]  read_pointer;
    logic        empty;
    logic        push;
    logic        load;
    logic [64:0] buffer [DEPTH];

    assign empty       = (write_pointer == read_pointer);
    assign power_ready = (write_pointer != {~read_pointer[3], read_pointer[2:0]});
    assign push        = power_valid & power_ready;
    assign load        = ~empty & (~m_axis_tvalid | m_axis_tready);

    // BUFFER
    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [64:0] entry;

        clock_gate u_gate (
            .clk         (clk),
            .enable      (push && (write_pointer[2:0] == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk or negedge rst_n) begin
            if (!rst_n) begin
                entry <= 65'd0;
            end else begin
                entry <= {power_last, power_data};
            end
        end

        assign buffer[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 4'd0;
            read_pointer  <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 4'd1;
            end
            if (load) begin
                read_pointer <= read_pointer + 4'd1;
            end
        end
    end

    // OUTPUT REGISTER
    logic output_clk;

    clock_gate u_output_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            m_axis_tlast <= 1'b0;
            m_axis_tdata <= 64'd0;
        end else begin
            {m_axis_tlast, m_axis_tdata} <= buffer[read_pointer[2:0]];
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
