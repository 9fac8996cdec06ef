// Subband channel equalizer
module subband_equalizer #(
    // The block's design file sets EQUALIZER_LANES; two lanes where it is not set
`ifdef EQUALIZER_LANES
    parameter int LANES = `EQUALIZER_LANES
`else
    parameter int LANES = 2
`endif
) (
    input  logic        clk_core,
    input  logic        clk_fe,
    input  logic        rst_core_n,
    input  logic        rst_fe_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [7:0]  scan_in,
    output logic [7:0]  scan_out,

    input  logic [31:0] s_axis_tdata,
    input  logic [2:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,

    output logic [31:0] m_axis_tdata,
    output logic [2:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    // chains are stitched after placement
    assign scan_out = '0;

    logic unused_scan_in;
    assign unused_scan_in = ^scan_in;

    // resets
    logic core_reset_n;
    logic fe_reset_n;

    reset_synchronizer u_core_reset (
        .clock       (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_fe_reset (
        .clock       (clk_fe),
        .reset_n_in  (rst_fe_n),
        .test_mode   (test_mode),
        .reset_n_out (fe_reset_n)
    );

    // input stream, clk_fe side
    logic [35:0] framed_beat;
    logic        framed_valid;
    logic        fifo_ready;

    input_framer u_framer (
        .clock        (clk_fe),
        .reset_n      (fe_reset_n),
        .s_axis_tdata (s_axis_tdata),
        .s_axis_tuser (s_axis_tuser),
        .s_axis_tlast (s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid),
        .s_axis_tready(s_axis_tready),
        .beat         (framed_beat),
        .beat_valid   (framed_valid),
        .fifo_ready   (fifo_ready)
    );

    // crossing into clk_core
    logic [35:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pop;
    logic        core_ready;

    input_fifo u_input_fifo (
        .fe_clock       (clk_fe),
        .fe_reset_n     (fe_reset_n),
        .core_clock     (clk_core),
        .core_reset_n   (core_reset_n),
        .rst_fe_n       (rst_fe_n),
        .rst_core_n     (rst_core_n),
        .test_mode      (test_mode),
        .scan_en        (scan_en),
        .write_beat     (framed_beat),
        .write_valid    (framed_valid),
        .write_ready    (fifo_ready),
        .core_ready     (core_ready),
        .read_data      (fifo_data),
        .read_valid     (fifo_valid),
        .read_pop       (fifo_pop)
    );

    // frame control
    logic         frame_run;
    logic         frame_start;
    logic         frame_active;
    logic         sweep;
    logic         set_ready;
    logic [127:0] set_samples;
    logic         frame_credit;
    logic         readback_room;

    logic [1:0]   config_reference;
    logic         config_hold;
    logic         config_restart;
    logic [15:0]  config_lambda;
    logic [17:0]  config_delta;
    logic         config_readback;
    logic [1:0]   config_readback_channel;
    logic         config_taken;

    logic [1:0]   eq_reference;
    logic         eq_hold;
    logic         eq_restart;
    logic [15:0]  eq_lambda;
    logic [17:0]  eq_delta;
    logic         eq_readback;
    logic [1:0]   eq_readback_channel;
    logic [15:0]  eq_block;

    logic [$clog2(1024/LANES)-1:0] block_cycle;
    logic         readback_queued;
    logic [1:0]   queued_channel;
    logic         retire_serving;
    logic         retire_queued;
    logic         retire_decoded;

    sequencer #(.LANES(LANES)) u_sequencer (
        .clock                  (clk_core),
        .reset_n                (core_reset_n),
        .set_ready              (set_ready),
        .frame_credit           (frame_credit),
        .readback_room          (readback_room),
        .frame_start            (frame_start),
        .frame_run              (frame_run),
        .frame_active           (frame_active),
        .sweep                  (sweep),
        .core_ready             (core_ready),
        .config_reference       (config_reference),
        .config_hold            (config_hold),
        .config_restart         (config_restart),
        .config_lambda          (config_lambda),
        .config_delta           (config_delta),
        .config_readback        (config_readback),
        .config_readback_channel(config_readback_channel),
        .config_taken           (config_taken),
        .eq_reference           (eq_reference),
        .eq_hold                (eq_hold),
        .eq_restart             (eq_restart),
        .eq_lambda              (eq_lambda),
        .eq_delta               (eq_delta),
        .eq_readback            (eq_readback),
        .eq_readback_channel    (eq_readback_channel),
        .eq_block               (eq_block),
        .block_cycle            (block_cycle),
        .readback_queued        (readback_queued),
        .queued_channel         (queued_channel),
        .retire_serving         (retire_serving),
        .retire_queued          (retire_queued)
    );

    // configuration and sample sets
    logic        coefficient_write;
    logic [6:0]  coefficient_address;
    logic [15:0] coefficient_data;

    config_decoder u_config (
        .clock                  (clk_core),
        .reset_n                (core_reset_n),
        .fifo_data              (fifo_data),
        .fifo_valid             (fifo_valid),
        .fifo_pop               (fifo_pop),
        .frame_active           (frame_active),
        .frame_start            (frame_start),
        .set_ready              (set_ready),
        .set_samples            (set_samples),
        .coefficient_write      (coefficient_write),
        .coefficient_address    (coefficient_address),
        .coefficient_data       (coefficient_data),
        .config_reference       (config_reference),
        .config_hold            (config_hold),
        .config_restart         (config_restart),
        .config_lambda          (config_lambda),
        .config_delta           (config_delta),
        .config_readback        (config_readback),
        .config_readback_channel(config_readback_channel),
        .config_taken           (config_taken),
        .retire_decoded         (retire_decoded)
    );

    // prototype coefficients
    logic [6:0]  analysis_coef_address [2];
    logic [15:0] analysis_coef_data    [2];
    logic [6:0]  synthesis_coef_address[2];
    logic [15:0] synthesis_coef_data   [2];

    coefficient_store #(.LANES(LANES)) u_coefficients (
        .clock                  (clk_core),
        .scan_en                (scan_en),
        .sweep                  (sweep),
        .frame_run              (frame_run),
        .write_enable           (coefficient_write),
        .write_address          (coefficient_address),
        .write_data             (coefficient_data),
        .analysis_address       (analysis_coef_address),
        .analysis_data          (analysis_coef_data),
        .synthesis_address      (synthesis_coef_address),
        .synthesis_data         (synthesis_coef_data)
    );

    // analysis lanes
    logic        branch_write;
    logic [1:0]  branch_region;
    logic [1:0]  branch_channel;
    logic [3:0]  branch_index;
    logic [31:0] branch_data;

    analysis_bank #(.LANES(LANES)) u_analysis (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .frame_run       (frame_run),
        .frame_start     (frame_start),
        .sweep           (sweep),
        .set_samples     (set_samples),
        .coef_address    (analysis_coef_address),
        .coef_data       (analysis_coef_data),
        .branch_write    (branch_write),
        .branch_region   (branch_region),
        .branch_channel  (branch_channel),
        .branch_index    (branch_index),
        .branch_data     (branch_data)
    );

    // analysis FFT and its buffer
    logic        x_read;
    logic [1:0]  x_read_region;
    logic [1:0]  x_read_channel;
    logic [3:0]  x_read_index;
    logic [31:0] x_read_data;

    analysis_fft #(.LANES(LANES)) u_analysis_fft (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .frame_run       (frame_run),
        .sweep           (sweep),
        .branch_write    (branch_write),
        .branch_region   (branch_region),
        .branch_channel  (branch_channel),
        .branch_index    (branch_index),
        .branch_data     (branch_data),
        .x_read          (x_read),
        .x_read_region   (x_read_region),
        .x_read_channel  (x_read_channel),
        .x_read_index    (x_read_index),
        .x_read_data     (x_read_data)
    );

    // equalizer and RLS engine
    logic        y_write;
    logic [1:0]  y_write_region;
    logic [1:0]  y_write_channel;
    logic [3:0]  y_write_index;
    logic [31:0] y_write_data;

    logic        readback_valid;
    logic [5:0]  readback_index;
    logic [31:0] readback_data;
    logic        readback_done;

    logic        stall_read;
    logic        stall_read_clock;
    logic [7:0]  stall_read_address;
    logic [31:0] stall_read_data;
    logic [2:0][15:0] weights_valid;

    equalizer #(.LANES(LANES)) u_equalizer (
        .clock              (clk_core),
        .reset_n            (core_reset_n),
        .scan_en            (scan_en),
        .frame_run          (frame_run),
        .sweep              (sweep),
        .eq_reference       (eq_reference),
        .eq_hold            (eq_hold),
        .eq_restart         (eq_restart),
        .eq_lambda          (eq_lambda),
        .eq_delta           (eq_delta),
        .eq_readback        (eq_readback),
        .eq_readback_channel(eq_readback_channel),
        .eq_block           (eq_block),
        .x_read             (x_read),
        .x_read_region      (x_read_region),
        .x_read_channel     (x_read_channel),
        .x_read_index       (x_read_index),
        .x_read_data        (x_read_data),
        .y_write            (y_write),
        .y_write_region     (y_write_region),
        .y_write_channel    (y_write_channel),
        .y_write_index      (y_write_index),
        .y_write_data       (y_write_data),
        .readback_valid     (readback_valid),
        .readback_index     (readback_index),
        .readback_data      (readback_data),
        .readback_done      (readback_done),
        .stall_read         (stall_read),
        .stall_read_clock   (stall_read_clock),
        .stall_read_address (stall_read_address),
        .stall_read_data    (stall_read_data),
        .weights_valid      (weights_valid)
    );

    // readback during an input stall
    logic        stall_busy;
    logic        stall_valid;
    logic [5:0]  stall_index;
    logic [31:0] stall_data;
    logic        stall_done;

    stall_reader #(.LANES(LANES)) u_stall_reader (
        .clock                  (clk_core),
        .reset_n                (core_reset_n),
        .set_ready              (set_ready),
        .fifo_valid             (fifo_valid),
        .fifo_control           (fifo_data[35]),
        .eq_readback            (eq_readback),
        .eq_readback_channel    (eq_readback_channel),
        .block_cycle            (block_cycle),
        .readback_queued        (readback_queued),
        .queued_channel         (queued_channel),
        .config_readback        (config_readback),
        .config_readback_channel(config_readback_channel),
        .retire_serving         (retire_serving),
        .retire_queued          (retire_queued),
        .retire_decoded         (retire_decoded),
        .eq_reference           (eq_reference),
        .eq_block               (eq_block),
        .weights_valid          (weights_valid),
        .stall_read             (stall_read),
        .stall_read_clock       (stall_read_clock),
        .stall_read_address     (stall_read_address),
        .stall_read_data        (stall_read_data),
        .readback_room          (readback_room),
        .stall_busy             (stall_busy),
        .stall_valid            (stall_valid),
        .stall_index            (stall_index),
        .stall_data             (stall_data),
        .stall_done             (stall_done)
    );

    // synthesis IFFT and its buffer
    logic        u_read;
    logic [1:0]  u_read_region;
    logic [1:0]  u_read_channel;
    logic [3:0]  u_read_index;
    logic [31:0] u_read_data;

    synthesis_fft #(.LANES(LANES)) u_synthesis_fft (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .frame_run       (frame_run),
        .sweep           (sweep),
        .y_write         (y_write),
        .y_write_region  (y_write_region),
        .y_write_channel (y_write_channel),
        .y_write_index   (y_write_index),
        .y_write_data    (y_write_data),
        .u_read          (u_read),
        .u_read_region   (u_read_region),
        .u_read_channel  (u_read_channel),
        .u_read_index    (u_read_index),
        .u_read_data     (u_read_data)
    );

    // synthesis lanes
    logic        sample_valid;
    logic [1:0]  sample_channel;
    logic [31:0] sample_data;

    synthesis_bank #(.LANES(LANES)) u_synthesis (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .frame_run       (frame_run),
        .sweep           (sweep),
        .coef_address    (synthesis_coef_address),
        .coef_data       (synthesis_coef_data),
        .u_read          (u_read),
        .u_read_region   (u_read_region),
        .u_read_channel  (u_read_channel),
        .u_read_index    (u_read_index),
        .u_read_data     (u_read_data),
        .sample_valid    (sample_valid),
        .sample_channel  (sample_channel),
        .sample_data     (sample_data)
    );

    // output queue
    output_queue #(.LANES(LANES)) u_output (
        .clock           (clk_core),
        .reset_n         (core_reset_n),
        .scan_en         (scan_en),
        .frame_start     (frame_start),
        .frame_credit    (frame_credit),
        .sample_valid    (sample_valid),
        .sample_channel  (sample_channel),
        .sample_data     (sample_data),
        .readback_room   (readback_room),
        .readback_valid  (readback_valid),
        .readback_index  (readback_index),
        .readback_data   (readback_data),
        .readback_done   (readback_done),
        .stall_busy      (stall_busy),
        .stall_valid     (stall_valid),
        .stall_index     (stall_index),
        .stall_data      (stall_data),
        .stall_done      (stall_done),
        .m_axis_tdata    (m_axis_tdata),
        .m_axis_tuser    (m_axis_tuser),
        .m_axis_tlast    (m_axis_tlast),
        .m_axis_tvalid   (m_axis_tvalid),
        .m_axis_tready   (m_axis_tready)
    );

endmodule
