// Output queue and readback buffer
module output_queue #(
    parameter int LANES = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        frame_start,
    output logic        frame_credit,
    input  logic        sample_valid,
    input  logic [1:0]  sample_channel,
    input  logic [31:0] sample_data,
    output logic        readback_room,
    input  logic        readback_valid,
    input  logic [5:0]  readback_index,
    input  logic [31:0] readback_data,
    input  logic        readback_done,
    input  logic        stall_busy,
    input  logic        stall_valid,
    input  logic [5:0]  stall_index,
    input  logic [31:0] stall_data,
    input  logic        stall_done,
    output logic [31:0] m_axis_tdata,
    output logic [2:0]  m_axis_tuser,
    output logic        m_axis_tlast,
    output logic        m_axis_tvalid,
    input  logic        m_axis_tready
);

    localparam int FRAME      = 128 / LANES;
    localparam int FRAME_BITS = $clog2(FRAME);
    localparam int DEPTH      = 16;
    localparam int WORDS      = 33;

    // Rebuild frame_run from frame_start, since every frame is FRAME
    // consecutive active cycles. The sweep emits nothing and is left out.
    logic [FRAME_BITS-1:0] frame_left;
    logic                  active;
    logic                  active_previous;

    assign active = frame_start | (frame_left != '0);

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_left      <= '0;
            active_previous <= 1'b0;
        end else begin
            active_previous <= active;
            if (frame_start) begin
                frame_left <= FRAME_BITS'(FRAME - 1);
            end else if (frame_left != '0) begin
                frame_left <= frame_left - FRAME_BITS'(1);
            end
        end
    end

    // Datapath outputs hold through a frame hold, so count them only in the
    // cycle after an active cycle.
    logic sample_take;
    logic readback_take;
    logic done_take;

    assign sample_take   = sample_valid & active_previous;
    assign readback_take = readback_valid & active_previous;
    assign done_take     = readback_done & active_previous;

    // The stall reader runs on the ungated clock, so its strobes count as they come.
    logic        buffer_write;
    logic [5:0]  buffer_index;
    logic [31:0] buffer_data;
    logic        buffer_done;

    assign buffer_write = readback_take | stall_valid;
    assign buffer_index = stall_valid ? stall_index : readback_index;
    assign buffer_data  = stall_valid ? stall_data : readback_data;
    assign buffer_done  = done_take | stall_done;

    // output register control
    logic       advance;
    logic       sending_readback;
    logic       readback_full;
    logic [5:0] send_index;
    logic       send_last;
    logic       mid_set;
    logic       queue_empty;
    logic       send_readback;
    logic       send_sample;

    assign advance       = ~m_axis_tvalid | m_axis_tready;
    assign send_last     = send_index == 6'(WORDS - 1);
    assign send_readback = advance & (sending_readback | (readback_full & ~mid_set));
    assign send_sample   = advance & ~send_readback & ~queue_empty;

    // sample queue
    logic [DEPTH-1:0][33:0] queue;
    logic [3:0]             queue_head;
    logic [3:0]             queue_tail;
    logic [4:0]             queue_count;
    logic [4:0]             in_flight;

    assign queue_empty = queue_count == '0;

    // gate the queue entries on a sample arriving
    logic queue_clock;

    clock_gate u_queue_gate (
        .clock_in    (clock),
        .enable      (sample_take),
        .test_enable (scan_en),
        .clock_out   (queue_clock)
    );

    always_ff @(posedge queue_clock) begin
        if (sample_take) begin
            queue[queue_tail] <= {sample_channel, sample_data};
        end
        assert (sample_take || scan_en)
            else $error("output_queue: queue clock edge without a sample taken");
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_head  <= '0;
            queue_tail  <= '0;
            queue_count <= '0;
            in_flight   <= '0;
        end else begin
            if (sample_take) begin
                queue_tail <= queue_tail + 4'd1;
            end
            if (send_sample) begin
                queue_head <= queue_head + 4'd1;
            end
            queue_count <= queue_count + 5'(sample_take) - 5'(send_sample);
            in_flight   <= in_flight + (frame_start ? 5'd4 : 5'd0) - 5'(sample_take);
        end
    end

    // Register the credit for a frame: free slots less the beats still to come.
    // It counts a frame starting now at once, and beats leaving now one cycle
    // late, so it never runs ahead of the queue. Withholding it also keeps
    // frames from starting while a stall read runs, which leaves the frame
    // start condition of the sequencer as it is.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_credit <= 1'b1;
        end else begin
            frame_credit <= ((in_flight + queue_count + (frame_start ? 5'd4 : 5'd0)) <= 5'(DEPTH - 4)) & ~stall_busy;
        end
    end

    // gate the readback buffer on a word arriving
    logic [WORDS-1:0][31:0] readback_buffer;
    logic                   readback_clock;

    clock_gate u_readback_gate (
        .clock_in    (clock),
        .enable      (buffer_write),
        .test_enable (scan_en),
        .clock_out   (readback_clock)
    );

    always_ff @(posedge readback_clock) begin
        if (buffer_write) begin
            readback_buffer[buffer_index] <= buffer_data;
        end
        assert (buffer_write || scan_en)
            else $error("output_queue: readback clock edge without a word written");
    end

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            readback_room    <= 1'b1;
            readback_full    <= 1'b0;
            sending_readback <= 1'b0;
            send_index       <= '0;
        end else begin
            if (buffer_write) begin
                readback_room <= 1'b0;
            end
            if (buffer_done) begin
                readback_full <= 1'b1;
            end
            if (send_readback) begin
                if (send_last) begin
                    send_index       <= '0;
                    sending_readback <= 1'b0;
                    readback_full    <= 1'b0;
                    readback_room    <= 1'b1;
                end else begin
                    send_index       <= send_index + 6'd1;
                    sending_readback <= 1'b1;
                end
            end
        end
    end

    // Track set boundaries on the port so that a readback packet never
    // splits a sample set.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            mid_set <= 1'b0;
        end else if (send_sample) begin
            mid_set <= queue[queue_head][33:32] != 2'd3;
        end
    end

    // East edge registers. They and every register whose load follows
    // m_axis_tready stay on the ungated clock, to keep the port budget
    // measured from the mean arrival.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            m_axis_tvalid <= 1'b0;
            m_axis_tuser  <= '0;
            m_axis_tlast  <= 1'b0;
        end else if (advance) begin
            m_axis_tvalid <= send_readback | send_sample;
            if (send_readback) begin
                m_axis_tuser <= {1'b1, readback_buffer[0][17:16]};
                m_axis_tlast <= send_last;
            end else if (send_sample) begin
                m_axis_tuser <= {1'b0, queue[queue_head][33:32]};
                m_axis_tlast <= queue[queue_head][33:32] == 2'd3;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (send_readback) begin
            m_axis_tdata <= send_last ? readback_buffer[WORDS - 1] : readback_buffer[send_index[4:0]];
        end else if (send_sample) begin
            m_axis_tdata <= queue[queue_head][31:0];
        end
    end

    // check capacity and readback outside reset
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(sample_take && !send_sample && queue_count == 5'(DEPTH)))
                else $error("output_queue: sample queue overflow");
            assert (!(sample_take && in_flight == '0))
                else $error("output_queue: sample without a frame");
            assert (!(buffer_write && (buffer_index >= 6'(WORDS) || sending_readback || readback_full)))
                else $error("output_queue: readback word outside the packet");
            assert (!(buffer_done && (sending_readback || readback_full)))
                else $error("output_queue: second readback packet in the buffer");
            assert (!((readback_take || done_take) && (stall_busy || stall_valid || stall_done)))
                else $error("output_queue: datapath readback word during a stall packet");
            assert (!(frame_left != '0 && stall_busy))
                else $error("output_queue: frame running in a stall read");
            assert (!(frame_start && stall_busy))
                else $error("output_queue: frame start in a stall read");
        end
    end

endmodule
