// Eight-entry asynchronous FIFO from clk_in to clk_core with the link handshake between the two resets.
module input_fifo (
    input  logic        clk_in,
    input  logic        rst_in_n,        // clk_in reset, synchronised
    input  logic        clk_core,
    input  logic        rst_core_n,      // clk_core reset, synchronised
    input  logic        scan_en,

    input  logic [63:0] s_axis_tdata,
    input  logic        s_axis_tvalid,
    input  logic        s_axis_tlast,
    output logic        s_axis_tready,

    output logic        read_valid,
    output logic [63:0] read_data,
    output logic        read_last,
    input  logic        read_pop,
    output logic        link_down        // one cycle, on the core's entry into hold
);

    localparam int DEPTH = 8;

    logic       in_alive;                // link state bits: DOWN 00, CLEAR 01, UP 10
    logic       in_clear;
    logic [1:0] clear_count;
    logic       running;
    logic       core_hold_sync;
    logic [3:0] read_gray_sync;
    logic [3:0] write_gray;
    logic [3:0] write_count;             // write_gray in binary
    logic [3:0] write_count_next;
    logic [2:0] write_slot;
    logic       full;
    logic       push;
    logic       clear_pointer;

    logic       core_hold;
    logic [1:0] alive_count;
    logic       in_alive_sync;
    logic [3:0] write_gray_sync;
    logic [3:0] read_gray;
    logic [3:0] read_count;              // read_gray in binary
    logic [3:0] read_count_next;
    logic [2:0] read_slot;
    logic       link_lost;

    // ------------------------------------------------------------------
    // CLK_IN SIDE
    // ------------------------------------------------------------------

    sync_cell u_sync_hold (
        .clk   (clk_in),
        .rst_n (rst_in_n),
        .d     (core_hold),
        .q     (core_hold_sync)
    );

    for (genvar i = 0; i < 4; i++) begin : g_sync_read
        sync_cell u_sync (
            .clk   (clk_in),
            .rst_n (rst_in_n),
            .d     (read_gray[i]),
            .q     (read_gray_sync[i])
        );
    end

    // Link state
    always_ff @(posedge clk_in or negedge rst_in_n) begin
        if (!rst_in_n) begin
            in_alive    <= 1'b0;
            in_clear    <= 1'b0;
            clear_count <= 2'd0;
            running     <= 1'b0;
        end else if (in_clear) begin
            clear_count <= clear_count + 2'd1;
            if (clear_count == 2'd3) begin
                in_clear <= 1'b0;
                in_alive <= 1'b1;
            end
        end else if (in_alive) begin
            if (!running && !core_hold_sync) begin
                running <= 1'b1;
            end
            if (running && core_hold_sync) begin
                running  <= 1'b0;
                in_alive <= 1'b0;
            end
        end else if (core_hold_sync) begin
            in_clear    <= 1'b1;
            clear_count <= 2'd0;
        end
    end

    assign full = (write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]});

    assign s_axis_tready = running & ~core_hold_sync & ~full;

    assign push = s_axis_tvalid & s_axis_tready;

    // Write pointer
    // It has no reset because the core side may be reading it when rst_in_n is asserted. It is
    // cleared only on the way into CLEAR and during CLEAR, while the core holds and ignores it.
    // Both pointers are kept in Gray code alone. An entry's slot is the 3-bit Gray code of the
    // count modulo 8, which is {g3 ^ g2, g1, g0} in either half of the 4-bit sequence.
    assign clear_pointer = in_clear | (~in_alive & core_hold_sync);

    assign write_count      = {write_gray[3], ^write_gray[3:2], ^write_gray[3:1], ^write_gray[3:0]};
    assign write_count_next = write_count + 4'd1;
    assign write_slot       = {write_gray[3] ^ write_gray[2], write_gray[1:0]};

    always_ff @(posedge clk_in) begin
        if (clear_pointer) begin
            write_gray <= 4'd0;
        end else if (push) begin
            write_gray <= write_count_next ^ (write_count_next >> 1);
        end
    end

    // Storage
    // No reset either, for the same reason: an entry may be on its way into the core.
    logic [64:0] storage [DEPTH];

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic        entry_clk;
        logic [64:0] entry;

        clock_gate u_gate (
            .clk         (clk_in),
            .enable      (push && (write_slot == 3'(i))),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= {s_axis_tlast, s_axis_tdata};
        end

        assign storage[i] = entry;
    end

    // ------------------------------------------------------------------
    // CLK_CORE SIDE
    // ------------------------------------------------------------------

    sync_cell u_sync_alive (
        .clk   (clk_core),
        .rst_n (rst_core_n),
        .d     (in_alive),
        .q     (in_alive_sync)
    );

    for (genvar i = 0; i < 4; i++) begin : g_sync_write
        sync_cell u_sync (
            .clk   (clk_core),
            .rst_n (rst_core_n),
            .d     (write_gray[i]),
            .q     (write_gray_sync[i])
        );
    end

    // Hold and run
    // The core leaves hold only after four cycles of in_alive, so the write pointer that CLEAR set
    // to zero has passed its synchronisers before the first pop.
    assign link_lost = ~core_hold & ~in_alive_sync;

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            core_hold   <= 1'b1;
            alive_count <= 2'd0;
            link_down   <= 1'b0;
        end else begin
            link_down <= link_lost;
            if (core_hold) begin
                if (!in_alive_sync) begin
                    alive_count <= 2'd0;
                end else if (alive_count == 2'd3) begin
                    core_hold <= 1'b0;
                end else begin
                    alive_count <= alive_count + 2'd1;
                end
            end else if (link_lost) begin
                core_hold   <= 1'b1;
                alive_count <= 2'd0;
            end
        end
    end

    // Read pointer
    assign read_valid = ~core_hold & (read_gray != write_gray_sync);

    assign read_count      = {read_gray[3], ^read_gray[3:2], ^read_gray[3:1], ^read_gray[3:0]};
    assign read_count_next = read_count + 4'd1;
    assign read_slot       = {read_gray[3] ^ read_gray[2], read_gray[1:0]};

    always_ff @(posedge clk_core or negedge rst_core_n) begin
        if (!rst_core_n) begin
            read_gray <= 4'd0;
        end else if (core_hold || link_lost) begin
            read_gray <= 4'd0;
        end else if (read_pop) begin
            read_gray <= read_count_next ^ (read_count_next >> 1);
        end
    end

    assign {read_last, read_data} = storage[read_slot];

endmodule
