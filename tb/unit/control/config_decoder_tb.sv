// Configuration decoder testbench
`timescale 1ns / 1ps

module config_decoder_tb;

    logic clock = 1'b0;
    logic reset_n = 1'b0;

    always #5 clock = ~clock;

    // device under test
    logic [35:0]  fifo_data;
    logic         fifo_valid;
    logic         fifo_pop;
    logic         frame_active;
    logic         frame_start;
    logic         set_ready;
    logic [127:0] set_samples;
    logic         coefficient_write;
    logic [6:0]   coefficient_address;
    logic [15:0]  coefficient_data;
    logic [1:0]   config_reference;
    logic         config_hold;
    logic         config_restart;
    logic [15:0]  config_lambda;
    logic [17:0]  config_delta;
    logic         config_readback;
    logic [1:0]   config_readback_channel;
    logic         config_taken;
    logic         retire_decoded;

    config_decoder u_config (.*);

    // word helpers
    localparam logic [35:0] MARKER = {3'b000, 1'b1, 32'd0};

    function automatic logic [35:0] control_word(logic [31:0] data, bit last);
        return {3'($urandom_range(4, 7)), last, data};
    endfunction

    function automatic logic [35:0] sample_word(logic [1:0] channel, logic [31:0] data);
        return {1'b0, channel, 1'b0, data};
    endfunction

    // stream source
    logic [35:0] stream[$];
    int unsigned valid_rate = 80;
    bit          gap;

    assign fifo_valid = stream.size() != 0 && !gap;
    assign fifo_data  = stream.size() != 0 ? stream[0] : '0;

    // reference model
    typedef struct {
        bit          set_open;
        int unsigned set_next;
        bit [127:0]  set_data;
        int unsigned packet;
        int unsigned opcode;
        bit [6:0]    address;
        bit [15:0]   lambda_pending;
        bit [1:0]    reference;
        bit          hold;
        bit          restart;
        bit [15:0]   lambda;
        bit [17:0]   delta;
        bit          readback;
        bit [1:0]    readback_channel;
    } model_t;

    localparam int unsigned IDLE = 0;
    localparam int unsigned COEFFICIENTS = 1;
    localparam int unsigned FORGETTING = 2;
    localparam int unsigned DISCARD = 3;

    model_t      model;
    bit [127:0]  sets[$];
    bit [22:0]   writes[$];
    int unsigned errors;
    int unsigned set_count;
    int unsigned write_count;
    int unsigned packet_count;
    int unsigned marker_count;

    function automatic void fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR %0t ns: %s", $time, message);
        end
    endfunction

    function automatic void model_reset();
        model = '{default: 0};
        model.lambda = 16'd64881;
        model.delta  = 18'd10592;
    endfunction

    function automatic void model_word(logic [35:0] word);
        bit        control;
        bit        last;
        bit [1:0]  channel;
        bit [31:0] data;
        control = word[35];
        last    = word[32];
        channel = word[34:33];
        data    = word[31:0];

        if (!control && last) begin
            marker_count++;
            model.set_open = 0;
            model.packet   = IDLE;
            return;
        end

        if (!control) begin
            if (channel == 0) begin
                model.set_open = 1;
                model.set_next = 1;
                model.set_data[31:0] = data;
            end else if (model.set_open && channel == model.set_next) begin
                model.set_data[32 * channel +: 32] = data;
                model.set_next++;
                if (channel == 3) begin
                    model.set_open = 0;
                    sets.push_back(model.set_data);
                end
            end else begin
                model.set_open = 0;
            end
            return;
        end

        case (model.packet)
            IDLE: begin
                model.opcode = data[31:24];
                case (data[31:24])
                    8'h01: begin
                        model.address = data[6:0];
                        model.packet  = last ? IDLE : COEFFICIENTS;
                    end
                    8'h02: begin
                        model.lambda_pending = data[15:0];
                        model.packet = last ? IDLE : FORGETTING;
                    end
                    8'h03, 8'h04, 8'h05, 8'h06: begin
                        if (!last) begin
                            model.packet = DISCARD;
                        end else if (data[31:24] == 8'h03) begin
                            model.reference = data[1:0];
                        end else if (data[31:24] == 8'h04) begin
                            model.hold = data[0];
                        end else if (data[31:24] == 8'h05) begin
                            model.restart = 1;
                        end else if (!model.readback) begin
                            model.readback         = 1;
                            model.readback_channel = data[1:0];
                        end
                    end
                    default: begin
                        model.packet = last ? IDLE : DISCARD;
                    end
                endcase
                if (last) begin
                    packet_count++;
                end
            end
            COEFFICIENTS: begin
                writes.push_back({model.address, data[15:0]});
                model.address++;
                if (last) begin
                    model.packet = IDLE;
                    packet_count++;
                end
            end
            FORGETTING: begin
                if (last) begin
                    model.lambda = model.lambda_pending;
                    model.delta  = data[17:0];
                    packet_count++;
                end
                model.packet = last ? IDLE : DISCARD;
            end
            default: begin
                if (last) begin
                    model.packet = IDLE;
                    packet_count++;
                end
            end
        endcase
    endfunction

    // stream generation
    int unsigned next_sample = 1;

    function automatic void add_set(bit faulty);
        for (int channel = 0; channel < 4; channel++) begin
            logic [1:0] tag;
            tag = 2'(channel);
            if (faulty && $urandom_range(3) == 0) begin
                tag = 2'($urandom_range(3));
            end
            if (faulty && $urandom_range(5) == 0) begin
                continue;
            end
            stream.push_back(sample_word(tag, next_sample));
            next_sample++;
        end
    endfunction

    function automatic void add_packet();
        int unsigned kind;
        int unsigned beats;
        logic [7:0]  opcode;
        kind = $urandom_range(13);
        case (kind)
            0, 1: begin
                beats = $urandom_range(1, 140);
                stream.push_back(control_word({8'h01, 17'($urandom), 7'($urandom)}, beats == 1));
                for (int beat = 1; beat < int'(beats); beat++) begin
                    stream.push_back(control_word($urandom, beat == int'(beats) - 1));
                end
            end
            2, 3: begin
                beats = $urandom_range(3) == 0 ? $urandom_range(1, 4) : 2;
                stream.push_back(control_word({8'h02, 8'($urandom), 16'($urandom)}, beats == 1));
                for (int beat = 1; beat < int'(beats); beat++) begin
                    stream.push_back(control_word($urandom, beat == int'(beats) - 1));
                end
            end
            4, 5, 6, 7, 8, 9: begin
                opcode = 8'($urandom_range(3, 6));
                beats  = $urandom_range(4) == 0 ? $urandom_range(2, 3) : 1;
                stream.push_back(control_word({opcode, 24'($urandom)}, beats == 1));
                for (int beat = 1; beat < int'(beats); beat++) begin
                    stream.push_back(control_word($urandom, beat == int'(beats) - 1));
                end
            end
            10, 11: begin
                opcode = 8'($urandom);
                if (opcode >= 8'h01 && opcode <= 8'h06) begin
                    opcode = 8'h00;
                end
                beats = $urandom_range(1, 4);
                stream.push_back(control_word({opcode, 24'($urandom)}, beats == 1));
                for (int beat = 1; beat < int'(beats); beat++) begin
                    stream.push_back(control_word($urandom, beat == int'(beats) - 1));
                end
            end
            12: begin
                // packet cut by a marker
                beats = $urandom_range(1, 3);
                stream.push_back(control_word({8'($urandom_range(1, 6)), 24'($urandom)}, 1'b0));
                for (int beat = 1; beat < int'(beats); beat++) begin
                    stream.push_back(control_word($urandom, 1'b0));
                end
                stream.push_back(MARKER);
            end
            default: begin
                stream.push_back(MARKER);
            end
        endcase
    endfunction

    // frame and block control like the sequencer's
    int unsigned frame_length = 32;
    int unsigned frame_left;
    int unsigned sweep_left;
    bit          deciding;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            frame_active <= 1'b1;
            frame_start  <= 1'b0;
            config_taken <= 1'b0;
            retire_decoded <= 1'b0;
            frame_left   <= 0;
            sweep_left   <= 20;
            deciding     <= 1'b0;
        end else begin
            frame_start  <= 1'b0;
            config_taken <= 1'b0;
            retire_decoded <= 1'b0;
            if (sweep_left != 0) begin
                sweep_left <= sweep_left - 1;
                if (sweep_left == 1) begin
                    frame_active <= 1'b0;
                end
            end else if (deciding) begin
                deciding     <= 1'b0;
                frame_start  <= 1'b1;
                config_taken <= $urandom_range(3) == 0;
                frame_left   <= frame_length;
            end else if (frame_left > 1) begin
                frame_left <= frame_left - 1;
            end else if (frame_left == 1 && set_ready && $urandom_range(1)) begin
                frame_start  <= 1'b1;
                config_taken <= $urandom_range(3) == 0;
                frame_left   <= frame_length;
            end else if (frame_left == 1) begin
                frame_left   <= 0;
                frame_active <= 1'b0;
            end else if (set_ready && $urandom_range(3) == 0) begin
                frame_active <= 1'b1;
                deciding     <= 1'b1;
            end else if (!set_ready) begin
                // retire a readback request between frames, as a stall packet does
                retire_decoded <= $urandom_range(7) == 0;
            end
        end
    end

    // drive and check every cycle

    always @(posedge clock) begin
        if (reset_n) begin
            // stall rules
            if (fifo_pop && fifo_data[35] && (frame_active || set_ready)) begin
                fail("control beat taken inside a frame or with a set waiting");
            end
            if (fifo_pop && !fifo_data[35] && !fifo_data[32] && set_ready) begin
                fail("sample taken with a set waiting");
            end
            if (fifo_pop && !fifo_valid) begin
                fail("pop without a word");
            end

            // sets at frame start
            if (frame_start) begin
                if (sets.size() == 0) begin
                    fail("frame start with no set in the model");
                end else begin
                    if (set_samples != sets[0]) begin
                        fail($sformatf("set %h, model %h", set_samples, sets[0]));
                    end
                    void'(sets.pop_front());
                    set_count++;
                end
            end

            // coefficient writes
            if (coefficient_write) begin
                if (writes.size() != 0) begin
                    void'(writes.pop_front());
                end
            end

            if (config_taken) begin
                model.restart  = 0;
                model.readback = 0;
            end
            if (retire_decoded) begin
                model.readback = 0;
            end
            if (fifo_pop) begin
                int unsigned writes_before;
                writes_before = writes.size();
                model_word(fifo_data);
                if (coefficient_write != (writes.size() != writes_before)) begin
                    fail("coefficient write does not match the model");
                end else if (coefficient_write && {coefficient_address, coefficient_data} != writes[$]) begin
                    fail($sformatf("coefficient write %h:%h, model %h", coefficient_address, coefficient_data, writes[$]));
                end
                if (coefficient_write) begin
                    write_count++;
                    void'(writes.pop_back());
                end
                void'(stream.pop_front());
            end else if (coefficient_write) begin
                fail("coefficient write without a pop");
            end
            gap <= $urandom_range(99) >= valid_rate;
        end
    end

    // settings follow the model one cycle after each pop
    always @(negedge clock) begin
        if (reset_n) begin
            if (config_reference != model.reference || config_hold != model.hold
                    || config_restart != model.restart || config_lambda != model.lambda
                    || config_delta != model.delta || config_readback != model.readback
                    || (model.readback && config_readback_channel != model.readback_channel)) begin
                fail($sformatf("settings %0d %0d %0d %h %h %0d %0d, model %0d %0d %0d %h %h %0d %0d",
                               config_reference, config_hold, config_restart, config_lambda, config_delta,
                               config_readback, config_readback_channel,
                               model.reference, model.hold, model.restart, model.lambda, model.delta,
                               model.readback, model.readback_channel));
            end
            if (set_ready != (sets.size() != 0)) begin
                fail("set_ready does not match the model");
            end
        end
    end

    initial begin
        int unsigned seed;
        int unsigned rounds;
        int unsigned pick;

        if ($value$plusargs("seed=%d", seed)) begin
            void'($urandom(seed));
        end
        rounds = 4000;
        void'($value$plusargs("rounds=%d", rounds));
        model_reset();
        gap = 1'b0;

        // defaults after reset
        #12;
        reset_n = 1'b1;
        @(negedge clock);
        if (config_lambda != 16'd64881 || config_delta != 18'd10592 || config_reference != 2'd0
                || config_hold || config_restart || config_readback || set_ready) begin
            fail("wrong values after reset");
        end

        // random stream
        for (int unsigned round = 0; round < rounds; round++) begin
            pick = $urandom_range(9);
            if (pick < 2) begin
                add_packet();
            end else if (pick == 2) begin
                add_set(1'b1);
            end else begin
                add_set(1'b0);
            end
            if ($urandom_range(20) == 0) begin
                frame_length = $urandom_range(2, 40);
                valid_rate   = $urandom_range(30, 100);
            end
            for (int unsigned wait_cycles = 0; stream.size() > 40; wait_cycles++) begin
                @(posedge clock);
                if (wait_cycles == 20000) begin
                    fail("no word taken for 20000 cycles");
                    $display("config_decoder_tb: FAIL, %0d errors", errors);
                    $finish;
                end
            end
            if (round % 1000 == 999) begin
                $display("config_decoder_tb: %0d rounds, %0d sets, %0d coefficient writes, %0d packets, %0d errors",
                         round + 1, set_count, write_count, packet_count, errors);
            end
        end
        repeat (2000) @(posedge clock);
        if (stream.size() != 0) begin
            fail($sformatf("%0d words never taken", stream.size()));
        end

        $display("config_decoder_tb: sets %0d, coefficient writes %0d, packets %0d, markers %0d",
                 set_count, write_count, packet_count, marker_count);
        if (errors == 0) begin
            $display("config_decoder_tb: PASS");
        end else begin
            $display("config_decoder_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
