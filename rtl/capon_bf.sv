// Capon elevation beamformer for 256 range gates with its state in eight 512x64 macros.
module capon_bf #(
    parameter int LANES       = 4,
    parameter int SCAN_CHAINS = 12
) (
    input  logic                   clk_in,
    input  logic [63:0]            s_axis_tdata,
    input  logic                   s_axis_tvalid,
    input  logic                   s_axis_tlast,
    output logic                   s_axis_tready,

    input  logic                   clk_core,
    output logic [63:0]            m_axis_tdata,
    output logic                   m_axis_tvalid,
    output logic                   m_axis_tlast,
    input  logic                   m_axis_tready,

    input  logic                   rst_core_n,
    input  logic                   rst_in_n,

    input  logic                   scan_en,
    input  logic                   scan_mode,
    input  logic [SCAN_CHAINS-1:0] scan_in,   // connected when the chains are stitched
    output logic [SCAN_CHAINS-1:0] scan_out
);

    assign scan_out = '0;

    // ------------------------------------------------------------------
    // RESETS
    // ------------------------------------------------------------------

    logic core_rst_n;
    logic in_rst_n;

    reset_sync u_rst_core (
        .clk        (clk_core),
        .rst_n      (rst_core_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (core_rst_n)
    );

    reset_sync u_rst_in (
        .clk        (clk_in),
        .rst_n      (rst_in_n),
        .scan_mode  (scan_mode),
        .rst_sync_n (in_rst_n)
    );

    // ------------------------------------------------------------------
    // INPUT
    // ------------------------------------------------------------------

    logic        fifo_valid;
    logic [63:0] fifo_data;
    logic        fifo_last;
    logic        fifo_pop;
    logic        link_down;

    input_fifo u_fifo (
        .clk_in        (clk_in),
        .rst_in_n      (in_rst_n),
        .clk_core      (clk_core),
        .rst_core_n    (core_rst_n),
        .scan_en       (scan_en),
        .s_axis_tdata  (s_axis_tdata),
        .s_axis_tvalid (s_axis_tvalid),
        .s_axis_tlast  (s_axis_tlast),
        .s_axis_tready (s_axis_tready),
        .read_valid    (fifo_valid),
        .read_data     (fifo_data),
        .read_last     (fifo_last),
        .read_pop      (fifo_pop),
        .link_down     (link_down)
    );

    logic        config_write_valid;
    logic [7:0]  config_write_address;
    logic [31:0] config_write_value;
    logic        pulse_start;
    logic        next_pulse_last;
    logic [7:0]  last_gate;
    logic        steer_write_valid;
    logic [5:0]  steer_write_address;
    logic [63:0] steer_write_data;
    logic        scan_done;
    logic        sample_valid;
    logic        sample_ready;
    logic [63:0] sample_data;
    logic [1:0]  sample_beat;
    logic [7:0]  sample_gate;
    logic        sample_first;
    logic        sample_last;
    logic        sample_gate_last;
    logic [23:0] sample_d;

    packet_parser u_parser (
        .clk                  (clk_core),
        .rst_n                (core_rst_n),
        .scan_en              (scan_en),
        .fifo_valid           (fifo_valid),
        .fifo_data            (fifo_data),
        .fifo_last            (fifo_last),
        .fifo_pop             (fifo_pop),
        .link_down            (link_down),
        .config_write_valid   (config_write_valid),
        .config_write_address (config_write_address),
        .config_write_value   (config_write_value),
        .pulse_start          (pulse_start),
        .next_pulse_last      (next_pulse_last),
        .last_gate            (last_gate),
        .steer_write_valid    (steer_write_valid),
        .steer_write_address  (steer_write_address),
        .steer_write_data     (steer_write_data),
        .scan_done            (scan_done),
        .sample_valid         (sample_valid),
        .sample_ready         (sample_ready),
        .sample_data          (sample_data),
        .sample_beat          (sample_beat),
        .sample_gate          (sample_gate),
        .sample_gate_last     (sample_gate_last)
    );

    config_regs u_config (
        .clk             (clk_core),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .write_valid     (config_write_valid),
        .write_address   (config_write_address),
        .write_value     (config_write_value),
        .pulse_start     (pulse_start),
        .last_gate       (last_gate),
        .next_pulse_last (next_pulse_last),
        .pulse_first     (sample_first),
        .pulse_last      (sample_last),
        .pulse_d         (sample_d)
    );

    // ------------------------------------------------------------------
    // STATE
    // ------------------------------------------------------------------

    logic         state_read_valid;
    logic [7:0]   state_read_gate;
    logic [1:0]   state_read_word;
    logic [255:0] state_read_data;
    logic         state_write_valid;
    logic [7:0]   state_write_gate;
    logic [1:0]   state_write_word;
    logic [255:0] state_write_data;

    state_bank u_bank0 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_valid  (state_read_valid),
        .read_gate   (state_read_gate),
        .read_word   (state_read_word),
        .read_data   (state_read_data[63:0]),
        .write_valid (state_write_valid),
        .write_gate  (state_write_gate),
        .write_word  (state_write_word),
        .write_data  (state_write_data[63:0])
    );

    state_bank u_bank1 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_valid  (state_read_valid),
        .read_gate   (state_read_gate),
        .read_word   (state_read_word),
        .read_data   (state_read_data[127:64]),
        .write_valid (state_write_valid),
        .write_gate  (state_write_gate),
        .write_word  (state_write_word),
        .write_data  (state_write_data[127:64])
    );

    state_bank u_bank2 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_valid  (state_read_valid),
        .read_gate   (state_read_gate),
        .read_word   (state_read_word),
        .read_data   (state_read_data[191:128]),
        .write_valid (state_write_valid),
        .write_gate  (state_write_gate),
        .write_word  (state_write_word),
        .write_data  (state_write_data[191:128])
    );

    state_bank u_bank3 (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_valid  (state_read_valid),
        .read_gate   (state_read_gate),
        .read_word   (state_read_word),
        .read_data   (state_read_data[255:192]),
        .write_valid (state_write_valid),
        .write_gate  (state_write_gate),
        .write_word  (state_write_word),
        .write_data  (state_write_data[255:192])
    );

    logic [7:0] exp_read_gate;
    logic [4:0] exp_read_value;
    logic       exp_write_valid;
    logic [7:0] exp_write_gate;
    logic [4:0] exp_write_value;

    exponent_store u_exponent (
        .clk         (clk_core),
        .rst_n       (core_rst_n),
        .scan_en     (scan_en),
        .read_gate   (exp_read_gate),
        .read_value  (exp_read_value),
        .write_valid (exp_write_valid),
        .write_gate  (exp_write_gate),
        .write_value (exp_write_value)
    );

    // ------------------------------------------------------------------
    // UPDATE AND SCAN
    // ------------------------------------------------------------------

    localparam int ACCUMULATOR_BITS = LANES * ((8 + LANES - 1) / LANES) * 72;

    logic                        final_valid;
    logic                        final_ready;
    logic                        final_gate_last;
    logic [4:0]                  final_exponent;
    logic [23:0]                 final_d;
    logic [511:0]                scan_elements;
    logic [1:0]                  scan_bank_loaded;
    logic [7:0]                  scan_bank_vector;
    logic                        scan_credit;
    logic                        scan_quadratic_reserve;
    logic                        scan_column_done;
    logic                        scan_quadratic_issue;
    logic                        scan_quadratic_step;
    logic [LANES*32-1:0]         scan_lane_a;
    logic [LANES*32-1:0]         scan_lane_b;
    logic                        scan_terms_valid;
    logic [LANES*33-1:0]         scan_terms;
    logic [ACCUMULATOR_BITS-1:0] scan_accumulators;
    logic                        scan_recip_valid;
    logic [15:0]                 scan_recip_mantissa;
    logic                        scan_recip_ready;
    logic                        scan_recip_done;
    logic [14:0]                 scan_recip_value;

    update_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .sample_valid        (sample_valid),
        .sample_ready        (sample_ready),
        .sample_data         (sample_data),
        .sample_beat         (sample_beat),
        .sample_gate         (sample_gate),
        .sample_first        (sample_first),
        .sample_last         (sample_last),
        .sample_gate_last    (sample_gate_last),
        .sample_d            (sample_d),
        .state_read_valid    (state_read_valid),
        .state_read_gate     (state_read_gate),
        .state_read_word     (state_read_word),
        .state_read_data     (state_read_data),
        .state_write_valid   (state_write_valid),
        .state_write_gate    (state_write_gate),
        .state_write_word    (state_write_word),
        .state_write_data    (state_write_data),
        .exp_read_gate       (exp_read_gate),
        .exp_read_value      (exp_read_value),
        .exp_write_valid     (exp_write_valid),
        .exp_write_gate      (exp_write_gate),
        .exp_write_value     (exp_write_value),
        .final_valid         (final_valid),
        .final_ready         (final_ready),
        .final_gate_last     (final_gate_last),
        .final_exponent      (final_exponent),
        .final_d             (final_d),
        .scan_elements          (scan_elements),
        .scan_bank_loaded       (scan_bank_loaded),
        .scan_bank_vector       (scan_bank_vector),
        .scan_credit            (scan_credit),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done       (scan_column_done),
        .scan_quadratic_issue   (scan_quadratic_issue),
        .scan_quadratic_step    (scan_quadratic_step),
        .scan_lane_a         (scan_lane_a),
        .scan_lane_b         (scan_lane_b),
        .scan_terms_valid    (scan_terms_valid),
        .scan_terms          (scan_terms),
        .scan_accumulators   (scan_accumulators),
        .scan_recip_valid    (scan_recip_valid),
        .scan_recip_mantissa (scan_recip_mantissa),
        .scan_recip_ready    (scan_recip_ready),
        .scan_recip_done     (scan_recip_done),
        .scan_recip_value    (scan_recip_value)
    );

    logic        steer_read_valid;
    logic [5:0]  steer_read_address;
    logic [63:0] steer_read_data;
    logic        power_valid;
    logic        power_ready;
    logic [63:0] power_data;
    logic        power_last;

    steering_store u_steering (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .read_valid    (steer_read_valid),
        .read_address  (steer_read_address),
        .read_data     (steer_read_data),
        .write_valid   (steer_write_valid),
        .write_address (steer_write_address),
        .write_data    (steer_write_data)
    );

    steering_scan #(
        .LANES (LANES)
    ) u_scan (
        .clk                 (clk_core),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .final_valid         (final_valid),
        .final_ready         (final_ready),
        .final_gate_last     (final_gate_last),
        .final_exponent      (final_exponent),
        .final_d             (final_d),
        .scan_elements          (scan_elements),
        .scan_bank_loaded       (scan_bank_loaded),
        .scan_bank_vector       (scan_bank_vector),
        .scan_credit            (scan_credit),
        .scan_quadratic_reserve (scan_quadratic_reserve),
        .scan_column_done       (scan_column_done),
        .scan_quadratic_issue   (scan_quadratic_issue),
        .scan_quadratic_step    (scan_quadratic_step),
        .scan_lane_a         (scan_lane_a),
        .scan_lane_b         (scan_lane_b),
        .scan_terms_valid    (scan_terms_valid),
        .scan_terms          (scan_terms),
        .scan_accumulators   (scan_accumulators),
        .scan_recip_valid    (scan_recip_valid),
        .scan_recip_mantissa (scan_recip_mantissa),
        .scan_recip_ready    (scan_recip_ready),
        .scan_recip_done     (scan_recip_done),
        .scan_recip_value    (scan_recip_value),
        .steer_read_valid    (steer_read_valid),
        .steer_read_address  (steer_read_address),
        .steer_read_data     (steer_read_data),
        .power_valid         (power_valid),
        .power_ready         (power_ready),
        .power_data          (power_data),
        .power_last          (power_last),
        .scan_done           (scan_done)
    );

    // ------------------------------------------------------------------
    // OUTPUT
    // ------------------------------------------------------------------

    output_stream u_output (
        .clk           (clk_core),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .power_valid   (power_valid),
        .power_ready   (power_ready),
        .power_data    (power_data),
        .power_last    (power_last),
        .m_axis_tdata  (m_axis_tdata),
        .m_axis_tvalid (m_axis_tvalid),
        .m_axis_tlast  (m_axis_tlast),
        .m_axis_tready (m_axis_tready)
    );

endmodule
