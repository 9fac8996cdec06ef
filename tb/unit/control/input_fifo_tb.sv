// Input framer and FIFO testbench
`timescale 1ps / 1ps

module input_fifo_tb;

    // run settings
    int unsigned resets      = 300;
    int unsigned reset_min   = 5001;
    int unsigned fe_half     = 13334;
    int unsigned core_half   = 6666;
    int unsigned jitter      = 200;
    int unsigned valid_rate  = 70;
    int unsigned pop_rate    = 60;
    bit          random_only_core;

    // clocks, even edges only so that resets at odd times never meet an edge
    logic clk_core = 1'b0;
    logic clk_fe   = 1'b0;

    function automatic int unsigned jittered(int unsigned half);
        int unsigned delta;
        delta = $urandom_range(jitter) & ~32'd1;
        return $urandom_range(1) ? half + delta : half - delta;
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

    // device under test, with the top level's reset synchronizers
    logic        rst_core_n = 1'b1;
    logic        rst_fe_n   = 1'b1;
    logic        core_reset_n;
    logic        fe_reset_n;
    logic [31:0] s_axis_tdata;
    logic [2:0]  s_axis_tuser;
    logic        s_axis_tlast;
    logic        s_axis_tvalid;
    logic        s_axis_tready;
    logic [35:0] framed_beat;
    logic        framed_valid;
    logic        fifo_ready;
    logic        core_ready;
    logic [35:0] fifo_data;
    logic        fifo_valid;
    logic        fifo_pop;

    reset_synchronizer u_core_reset (
        .clock       (clk_core),
        .reset_n_in  (rst_core_n),
        .test_mode   (1'b0),
        .reset_n_out (core_reset_n)
    );

    reset_synchronizer u_fe_reset (
        .clock       (clk_fe),
        .reset_n_in  (rst_fe_n),
        .test_mode   (1'b0),
        .reset_n_out (fe_reset_n)
    );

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

    input_fifo u_input_fifo (
        .fe_clock     (clk_fe),
        .fe_reset_n   (fe_reset_n),
        .core_clock   (clk_core),
        .core_reset_n (core_reset_n),
        .rst_fe_n     (rst_fe_n),
        .rst_core_n   (rst_core_n),
        .test_mode    (1'b0),
        .scan_en      (1'b0),
        .write_beat   (framed_beat),
        .write_valid  (framed_valid),
        .write_ready  (fifo_ready),
        .core_ready   (core_ready),
        .read_data    (fifo_data),
        .read_valid   (fifo_valid),
        .read_pop     (fifo_pop)
    );

    // core_ready after a shortened sweep
    int unsigned sweep_cycles = 40;
    int unsigned sweep_count;

    always_ff @(posedge clk_core or negedge core_reset_n) begin
        if (!core_reset_n) begin
            sweep_count <= 0;
            core_ready  <= 1'b0;
        end else if (sweep_count >= sweep_cycles) begin
            core_ready <= 1'b1;
        end else begin
            sweep_count <= sweep_count + 1;
        end
    end

    // expected stream
    typedef struct {
        bit          marker;
        bit          required;
        int unsigned markers_allowed;
        int unsigned markers_before;
        logic [35:0] word;
        longint      edge_index;
    } entry_t;

    entry_t      expected[$];
    longint      fe_edges;
    bit          aligned;
    bit          aligned_known;
    int unsigned errors;
    int unsigned accepted_count;
    int unsigned delivered_count;
    int unsigned marker_count;
    int unsigned dropped_count;
    int unsigned fe_resets;
    int unsigned core_resets;
    int unsigned both_resets;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ps: %s", $time, message);
        end
    endfunction

    function automatic void push_marker(bit required);
        entry_t item;
        // A marker not yet delivered can stand for both resets.
        if (expected.size() != 0 && expected[$].marker && expected[$].markers_before == marker_count) begin
            expected[$].required        |= required;
            expected[$].markers_allowed += 1;
            return;
        end
        item.marker          = 1'b1;
        item.required        = required;
        item.markers_allowed = 1;
        item.markers_before  = marker_count;
        item.word            = '0;
        item.edge_index      = fe_edges;
        expected.push_back(item);
    endfunction

    // source, one unique number per beat
    logic [31:0] sequence_number = 32'd1;
    logic [1:0]  next_channel;
    bit          source_on = 1'b1;
    int unsigned release_edges;

    task automatic new_beat();
        int unsigned pick;
        pick = $urandom_range(99);
        s_axis_tdata <= sequence_number;
        sequence_number <= sequence_number + 1;
        s_axis_tlast <= $urandom_range(1);
        if (pick < 10) begin
            s_axis_tuser <= {1'b1, 2'($urandom_range(3))};
        end else if (pick < 15) begin
            s_axis_tuser <= {1'b0, 2'($urandom_range(3))};
        end else begin
            s_axis_tuser <= {1'b0, next_channel};
            next_channel <= next_channel + 2'd1;
        end
    endtask

    initial begin
        s_axis_tvalid = 1'b0;
        s_axis_tdata  = '0;
        s_axis_tuser  = '0;
        s_axis_tlast  = 1'b0;
        next_channel  = 2'd0;
    end

    always @(posedge clk_fe) begin
        fe_edges++;

        // no transfer while either reset is asserted or in the cycle after
        // The first edge is left out: the flops start random and take the
        // reset only at an event, which an edge provides.
        if ((!rst_fe_n || !rst_core_n) && s_axis_tready && fe_edges > 1) begin
            fail("s_axis_tready high during a reset");
        end
        if (release_edges < 2 && s_axis_tready && fe_edges > 1) begin
            fail("s_axis_tready high in the first cycle after a reset");
        end
        if (!rst_fe_n || !rst_core_n) begin
            release_edges = 0;
        end else if (release_edges < 1000) begin
            release_edges++;
        end

        if (s_axis_tvalid && s_axis_tready) begin
            entry_t item;
            bit     control;
            control = s_axis_tuser[2];
            accepted_count++;
            if (!aligned_known) begin
                aligned       = u_framer.aligned;
                aligned_known = 1'b1;
            end
            if (control || aligned || s_axis_tuser[1:0] == 2'd0) begin
                if (!control && s_axis_tuser[1:0] == 2'd0) begin
                    aligned = 1'b1;
                end
                item.marker          = 1'b0;
                item.required        = 1'b1;
                item.markers_allowed = 0;
                item.markers_before  = 0;
                item.word            = {s_axis_tuser, s_axis_tlast & control, s_axis_tdata};
                item.edge_index      = fe_edges;
                expected.push_back(item);
            end else begin
                dropped_count++;
            end
            s_axis_tvalid <= 1'b0;
        end
        if ((!s_axis_tvalid || s_axis_tready) && source_on && $urandom_range(99) < valid_rate) begin
            new_beat();
            s_axis_tvalid <= 1'b1;
        end
    end

    // resets take effect in the bench's model at their assertion
    always @(negedge rst_fe_n) begin
        if ($test$plusargs("trace")) begin
            $display("%0t clk_fe reset, %0d expected entries", $time, expected.size());
        end
        // beats taken at the last two edges may be lost
        foreach (expected[index]) begin
            if (!expected[index].marker && expected[index].edge_index >= fe_edges - 1) begin
                expected[index].required = 1'b0;
            end
        end
        push_marker(1'b1);
        aligned       = 1'b0;
        aligned_known = 1'b1;
    end

    always @(negedge rst_core_n) begin
        close_period(1'b0);
        push_marker(1'b0);
    end

    // consumer
    logic pop_enable;

    always @(posedge clk_core) begin
        pop_enable <= $urandom_range(99) < pop_rate;
    end

    assign fifo_pop = fifo_valid & pop_enable;

    always @(posedge clk_core) begin
        if (core_reset_n && fifo_pop) begin
            check_word(fifo_data);
        end
    end

    longint window_start = -1;
    longint window_end   = -1;

    always @(posedge clk_fe) begin
        if ($time >= window_start && $time <= window_end) begin
            $display("%0t fe: rst %0d/%0d sync %0d wr %0d run %0d tv %0d tr %0d data %h bv %0d beat %h wp %0d gray %b marker %0d mw %0d link %0d%0d req %0d%0d ack %0d%0d await %0d",
                     $time, rst_fe_n, rst_core_n, fe_reset_n, u_input_fifo.write_reset_n, u_input_fifo.u_write.write_running,
                     s_axis_tvalid, s_axis_tready, s_axis_tdata, framed_valid, framed_beat,
                     u_input_fifo.u_write.write_pointer, u_input_fifo.write_gray, u_input_fifo.u_write.marker_pending,
                     u_input_fifo.u_write.marker_write, u_input_fifo.link_reset_n, u_input_fifo.u_read.link_up, u_input_fifo.clear_request, u_input_fifo.clear_request_fe, u_input_fifo.clear_ack, u_input_fifo.clear_ack_core, u_input_fifo.u_write.awaiting_clear);
        end
    end

    always @(posedge clk_core) begin
        if ($time >= window_start && $time <= window_end && fifo_pop) begin
            $display("%0t core: pop %h", $time, fifo_data);
        end
    end

    always @(negedge rst_fe_n) begin
        if ($time >= window_start && $time <= window_end) begin
            $display("%0t rst_fe_n asserted, edges %0d", $time, fe_edges);
        end
    end

    // Match the delivered words of one core reset period against the
    // expected entries. A required beat must appear, an optional one may be
    // missing, and a marker group stands for its allowed number of markers.
    logic [35:0] delivered[$];

    function automatic bit stream_matches(bit whole);
        int unsigned items;
        int unsigned words;
        bit          reach[][];
        items = expected.size();
        words = delivered.size();
        reach = new[items + 1];
        foreach (reach[index]) begin
            reach[index] = new[words + 1];
        end
        reach[0][0] = 1'b1;
        for (int item = 0; item < int'(items); item++) begin
            for (int word = 0; word <= int'(words); word++) begin
                if (!reach[item][word]) begin
                    continue;
                end
                if (expected[item].marker) begin
                    int unsigned low;
                    low = expected[item].required ? 1 : 0;
                    for (int count = 0; count <= int'(expected[item].markers_allowed); count++) begin
                        if (word + count > int'(words)) begin
                            break;
                        end
                        if (count > 0 && !is_marker(delivered[word + count - 1])) begin
                            break;
                        end
                        if (count >= int'(low)) begin
                            reach[item + 1][word + count] = 1'b1;
                        end
                    end
                end else begin
                    if (word < int'(words) && delivered[word] == expected[item].word) begin
                        reach[item + 1][word + 1] = 1'b1;
                    end
                    if (!expected[item].required) begin
                        reach[item + 1][word] = 1'b1;
                    end
                end
            end
        end
        if (whole) begin
            return reach[items][words];
        end
        for (int item = 0; item <= int'(items); item++) begin
            if (reach[item][words]) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic bit is_marker(logic [35:0] word);
        return ~word[35] & word[32];
    endfunction

    function automatic void close_period(bit whole);
        if (!stream_matches(whole)) begin
            fail($sformatf("delivered words do not match the accepted stream (%0d expected entries, %0d words)",
                           expected.size(), delivered.size()));
            if ($test$plusargs("trace")) begin
                foreach (expected[index]) begin
                    $display("  expected %0d: marker %0d required %0d allowed %0d word %h edge %0d",
                             index, expected[index].marker, expected[index].required,
                             expected[index].markers_allowed, expected[index].word, expected[index].edge_index);
                end
                foreach (delivered[index]) begin
                    $display("  delivered %0d: %h", index, delivered[index]);
                end
            end
        end
        expected.delete();
        delivered.delete();
    endfunction

    task automatic check_word(logic [35:0] word);
        if (is_marker(word)) begin
            marker_count++;
            if (word != {3'b000, 1'b1, 32'd0}) begin
                fail($sformatf("malformed marker %h", word));
            end
        end else begin
            delivered_count++;
        end
        delivered.push_back(word);
    endtask

    // Gray pointer seen by the core never jumps while the core reads it
    logic [4:0] write_gray_previous;
    logic [4:0] write_gray_core_previous;

    always @(negedge clk_fe) begin
        if ($countones(u_input_fifo.write_gray ^ write_gray_previous) > 1 && u_input_fifo.u_read.link_up) begin
            fail("write pointer jumped while the core side was up");
        end
        write_gray_previous = u_input_fifo.write_gray;
    end

    // the synchronized pointer only moves forward, by a few steps at most
    function automatic logic [4:0] binary(logic [4:0] gray);
        logic [4:0] value;
        value[4] = gray[4];
        for (int bit_index = 3; bit_index >= 0; bit_index--) begin
            value[bit_index] = value[bit_index + 1] ^ gray[bit_index];
        end
        return value;
    endfunction

    always @(negedge clk_core) begin
        if (u_input_fifo.u_read.link_up
                && 5'(binary(u_input_fifo.write_gray_core) - binary(write_gray_core_previous)) > 5'd2) begin
            fail($sformatf("synchronized write pointer moved from %b to %b",
                           write_gray_core_previous, u_input_fifo.write_gray_core));
        end
        write_gray_core_previous = u_input_fifo.write_gray_core;
    end

    // reset sequences
    task automatic pulse(ref logic reset, input int unsigned length);
        reset = 1'b0;
        #(length);
        reset = 1'b1;
    endtask

    function automatic int unsigned reset_length();
        if ($urandom_range(1)) begin
            return reset_min;
        end
        return (2 * $urandom_range(6 * fe_half)) | 1;
    endfunction

    initial begin
        int unsigned seed;
        int unsigned kind;
        int unsigned offset;
        int unsigned length_fe;
        int unsigned length_core;

        if ($value$plusargs("resets=%d", resets)) begin
        end
        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        random_only_core = $test$plusargs("only_core");
        void'($value$plusargs("window_start=%d", window_start));
        void'($value$plusargs("window_end=%d", window_end));

        // clock ratio near 2:1
        core_half = 6666 + 2 * $urandom_range(100);
        fe_half   = 2 * (core_half + 2 * $urandom_range(800)) - 2 * $urandom_range(1200);
        fe_half   = fe_half & ~32'd1;
        $display("input_fifo_tb: clk_core half period %0d ps, clk_fe half period %0d ps, %0d resets",
                 core_half, fe_half, resets);

        // power up, with clk_fe reset left out when asked
        aligned_known = 1'b0;
        #1;
        rst_core_n = 1'b0;
        if (!random_only_core) begin
            rst_fe_n = 1'b0;
        end
        push_marker(1'b0);
        #(2 * $urandom_range(20 * fe_half) + 1);
        rst_core_n = 1'b1;
        #(2 * $urandom_range(4 * fe_half) + 1);
        rst_fe_n = 1'b1;

        for (int unsigned run = 0; run < resets; run++) begin
            sweep_cycles = $urandom_range(3) == 0 ? 256 : $urandom_range(3, 40);
            valid_rate   = $urandom_range(20, 100);
            pop_rate     = $urandom_range(10, 100);

            // wait for traffic, then aim at a random point of a transfer
            // a reset during the recovery from the previous one, or in mid-traffic
            if ($urandom_range(3) == 0) begin
                #(2 * $urandom_range(150 * fe_half) + 1);
            end else begin
                repeat ($urandom_range(10, 120)) @(posedge clk_fe);
                fork : wait_transfer
                    @(posedge clk_fe iff (s_axis_tvalid && s_axis_tready));
                    begin
                        repeat (5000) @(posedge clk_fe);
                        fail($sformatf("no transfer: link %0d clear %0d ack %0d awaiting %0d marker %0d ready %0d core_ready %0d",
                                       u_input_fifo.u_read.link_up, u_input_fifo.clear_request, u_input_fifo.clear_ack,
                                       u_input_fifo.u_write.awaiting_clear, u_input_fifo.u_write.marker_pending,
                                       fifo_ready, u_input_fifo.core_ready_fe));
                        $finish;
                    end
                join_any
                disable wait_transfer;
                #(2 * $urandom_range(8 * fe_half) + 1);
            end

            kind        = $urandom_range(2);
            length_fe   = reset_length();
            length_core = reset_length();
            if ($test$plusargs("trace")) begin
                $display("input_fifo_tb: %0t reset kind %0d lengths %0d %0d", $time, kind, length_fe, length_core);
            end
            unique case (kind)
                0: begin
                    fe_resets++;
                    pulse(rst_fe_n, length_fe);
                end
                1: begin
                    core_resets++;
                    pulse(rst_core_n, length_core);
                end
                default: begin
                    both_resets++;
                    offset = 2 * $urandom_range(3 * fe_half);
                    fork
                        pulse(rst_fe_n, length_fe);
                        begin
                            #(offset);
                            pulse(rst_core_n, length_core);
                        end
                    join
                end
            endcase
            if (run % 50 == 49) begin
                $display("input_fifo_tb: %0d resets, %0d beats accepted, %0d delivered, %0d errors",
                         run + 1, accepted_count, delivered_count, errors);
            end
        end

        // drain
        source_on = 1'b0;
        pop_rate  = 100;
        repeat (400) @(posedge clk_fe);
        close_period(1'b1);

        $display("input_fifo_tb: resets clk_fe %0d, clk_core %0d, both %0d", fe_resets, core_resets, both_resets);
        $display("input_fifo_tb: accepted %0d, delivered %0d, markers %0d, dropped before channel 0 %0d, lost at resets %0d",
                 accepted_count, delivered_count, marker_count, dropped_count,
                 accepted_count - delivered_count - dropped_count);
        if (errors == 0) begin
            $display("input_fifo_tb: PASS");
        end else begin
            $display("input_fifo_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
