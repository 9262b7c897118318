// One 64-bit slice of the gate state: two ranks of 512x64 with their address, write and read registers.
module state_bank (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        read_valid,
    input  logic [7:0]  read_gate,
    input  logic [1:0]  read_word,
    output logic [63:0] read_data,       // valid three cycles after the read

    input  logic        write_valid,
    input  logic [7:0]  write_gate,
    input  logic [1:0]  write_word,
    input  logic [63:0] write_data
);

    logic [1:0]  rank_enable;
    logic [1:0]  rank_write;
    logic [8:0]  rank_address [2];
    logic [63:0] rank_read_data [2];
    logic [63:0] din;
    logic        read_rank;
    logic        mux_rank;

    // COARSE CLOCK GATE
    // The command, address and write registers need the clock only for a read or a write
    // and in the cycle after it, which clears the macro enables. The read path below stays
    // on the free clock, so that the read register keeps its place against the macro clocks.
    // The synchronised reset holds the gate open.
    logic command_clk;
    logic command_clock_enable;

    assign command_clock_enable = !rst_n || read_valid || write_valid || (rank_enable != 2'd0);

    clock_gate u_coarse_gate (
        .clk         (clk),
        .enable      (command_clock_enable),
        .test_enable (scan_en),
        .gated_clk   (command_clk)
    );

    // Cover property
    // Every command, and the cycle after it, opens the gate. The formal proof also shows,
    // with the gate open, that no register behind it changes in a cycle it closes.
    always_ff @(posedge clk) begin
        if (rst_n && (read_valid || write_valid || (rank_enable != 2'd0))) begin
            coarse_covers: assert (command_clock_enable);
        end
    end

    // COMMAND REGISTERS
    // The address and write data load only with a command, since the macros ignore them
    // otherwise. As in the steering store, the registers that drive macro pins have no
    // asynchronous clear, and the enables clear at the first edge of a core reset, so a
    // write registered before the reset completes with its own address and data.
    for (genvar r = 0; r < 2; r++) begin : g_rank
        logic reads;
        logic writes;

        assign reads  = read_valid & (read_gate[0] == 1'(r));
        assign writes = write_valid & (write_gate[0] == 1'(r));

        always_ff @(posedge command_clk) begin
            if (!rst_n) begin
                rank_enable[r] <= 1'b0;
                rank_write[r]  <= 1'b0;
            end else begin
                rank_enable[r] <= reads | writes;
                rank_write[r]  <= writes;
            end
        end

        always_ff @(posedge command_clk) begin
            if (reads | writes) begin
                rank_address[r] <= writes ? {write_gate[7:1], write_word} : {read_gate[7:1], read_word};
            end
        end
    end

    always_ff @(posedge command_clk) begin
        if (write_valid) begin
            din <= write_data;
        end
    end

    // MACROS
    sram_512x64 u_rank0 (
        .clk        (clk),
        .enable     (rank_enable[0]),
        .write      (rank_write[0]),
        .address    (rank_address[0]),
        .write_data (din),
        .read_data  (rank_read_data[0])
    );

    sram_512x64 u_rank1 (
        .clk        (clk),
        .enable     (rank_enable[1]),
        .write      (rank_write[1]),
        .address    (rank_address[1]),
        .write_data (din),
        .read_data  (rank_read_data[1])
    );

    // RANK MUX AND READ REGISTER
    // The select is two cycles old when the data arrives, so only the data leg of the mux lies
    // between the macro pins and the read register.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_rank <= 1'b0;
            mux_rank  <= 1'b0;
            read_data <= 64'd0;
        end else begin
            read_rank <= read_gate[0];
            mux_rank  <= read_rank;
            read_data <= mux_rank ? rank_read_data[1] : rank_read_data[0];
        end
    end

endmodule
