// Output queue testbench
`timescale 1ns / 1ps

module output_queue_tb #(
    parameter int LANES = 4
);

    localparam int FRAME = 128 / LANES;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    always #5 clock = ~clock;

    // device under test
    logic        frame_start;
    logic        frame_credit;
    logic        sample_valid;
    logic [1:0]  sample_channel;
    logic [31:0] sample_data;
    logic        readback_room;
    logic        readback_valid;
    logic [5:0]  readback_index;
    logic [31:0] readback_data;
    logic        readback_done;
    logic [31:0] m_axis_tdata;
    logic [2:0]  m_axis_tuser;
    logic        m_axis_tlast;
    logic        m_axis_tvalid;
    logic        m_axis_tready;

    // The stall reader's strobes are held low, since this bench sends no stall
    // packet. The top-level stall runs cover that path.
    output_queue #(.LANES(LANES)) u_output (
        .clock          (clock),
        .reset_n        (reset_n),
        .scan_en        (1'b0),
        .frame_start    (frame_start),
        .frame_credit   (frame_credit),
        .sample_valid   (sample_valid),
        .sample_channel (sample_channel),
        .sample_data    (sample_data),
        .readback_room  (readback_room),
        .readback_valid (readback_valid),
        .readback_index (readback_index),
        .readback_data  (readback_data),
        .readback_done  (readback_done),
        .stall_busy     (1'b0),
        .stall_valid    (1'b0),
        .stall_index    (6'd0),
        .stall_data     (32'd0),
        .stall_done     (1'b0),
        .m_axis_tdata   (m_axis_tdata),
        .m_axis_tuser   (m_axis_tuser),
        .m_axis_tlast   (m_axis_tlast),
        .m_axis_tvalid  (m_axis_tvalid),
        .m_axis_tready  (m_axis_tready)
    );

    int unsigned errors;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ns: %s", $time, message);
        end
    endfunction

    // sequencer and datapath model: frames of FRAME active cycles, and datapath
    // outputs that change only at the end of an active cycle
    int unsigned start_rate = 60;
    int unsigned ready_rate = 70;
    int unsigned readback_rate = 5;
    bit          frame_run;
    int unsigned frame_position;
    bit          deciding;
    int unsigned frames;

    typedef struct {
        int unsigned frame;
        logic [1:0]  channel;
        logic [31:0] data;
    } sample_t;

    sample_t     to_emit[$];
    logic [33:0] expected_samples[$];

    logic [31:0] packet[33];
    int unsigned packet_order[$];
    bit          packet_active;
    bit          packet_done_due;
    logic [31:0] expected_packets[$][$];
    int unsigned packets_sent;

    logic [31:0] next_data = 32'd1;

    always @(posedge clock) begin
        if (!reset_n) begin
            frame_start    <= 1'b0;
            frame_run       = 1'b0;
            frame_position  = 0;
            deciding        = 1'b0;
            sample_valid   <= 1'b0;
            readback_valid <= 1'b0;
            readback_done  <= 1'b0;
        end else begin
            // datapath registers move only at the end of an active cycle
            if (frame_run) begin
                sample_valid <= 1'b0;
                if (to_emit.size() != 0 && (to_emit[0].frame < frames - 1 || frame_position >= FRAME - 6)
                        && $urandom_range(3) != 0) begin
                    sample_valid   <= 1'b1;
                    sample_channel <= to_emit[0].channel;
                    sample_data    <= to_emit[0].data;
                    expected_samples.push_back({to_emit[0].channel, to_emit[0].data});
                    void'(to_emit.pop_front());
                end
                readback_valid <= 1'b0;
                readback_done  <= 1'b0;
                if (packet_active && packet_order.size() != 0 && $urandom_range(2) == 0) begin
                    readback_valid <= 1'b1;
                    readback_index <= 6'(packet_order[0]);
                    readback_data  <= packet[packet_order[0]];
                    void'(packet_order.pop_front());
                end else if (packet_active && packet_order.size() == 0) begin
                    readback_done <= 1'b1;
                    packet_active  = 1'b0;
                end
            end

            // frame control
            frame_start <= 1'b0;
            if (frame_run) begin
                frame_position++;
                if (frame_position == FRAME) begin
                    frame_run = 1'b0;
                end
            end
            if (deciding) begin
                deciding = 1'b0;
                begin_frame();
            end else if (!frame_run && frame_credit && $urandom_range(99) < start_rate) begin
                if (frame_position == FRAME && $urandom_range(1)) begin
                    begin_frame();
                end else begin
                    deciding = 1'b1;
                end
            end
        end
    end

    task automatic begin_frame();
        frame_start    <= 1'b1;
        frame_run       = 1'b1;
        frame_position  = 0;
        for (int channel = 0; channel < 4; channel++) begin
            sample_t item;
            item.frame   = frames;
            item.channel = 2'(channel);
            item.data    = next_data;
            next_data++;
            to_emit.push_back(item);
        end
        frames++;

        // start a readback packet when the buffer is empty
        if (readback_room && !packet_active && !packet_done_due && $urandom_range(99) < readback_rate) begin
            logic [31:0] words[$];
            packet[0] = {8'h06, 6'b0, 2'($urandom), 16'(frames)};
            for (int index = 1; index < 33; index++) begin
                packet[index] = $urandom;
            end
            packet_order.delete();
            for (int index = 0; index < 33; index++) begin
                packet_order.push_back(index);
            end
            packet_order.shuffle();
            packet_active   = 1'b1;
            packet_done_due = 1'b1;
            foreach (packet[index]) begin
                words.push_back(packet[index]);
            end
            expected_packets.push_back(words);
        end
    endtask

    // receiver
    int unsigned samples_received;
    int unsigned set_position;
    int unsigned packet_position;
    logic [31:0] receiving[$];
    logic        valid_previous;
    logic [35:0] beat_previous;
    logic        ready_previous;

    always @(posedge clock) begin
        m_axis_tready <= $urandom_range(99) < ready_rate;
    end

    always @(posedge clock) begin
        if (reset_n) begin
            // the beat holds while it waits
            if (valid_previous && !ready_previous
                    && (!m_axis_tvalid || {m_axis_tuser, m_axis_tlast, m_axis_tdata} != beat_previous)) begin
                fail("output beat changed while waiting");
            end
            if (m_axis_tvalid && m_axis_tready) begin
                if (m_axis_tuser[2]) begin
                    if (set_position != 0) begin
                        fail("readback beat inside a sample set");
                    end
                    receive_readback();
                end else begin
                    if (packet_position != 0) begin
                        fail("sample beat inside a readback packet");
                    end
                    receive_sample();
                end
            end
        end
        valid_previous = m_axis_tvalid;
        ready_previous = m_axis_tready;
        beat_previous  = {m_axis_tuser, m_axis_tlast, m_axis_tdata};
    end

    task automatic receive_sample();
        if (expected_samples.size() == 0) begin
            fail("sample beat that was never emitted");
            return;
        end
        if ({m_axis_tuser[1:0], m_axis_tdata} != expected_samples[0]) begin
            fail($sformatf("sample %h, expected %h", {m_axis_tuser[1:0], m_axis_tdata}, expected_samples[0]));
        end
        if (m_axis_tlast != (m_axis_tuser[1:0] == 2'd3)) begin
            fail("tlast not on channel 3");
        end
        void'(expected_samples.pop_front());
        samples_received++;
        set_position = (set_position + 1) % 4;
    endtask

    task automatic receive_readback();
        if (expected_packets.size() == 0) begin
            fail("readback beat with no packet");
            return;
        end
        if (m_axis_tdata != expected_packets[0][packet_position]) begin
            fail($sformatf("readback beat %0d: %h, expected %h", packet_position, m_axis_tdata,
                           expected_packets[0][packet_position]));
        end
        if (m_axis_tuser[1:0] != expected_packets[0][0][17:16]) begin
            fail("readback channel");
        end
        if (m_axis_tlast != (packet_position == 32)) begin
            fail("readback tlast");
        end
        packet_position++;
        if (packet_position == 33) begin
            packet_position = 0;
            packets_sent++;
            void'(expected_packets.pop_front());
            packet_done_due = 1'b0;
        end
    endtask

    int unsigned resets;
    int          moved_previous;

    function automatic void restart_model();
        to_emit.delete();
        expected_samples.delete();
        expected_packets.delete();
        packet_order.delete();
        packet_active    = 1'b0;
        packet_done_due  = 1'b0;
        frames           = 0;
        samples_received = 0;
        moved_previous   = 0;
        set_position     = 0;
        packet_position  = 0;
    endfunction

    // Credit counts four beats per frame started before this cycle, less the
    // sample beats that had moved into the output register a cycle earlier.

    always @(negedge clock) begin
        if (!reset_n) begin
            moved_previous = 0;
        end else begin
            int started;
            int moved;
            started = int'(frames) - (frame_start ? 1 : 0);
            moved   = int'(samples_received) + ((m_axis_tvalid && !m_axis_tuser[2]) ? 1 : 0);
            if (frame_credit != (4 * started - moved_previous <= 12)) begin
                fail($sformatf("frame_credit %0d with %0d beats owed", frame_credit, 4 * started - moved_previous));
            end
            moved_previous = moved;
            if (!readback_room && !packet_done_due) begin
                fail("readback_room low with the buffer empty");
            end
        end
    end

    initial begin
        int unsigned seed;
        int unsigned cycles;
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        cycles = 200000;
        void'($value$plusargs("cycles=%d", cycles));

        #22;
        reset_n = 1'b1;
        for (int unsigned step = 0; step < cycles / 2000; step++) begin
            ready_rate    = $urandom_range(4) == 0 ? $urandom_range(0, 5) : $urandom_range(20, 100);
            start_rate    = $urandom_range(3) == 0 ? $urandom_range(1, 3) : $urandom_range(10, 100);
            readback_rate = $urandom_range(0, 30);
            repeat (2000) @(posedge clock);

            // core reset in mid-traffic
            if (step % 25 == 12) begin
                #($urandom_range(1, 9));
                reset_n = 1'b0;
                #1;
                if (m_axis_tvalid) begin
                    fail("m_axis_tvalid high in reset");
                end
                restart_model();
                repeat ($urandom_range(1, 4)) @(posedge clock);
                #($urandom_range(1, 9));
                reset_n = 1'b1;
                resets++;
                @(posedge clock);
                #1;
                if (m_axis_tvalid) begin
                    fail("m_axis_tvalid high in the first cycle after reset");
                end
            end
            if (step % 20 == 19) begin
                $display("output_queue_tb: %0d cycles, %0d frames, %0d samples, %0d packets, %0d errors",
                         (step + 1) * 2000, frames, samples_received, packets_sent, errors);
            end
        end

        // drain: frames stop, datapath outputs already emitted must all leave
        start_rate = 0;
        ready_rate = 100;
        repeat (2000) @(posedge clock);
        if (expected_samples.size() != 0) begin
            fail($sformatf("%0d emitted samples never left", expected_samples.size()));
        end

        $display("output_queue_tb: %0d core resets, last %0d frames and %0d samples since, %0d readback packets",
                 resets, frames, samples_received, packets_sent);
        if (errors == 0) begin
            $display("output_queue_tb: PASS");
        end else begin
            $display("output_queue_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
