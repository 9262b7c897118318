// Steering table in the 64x64 macro, written by the parser and read by the scan.
module steering_store (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        read_valid,
    input  logic [5:0]  read_address,
    output logic [63:0] read_data,       // valid three cycles after the read

    input  logic        write_valid,
    input  logic [5:0]  write_address,
    input  logic [63:0] write_data
);

    logic        enable;
    logic        write;
    logic [5:0]  address;
    logic [63:0] din;
    logic [63:0] dout;

    // COMMAND REGISTERS
    // Writes come only while no scan is open, so a write never displaces a read.
    // No register that drives a macro pin is cleared asynchronously. A core reset asserted
    // near the edge at which the macro takes a registered write would otherwise move its
    // enables, address or data inside the macro's setup and hold window. The enables clear
    // at the next edge instead, so a registered write completes with its own address and data.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            enable <= 1'b0;
            write  <= 1'b0;
        end else begin
            enable <= read_valid | write_valid;
            write  <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        address <= write_valid ? write_address : read_address;
    end

    // Write data comes straight from an input FIFO word, so it is loaded only with a write.
    logic din_clk;

    clock_gate u_din_gate (
        .clk         (clk),
        .enable      (write_valid),
        .test_enable (scan_en),
        .gated_clk   (din_clk)
    );

    always_ff @(posedge din_clk) begin
        din <= write_data;
    end

    // MACRO
    sram_64x64 u_ram (
        .clk        (clk),
        .enable     (enable),
        .write      (write),
        .address    (address),
        .write_data (din),
        .read_data  (dout)
    );

    // READ REGISTER
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= 64'd0;
        end else begin
            read_data <= dout;
        end
    end

endmodule
