// Control units testbench, input port to output port
`timescale 1ps / 1ps

module control_chain_tb;

    // clocks near 2:1 with jitter, edges at even times only
    int unsigned core_half = 6666;
    int unsigned fe_half   = 13334;
    int unsigned jitter    = 200;

    logic clk_core = 1'b0;
    logic clk_fe   = 1'b0;

    function automatic int unsigned jittered(int unsigned half);
        int unsigned delta;
        delta = $urandom_range(jitter) & ~32'd1;
        return ($urandom_range(1) != 0) ? half + delta : half - delta;
    endfunction

    initial begin
        #2;
        forever begin
            #(jittered(core_half));
            clk_core = ~clk_core;
        end
    end

    initial begin
        #(2 * $urandom_range(core_half));
        forever begin
            #(jittered(fe_half));
            clk_fe = ~clk_fe;
        end
    end

    // units as the top level connects them
    logic         rst_core_n = 1'b1;
    logic         rst_fe_n   = 1'b1;
    logic         core_reset_n;
    logic         fe_reset_n;
    logic [31:0]  s_axis_tdata;
    logic [2:0]   s_axis_tuser;
    logic         s_axis_tlast;
    logic         s_axis_tvalid;
    logic         s_axis_tready;
    logic [31:0]  m_axis_tdata;
    logic [2:0]   m_axis_tuser;
    logic         m_axis_tlast;
    logic         m_axis_tvalid;
    logic         m_axis_tready;
    logic [35:0]  framed_beat;
    logic         framed_valid;
    logic         fifo_ready;
    logic [35:0]  fifo_data;
    logic         fifo_valid;
    logic         fifo_pop;
    logic         core_ready;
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
    logic         coefficient_write;
    logic [6:0]   coefficient_address;
    logic [15:0]  coefficient_data;
    logic         sample_valid;
    logic [1:0]   sample_channel;
    logic [31:0]  sample_data;
    logic         readback_valid;
    logic [5:0]   readback_index;
    logic [31:0]  readback_data;
    logic         readback_done;

    reset_synchronizer u_core_reset (.clock(clk_core), .reset_n_in(rst_core_n), .test_mode(1'b0), .reset_n_out(core_reset_n));
    reset_synchronizer u_fe_reset (.clock(clk_fe), .reset_n_in(rst_fe_n), .test_mode(1'b0), .reset_n_out(fe_reset_n));

    input_framer u_framer (
        .clock(clk_fe), .reset_n(fe_reset_n),
        .s_axis_tdata(s_axis_tdata), .s_axis_tuser(s_axis_tuser), .s_axis_tlast(s_axis_tlast),
        .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_axis_tready),
        .beat(framed_beat), .beat_valid(framed_valid), .fifo_ready(fifo_ready)
    );

    input_fifo u_input_fifo (
        .fe_clock(clk_fe), .fe_reset_n(fe_reset_n), .core_clock(clk_core), .core_reset_n(core_reset_n),
        .rst_fe_n(rst_fe_n), .rst_core_n(rst_core_n), .test_mode(1'b0), .scan_en(1'b0),
        .write_beat(framed_beat), .write_valid(framed_valid), .write_ready(fifo_ready),
        .core_ready(core_ready), .read_data(fifo_data), .read_valid(fifo_valid), .read_pop(fifo_pop)
    );

    // No stall reader in this chain, so its retire and stall strobes are held low.
    sequencer #(.LANES(4)) u_sequencer (
        .clock(clk_core), .reset_n(core_reset_n), .set_ready(set_ready), .frame_credit(frame_credit),
        .readback_room(readback_room), .frame_start(frame_start), .frame_run(frame_run),
        .frame_active(frame_active), .sweep(sweep), .core_ready(core_ready),
        .config_reference(config_reference), .config_hold(config_hold), .config_restart(config_restart),
        .config_lambda(config_lambda), .config_delta(config_delta), .config_readback(config_readback),
        .config_readback_channel(config_readback_channel), .config_taken(config_taken),
        .eq_reference(eq_reference), .eq_hold(eq_hold), .eq_restart(eq_restart), .eq_lambda(eq_lambda),
        .eq_delta(eq_delta), .eq_readback(eq_readback), .eq_readback_channel(eq_readback_channel),
        .eq_block(eq_block), .block_cycle(), .readback_queued(), .queued_channel(),
        .retire_serving(1'b0), .retire_queued(1'b0)
    );

    config_decoder u_config (
        .clock(clk_core), .reset_n(core_reset_n), .fifo_data(fifo_data), .fifo_valid(fifo_valid),
        .fifo_pop(fifo_pop), .frame_active(frame_active), .frame_start(frame_start),
        .set_ready(set_ready), .set_samples(set_samples), .coefficient_write(coefficient_write),
        .coefficient_address(coefficient_address), .coefficient_data(coefficient_data),
        .config_reference(config_reference), .config_hold(config_hold), .config_restart(config_restart),
        .config_lambda(config_lambda), .config_delta(config_delta), .config_readback(config_readback),
        .config_readback_channel(config_readback_channel), .config_taken(config_taken),
        .retire_decoded(1'b0)
    );

    output_queue u_output (
        .clock(clk_core), .reset_n(core_reset_n), .scan_en(1'b0), .frame_start(frame_start), .frame_credit(frame_credit),
        .sample_valid(sample_valid), .sample_channel(sample_channel), .sample_data(sample_data),
        .readback_room(readback_room), .readback_valid(readback_valid), .readback_index(readback_index),
        .readback_data(readback_data), .readback_done(readback_done),
        .stall_busy(1'b0), .stall_valid(1'b0), .stall_index(6'd0), .stall_data(32'd0), .stall_done(1'b0),
        .m_axis_tdata(m_axis_tdata), .m_axis_tuser(m_axis_tuser), .m_axis_tlast(m_axis_tlast),
        .m_axis_tvalid(m_axis_tvalid), .m_axis_tready(m_axis_tready)
    );

    // Stub datapath whose registers move only at the end of an active cycle,
    // as behind the frame-hold gate: it returns each frame's set in the
    // frame's last cycles and reads back 33 words when asked.
    logic [127:0] held_set;
    int unsigned  position;
    int unsigned  block_position;

    always @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            position       <= 0;
            block_position <= 0;
            sample_valid   <= 1'b0;
            readback_valid <= 1'b0;
            readback_done  <= 1'b0;
        end else if (frame_run && !sweep) begin
            if (frame_start) begin
                held_set <= set_samples;
            end
            position       <= frame_start ? 1 : position + 1;
            block_position <= (block_position + 1) % 256;
            sample_valid   <= position >= 28 && position <= 31;
            sample_channel <= 2'(position - 28);
            sample_data    <= held_set[32 * (position - 28) +: 32];
            readback_valid <= eq_readback && block_position < 33;
            readback_index <= 6'(block_position);
            readback_data  <= block_position == 0
                              ? {8'h06, 6'b0, eq_readback_channel, eq_block} : 32'(block_position);
            readback_done  <= eq_readback && block_position == 33;
        end
    end

    // sets keep a record of their beats
    typedef struct {
        bit     required;
        longint last_edge;
        int     beats;
    } set_record_t;

    set_record_t sets[int];
    int          output_previous = -1;
    int unsigned errors;
    int unsigned sets_sent;
    int unsigned sets_received;
    int unsigned sets_lost;
    int unsigned packets_received;
    int unsigned fe_resets;
    int unsigned core_resets;
    int unsigned both_resets;
    longint      fe_edges;
    int unsigned release_edges = 1000;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ps: %s", $time, message);
        end
    endfunction

    // source: sets of four beats, numbered, with short packets between beats
    int          set_number;
    int unsigned channel;
    int unsigned valid_rate = 80;
    bit          source_on = 1'b1;

    initial begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tuser  = '0;
        s_axis_tlast  = 1'b0;
    end

    always @(posedge clk_fe) begin
        fe_edges++;
        if ((!rst_fe_n || !rst_core_n || release_edges < 2) && s_axis_tready && fe_edges > 1) begin
            fail("s_axis_tready high during a reset or in the first cycle after");
        end
        if (!rst_fe_n || !rst_core_n) begin
            release_edges = 0;
        end else if (release_edges < 1000) begin
            release_edges++;
        end
        if (!core_ready && s_axis_tready && fe_edges > 1) begin
            fail("s_axis_tready high before the sweep is done");
        end

        if (s_axis_tvalid && s_axis_tready) begin
            if (!s_axis_tuser[2]) begin
                int number;
                number = int'(s_axis_tdata >> 2);
                if (!sets.exists(number)) begin
                    sets[number] = '{required: 1'b1, last_edge: 0, beats: 0};
                end
                sets[number].beats++;
                sets[number].last_edge = fe_edges;
            end
            s_axis_tvalid <= 1'b0;
        end
        if ((!s_axis_tvalid || s_axis_tready) && source_on && $urandom_range(99) < valid_rate) begin
            if ($urandom_range(30) == 0) begin
                // one-beat packet: reference or readback request
                s_axis_tuser <= 3'b100;
                s_axis_tlast <= 1'b1;
                s_axis_tdata <= ($urandom_range(1) != 0) ? {8'h06, 22'd0, 2'($urandom)} : {8'h03, 24'd0};
            end else begin
                s_axis_tuser <= {1'b0, 2'(channel)};
                s_axis_tlast <= channel == 3;
                s_axis_tdata <= 32'(set_number * 4 + int'(channel));
                if (channel == 0) begin
                    sets_sent++;
                end
                channel = (channel + 1) % 4;
                if (channel == 0) begin
                    set_number++;
                end
            end
            s_axis_tvalid <= 1'b1;
        end
    end

    logic [31:0] output_beats[$];
    int unsigned packet_beats;

    // resets make sets optional: a clk_fe reset those with a beat in the last
    // two edges or cut by it, a core reset every set not yet received
    always @(negedge rst_fe_n) begin
        foreach (sets[number]) begin
            if (sets[number].last_edge >= fe_edges - 1 || sets[number].beats < 4) begin
                sets[number].required = 1'b0;
            end
        end
    end

    always @(negedge rst_core_n) begin
        foreach (sets[number]) begin
            if (number > output_previous) begin
                sets[number].required = 1'b0;
            end
        end
        output_beats.delete();
        packet_beats = 0;
    end

    // no control output is unknown once its reset is released
    always @(posedge clk_core) begin
        if (core_reset_n && $isunknown({m_axis_tvalid, frame_run, frame_start, frame_active, sweep, core_ready,
                                        set_ready, fifo_valid, fifo_pop, frame_credit, readback_room,
                                        coefficient_write, config_taken, config_reference, config_hold,
                                        config_restart, config_lambda, config_delta, config_readback,
                                        eq_reference, eq_hold, eq_restart, eq_lambda, eq_delta, eq_readback,
                                        eq_block})) begin
            fail("unknown control output in clk_core");
        end
        if (core_reset_n && m_axis_tvalid && $isunknown({m_axis_tuser, m_axis_tlast})) begin
            fail($sformatf("unknown tuser or tlast on a valid output beat: %b %b %h", m_axis_tuser, m_axis_tlast, m_axis_tdata));
        end
    end

    always @(posedge clk_fe) begin
        if (fe_edges > 2 && $isunknown({s_axis_tready, framed_valid})) begin
            fail("unknown control output in clk_fe");
        end
    end

    // receiver
    int unsigned ready_rate = 80;

    always @(posedge clk_core) begin
        m_axis_tready <= $urandom_range(99) < ready_rate;
    end

    always @(posedge clk_core) begin
        if (!rst_core_n && m_axis_tvalid && fe_edges > 1) begin
            fail("m_axis_tvalid high during the core reset");
        end
        if (core_reset_n && m_axis_tvalid && m_axis_tready) begin
            if (m_axis_tuser[2]) begin
                if (packet_beats == 0 ? (m_axis_tdata[31:24] != 8'h06 || m_axis_tdata[17:16] != m_axis_tuser[1:0])
                                      : m_axis_tdata != 32'(packet_beats)) begin
                    fail($sformatf("readback beat %0d is %h", packet_beats, m_axis_tdata));
                end
                packet_beats++;
                if (m_axis_tlast) begin
                    if (packet_beats != 33) begin
                        fail($sformatf("readback packet of %0d beats", packet_beats));
                    end
                    packet_beats = 0;
                    packets_received++;
                end
            end else begin
                if (m_axis_tuser[1:0] != 2'(output_beats.size())) begin
                    fail($sformatf("channel %0d at place %0d of a set", m_axis_tuser[1:0], output_beats.size()));
                end
                output_beats.push_back(m_axis_tdata);
                if (output_beats.size() == 4) begin
                    check_set();
                    output_beats.delete();
                end
            end
        end
    end

    task automatic check_set();
        int number;
        number = int'(output_beats[0] >> 2);
        for (int index = 0; index < 4; index++) begin
            if (output_beats[index] != 32'(number * 4 + index)) begin
                fail($sformatf("output set mixes beats: %h %h %h %h", output_beats[0], output_beats[1],
                               output_beats[2], output_beats[3]));
                return;
            end
        end
        if (number <= output_previous) begin
            fail($sformatf("set %0d after set %0d", number, output_previous));
        end
        for (int skipped = output_previous + 1; skipped < number; skipped++) begin
            if (sets.exists(skipped) && sets[skipped].required) begin
                fail($sformatf("set %0d lost", skipped));
            end else begin
                sets_lost++;
            end
        end
        output_previous = number;
        sets_received++;
    endtask

    // reset sequences at random points of a transfer
    task automatic pulse(ref logic reset, input int unsigned length);
        reset = 1'b0;
        #(length);
        reset = 1'b1;
    endtask

    function automatic int unsigned reset_length();
        if ($urandom_range(1) != 0) begin
            return 5001;
        end
        return (2 * $urandom_range(6 * fe_half)) | 1;
    endfunction

    // clk_fe edges and clk_core cycles from a reset's release to s_axis_tready
    longint core_cycles;

    always @(posedge clk_core) begin
        core_cycles++;
    end

    task automatic measure_recovery();
        longint edges_min[3];
        longint edges_max[3];
        longint cycles_min[3];
        longint cycles_max[3];
        longint edges_start;
        longint cycles_start;
        string  names[3];
        names = '{"clk_fe reset", "core reset", "both resets"};
        for (int kind = 0; kind < 3; kind++) begin
            edges_min[kind]  = 1 << 30;
            edges_max[kind]  = 0;
            cycles_min[kind] = 1 << 30;
            cycles_max[kind] = 0;
            for (int trial = 0; trial < 40; trial++) begin
                wait (s_axis_tready);
                repeat ($urandom_range(5, 40)) @(posedge clk_fe);
                #(2 * $urandom_range(2 * fe_half) + 1);
                if (kind != 1) begin
                    rst_fe_n = 1'b0;
                end
                if (kind != 0) begin
                    rst_core_n = 1'b0;
                end
                #5001;
                rst_fe_n   = 1'b1;
                rst_core_n = 1'b1;
                edges_start  = fe_edges;
                cycles_start = core_cycles;
                wait (s_axis_tready);
                edges_min[kind]  = fe_edges - edges_start < edges_min[kind] ? fe_edges - edges_start : edges_min[kind];
                edges_max[kind]  = fe_edges - edges_start > edges_max[kind] ? fe_edges - edges_start : edges_max[kind];
                cycles_min[kind] = core_cycles - cycles_start < cycles_min[kind] ? core_cycles - cycles_start : cycles_min[kind];
                cycles_max[kind] = core_cycles - cycles_start > cycles_max[kind] ? core_cycles - cycles_start : cycles_max[kind];
            end
            $display("control_chain_tb: %s of 5 ns: s_axis_tready back after %0d to %0d clk_fe edges, %0d to %0d clk_core edges",
                     names[kind], edges_min[kind], edges_max[kind], cycles_min[kind], cycles_max[kind]);
        end
    endtask

    initial begin
        int unsigned seed;
        int unsigned resets;
        int unsigned kind;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        resets = 60;
        void'($value$plusargs("resets=%d", resets));
        core_half = 6666 + 2 * $urandom_range(100);
        fe_half   = (2 * (core_half + 2 * $urandom_range(800)) - 2 * $urandom_range(1200)) & ~32'd1;
        $display("control_chain_tb: clk_core half period %0d ps, clk_fe half period %0d ps, %0d resets",
                 core_half, fe_half, resets);

        // power up with both resets
        #1;
        rst_core_n = 1'b0;
        rst_fe_n   = 1'b0;
        #(2 * $urandom_range(20 * fe_half) + 1);
        rst_core_n = 1'b1;
        #(2 * $urandom_range(4 * fe_half) + 1);
        rst_fe_n = 1'b1;

        if ($test$plusargs("measure")) begin
            measure_recovery();
        end

        for (int unsigned run = 0; run < resets; run++) begin
            valid_rate = $urandom_range(30, 100);
            ready_rate = $urandom_range(3) == 0 ? 100 : $urandom_range(20, 100);
            // a reset during the recovery from the previous one, or in mid-traffic
            if ($urandom_range(3) == 0) begin
                #(2 * $urandom_range(300 * fe_half) + 1);
            end else begin
                repeat ($urandom_range(100, 1500)) @(posedge clk_fe);
                fork : wait_transfer
                    @(posedge clk_fe iff (s_axis_tvalid && s_axis_tready));
                    begin
                        repeat (5000) @(posedge clk_fe);
                        fail("no transfer for 5000 clk_fe cycles");
                        $display("control_chain_tb: FAIL, %0d errors", errors);
                        $finish;
                    end
                join_any
                disable wait_transfer;
                #(2 * $urandom_range(8 * fe_half) + 1);
            end
            kind = $urandom_range(2);
            if (kind == 0) begin
                fe_resets++;
                pulse(rst_fe_n, reset_length());
            end else if (kind == 1) begin
                core_resets++;
                pulse(rst_core_n, reset_length());
            end else begin
                both_resets++;
                fork
                    pulse(rst_fe_n, reset_length());
                    begin
                        #(2 * $urandom_range(3 * fe_half));
                        pulse(rst_core_n, reset_length());
                    end
                join
            end
            if (run % 20 == 19) begin
                $display("control_chain_tb: %0d resets, %0d sets sent, %0d received, %0d errors",
                         run + 1, sets_sent, sets_received, errors);
            end
        end

        // finish the last set, then drain
        wait (channel == 0);
        source_on = 1'b0;
        ready_rate = 100;
        repeat (3000) @(posedge clk_fe);
        foreach (sets[number]) begin
            if (number > output_previous && sets[number].required && sets[number].beats == 4) begin
                fail($sformatf("set %0d never left", number));
            end
        end

        $display("control_chain_tb: resets clk_fe %0d, clk_core %0d, both %0d", fe_resets, core_resets, both_resets);
        $display("control_chain_tb: sets sent %0d, received %0d, lost at resets %0d, readback packets %0d",
                 sets_sent, sets_received, sets_lost, packets_received);
        if (errors == 0) begin
            $display("control_chain_tb: PASS");
        end else begin
            $display("control_chain_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
