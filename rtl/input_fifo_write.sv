// Input FIFO write side
module input_fifo_write (
    input  logic              clock,
    input  logic              reset_n,
    input  logic              write_reset_n,
    input  logic              link_reset_n,
    input  logic              scan_en,
    input  logic [35:0]       write_beat,
    input  logic              write_valid,
    output logic              write_ready,
    input  logic              clear_request,
    output logic              clear_ack,
    input  logic [4:0]        read_gray,
    input  logic              core_ready,
    output logic [4:0]        write_gray,
    output logic [15:0][35:0] storage
);

    localparam logic [35:0] MARKER = {3'b000, 1'b1, 32'd0};

    function automatic logic [4:0] gray_to_binary(input logic [4:0] gray);
        logic [4:0] binary;
        binary[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            binary[bit_index] = binary[bit_index + 1] ^ gray[bit_index];
        end
        return binary;
    endfunction

    logic [4:0] write_pointer;
    logic [4:0] read_pointer;
    logic [4:0] fill;
    logic       room;
    logic       awaiting_clear;
    logic       link_up;
    logic       write_running;
    logic       marker_pending;
    logic       marker_write;
    logic       write_enable;

    // occupancy against the synchronized read pointer
    assign read_pointer = gray_to_binary(read_gray);
    assign fill         = write_pointer - read_pointer;

    // Leave room for the beat in the framer, the beat being offered and one more.
    assign room = fill <= 5'd13;

    // answer the core's clear request
    always_ff @(posedge clock or negedge link_reset_n) begin
        if (!link_reset_n) begin
            clear_ack      <= 1'b0;
            awaiting_clear <= 1'b1;
        end else begin
            clear_ack <= clear_request;
            if (clear_ack) begin
                awaiting_clear <= 1'b0;
            end
        end
    end

    assign link_up = ~awaiting_clear & ~clear_request & ~clear_ack;

    // mark the first edge out of reset, and check pointer steps and overflow
    always_ff @(posedge clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_running <= 1'b0;
        end else begin
            write_running <= 1'b1;
            if (write_running && !clear_request) begin
                assert ($countones(write_gray ^ (write_pointer ^ (write_pointer >> 1))) <= 1)
                    else $error("input_fifo_write: write pointer moved by more than one step");
                assert (!write_enable || fill < 5'd16)
                    else $error("input_fifo_write: write into a full FIFO");
            end
        end
    end

    // write a marker after a clk_fe reset
    assign marker_write = marker_pending & write_running & link_up & room;
    assign write_enable = write_valid | marker_write;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            marker_pending <= 1'b1;
        end else if (marker_write) begin
            marker_pending <= 1'b0;
        end
    end

    // The pointers have no reset. The core's clear request zeroes them while the
    // core ignores them, and a clk_fe reset reloads the write pointer from the
    // published one, so the Gray code seen by the core never jumps. The Gray
    // copy follows one edge behind the write, so a word written on the edge
    // that a reset's assertion disturbs is never published.
    always_ff @(posedge clock) begin
        if (clear_request) begin
            write_pointer <= '0;
            write_gray    <= '0;
        end else if (!write_running) begin
            write_pointer <= gray_to_binary(write_gray);
        end else begin
            write_pointer <= write_pointer + 5'(write_enable);
            write_gray    <= write_pointer ^ (write_pointer >> 1);
        end
    end

    // gate the storage on a write
    logic storage_clock;

    clock_gate u_storage_gate (
        .clock_in    (clock),
        .enable      (write_enable),
        .test_enable (scan_en),
        .clock_out   (storage_clock)
    );

    always_ff @(posedge storage_clock) begin
        if (write_enable) begin
            storage[write_pointer[3:0]] <= marker_write ? MARKER : write_beat;
        end
        assert (write_enable || scan_en)
            else $error("input_fifo_write: storage clock edge without a write");
    end

    // accept register, drives s_axis_tready
    always_ff @(posedge clock or negedge write_reset_n) begin
        if (!write_reset_n) begin
            write_ready <= 1'b0;
        end else begin
            write_ready <= link_up & ~marker_pending & core_ready & room;
        end
    end

endmodule
