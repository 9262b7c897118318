// One state bank with free inputs, reset at the start, for the proof of its coarse gate.
module bank_inputs (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        read_valid,
    input  logic [7:0]  read_gate,
    input  logic [1:0]  read_word,
    input  logic        write_valid,
    input  logic [7:0]  write_gate,
    input  logic [1:0]  write_word,
    input  logic [63:0] write_data
);

    // RESET AT THE START
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            assume (!rst_n);
        end
    end

    state_bank u_bank (
        .clk         (clk),
        .rst_n       (rst_n),
        .scan_en     (1'b0),
        .read_valid  (read_valid),
        .read_gate   (read_gate),
        .read_word   (read_word),
        .read_data   (),
        .write_valid (write_valid),
        .write_gate  (write_gate),
        .write_word  (write_word),
        .write_data  (write_data)
    );

endmodule

// Every register of the bank behind its coarse gate
bind state_bank hold_check #(
    .WIDTH (86)
) u_hold_check (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (command_clock_enable),
    .state  ({rank_enable, rank_write, rank_address[0], rank_address[1], din})
);
