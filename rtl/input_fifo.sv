// Input FIFO between clk_fe and clk_core
module input_fifo (
    input  logic        fe_clock,
    input  logic        fe_reset_n,
    input  logic        core_clock,
    input  logic        core_reset_n,
    input  logic        rst_fe_n,
    input  logic        rst_core_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic [35:0] write_beat,
    input  logic        write_valid,
    output logic        write_ready,
    input  logic        core_ready,
    output logic [35:0] read_data,
    output logic        read_valid,
    input  logic        read_pop
);

    // core reset in clk_fe
    logic link_reset_n;

    reset_synchronizer u_link_reset (
        .clock       (fe_clock),
        .reset_n_in  (rst_core_n),
        .test_mode   (test_mode),
        .reset_n_out (link_reset_n)
    );

    // either reset in clk_fe, for the ready register
    logic any_reset_n;
    logic write_reset_n;

    assign any_reset_n = rst_fe_n & rst_core_n;

    reset_synchronizer u_write_reset (
        .clock       (fe_clock),
        .reset_n_in  (any_reset_n),
        .test_mode   (test_mode),
        .reset_n_out (write_reset_n)
    );

    // clk_fe to clk_core
    logic [4:0] write_gray;
    logic [4:0] write_gray_core;
    logic       clear_ack;
    logic       clear_ack_core;

    synchronizer #(.WIDTH(5)) u_write_gray_sync (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (write_gray),
        .data_out (write_gray_core)
    );

    synchronizer u_clear_ack_sync (
        .clock    (core_clock),
        .reset_n  (core_reset_n),
        .data_in  (clear_ack),
        .data_out (clear_ack_core)
    );

    // clk_core to clk_fe
    logic [4:0] read_gray;
    logic [4:0] read_gray_fe;
    logic       clear_request;
    logic       clear_request_fe;
    logic       core_ready_fe;

    synchronizer #(.WIDTH(5)) u_read_gray_sync (
        .clock    (fe_clock),
        .reset_n  (link_reset_n),
        .data_in  (read_gray),
        .data_out (read_gray_fe)
    );

    synchronizer u_clear_request_sync (
        .clock    (fe_clock),
        .reset_n  (link_reset_n),
        .data_in  (clear_request),
        .data_out (clear_request_fe)
    );

    synchronizer u_core_ready_sync (
        .clock    (fe_clock),
        .reset_n  (link_reset_n),
        .data_in  (core_ready),
        .data_out (core_ready_fe)
    );

    // write side
    logic [15:0][35:0] storage;

    input_fifo_write u_write (
        .clock         (fe_clock),
        .reset_n       (fe_reset_n),
        .write_reset_n (write_reset_n),
        .link_reset_n  (link_reset_n),
        .scan_en       (scan_en),
        .write_beat    (write_beat),
        .write_valid   (write_valid),
        .write_ready   (write_ready),
        .clear_request (clear_request_fe),
        .clear_ack     (clear_ack),
        .read_gray     (read_gray_fe),
        .core_ready    (core_ready_fe),
        .write_gray    (write_gray),
        .storage       (storage)
    );

    // read side
    input_fifo_read u_read (
        .clock         (core_clock),
        .reset_n       (core_reset_n),
        .storage       (storage),
        .write_gray    (write_gray_core),
        .read_gray     (read_gray),
        .clear_request (clear_request),
        .clear_ack     (clear_ack_core),
        .read_data     (read_data),
        .read_valid    (read_valid),
        .read_pop      (read_pop)
    );

endmodule
