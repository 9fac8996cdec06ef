// Subband equalizer
module equalizer #(
    parameter int LANES = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        frame_run,
    input  logic        sweep,

    input  logic [1:0]  eq_reference,
    input  logic        eq_hold,
    input  logic        eq_restart,
    input  logic [15:0] eq_lambda,
    input  logic [17:0] eq_delta,
    input  logic        eq_readback,
    input  logic [1:0]  eq_readback_channel,
    input  logic [15:0] eq_block,

    output logic        x_read,
    output logic [1:0]  x_read_region,
    output logic [1:0]  x_read_channel,
    output logic [3:0]  x_read_index,
    input  logic [31:0] x_read_data,

    output logic        y_write,
    output logic [1:0]  y_write_region,
    output logic [1:0]  y_write_channel,
    output logic [3:0]  y_write_index,
    output logic [31:0] y_write_data,

    output logic        readback_valid,
    output logic [5:0]  readback_index,
    output logic [31:0] readback_data,
    output logic        readback_done,

    input  logic        stall_read,
    input  logic        stall_read_clock,
    input  logic [7:0]  stall_read_address,
    output logic [31:0] stall_read_data,
    output logic [2:0][15:0] weights_valid
);

    localparam int BLOCK      = 8 * 128 / LANES;
    localparam int CYCLE_BITS = $clog2(BLOCK);

    localparam logic [31:0] UNITY      = 32'h0000_4000;
    localparam logic [1:0]  WORD_W0    = 2'd0;
    localparam logic [1:0]  WORD_X     = 2'd2;

    // gate the frame clock
    logic frame_clock;

    // run the clock in reset, so that a reset held from power-up reaches the counters
    logic gate_enable;
    assign gate_enable = frame_run | ~reset_n;

    clock_gate u_frame_gate (
        .clock_in    (clock),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clock_out   (frame_clock)
    );

    // Count cycles and the region of the data block. Block T equalizes data
    // block m = T - 2, so the region m mod 3 starts at 1.
    logic [CYCLE_BITS-1:0] cycle;
    logic [1:0]            data_region;

    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle       <= '0;
            data_region <= 2'd1;
        end else begin
            cycle <= cycle + CYCLE_BITS'(1);
            if (cycle == CYCLE_BITS'(BLOCK - 1) && !sweep) begin
                data_region <= (data_region == 2'd2) ? 2'd0 : data_region + 2'd1;
            end
        end
    end

    // Take subband (p + m) mod 16 at position p. The group updated from
    // block m then comes at positions 0, 4, 8 and 12, and the group of block
    // m - 1, whose last updates end early in the block, at 3, 7, 11 and 15.
    // The pair of slot s starts in cycle 16 p + 3 + 4 s and spends four
    // cycles in each of the read, filter and output stages. At two lanes a
    // position lasts 32 cycles, and its pairs drain in the second 16, which
    // start nothing.
    logic [3:0] position;
    logic [3:0] position_cycle;
    logic       position_open;
    logic [1:0] step;
    logic [3:0] position_subband;

    if (LANES == 4) begin : g_position
        assign position      = cycle[7:4];
        assign position_open = 1'b1;
    end else begin : g_position
        assign position      = cycle[8:5];
        assign position_open = !cycle[4];
    end

    assign position_cycle   = cycle[3:0];
    assign step             = cycle[1:0] + 2'd1;
    assign position_subband = position + {2'b00, eq_block[1:0]};

    // locate the readback channel
    logic       readback_reference;
    logic [1:0] readback_slot;

    assign readback_reference = eq_readback_channel == eq_reference;
    assign readback_slot      = eq_readback_channel - eq_reference - 2'd1;

    // tag each pair through its stages
    typedef struct packed {
        logic       group;
        logic [1:0] slot;
        logic [3:0] subband;
        logic [1:0] channel;
        logic [1:0] region;
    } pair_tag_t;

    logic [2:0][15:0] weights_state;
    pair_tag_t        tag_next;
    logic             next_readback;
    logic             next_weights_valid;
    logic             next_valid;
    logic             tag_load;
    pair_tag_t        tag_read;
    logic             read_readback;
    logic             read_weights_valid;
    pair_tag_t        tag_filter;
    logic             output_group;
    logic [1:0]       output_slot;
    logic [2:0]       tag_valid;

    assign tag_load = step == 2'd3;

    always_comb begin
        tag_next.slot          = position_cycle[3:2];
        tag_next.subband       = position_subband;
        tag_next.group         = position[1:0] == 2'd0;
        tag_next.channel       = eq_reference + tag_next.slot + 2'd1;
        tag_next.region        = data_region;
    end

    assign next_readback      = eq_readback && (readback_reference ? tag_next.slot == 2'd0
                                                                   : tag_next.slot == readback_slot);
    assign next_weights_valid = stored(weights_state, tag_next.slot, position_subband);

    assign next_valid = !sweep && position_open && tag_next.slot != 2'd3;

    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            tag_valid <= 3'b000;
        end else if (tag_load) begin
            tag_valid <= {tag_valid[1:0], next_valid};
        end
    end

    always_ff @(posedge frame_clock) begin
        if (tag_load) begin
            tag_read           <= tag_next;
            read_readback      <= next_readback;
            read_weights_valid <= next_weights_valid;
            tag_filter         <= tag_read;
            output_group <= tag_filter.group;
            output_slot  <= tag_filter.slot;
        end
    end

    // read X of the reference in cycle 16 p + 1 and of each pair
    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            x_read <= 1'b0;
        end else begin
            x_read <= (!sweep && position_open && position_cycle == 4'd0) || (tag_load && next_valid);
        end
    end

    always_ff @(posedge frame_clock) begin
        if (position_open && position_cycle == 4'd0) begin
            x_read_region  <= data_region;
            x_read_channel <= eq_reference;
            x_read_index   <= position_subband;
        end else if (tag_load) begin
            x_read_region  <= tag_next.region;
            x_read_channel <= tag_next.channel;
            x_read_index   <= tag_next.subband;
        end
    end

    // take the reference two cycles after its read
    logic [31:0] reference_sample;

    always_ff @(posedge frame_clock) begin
        if (position_open && position_cycle == 4'd3) begin
            reference_sample <= x_read_data;
        end
    end

    // store w0, w1 and x(m - 1) at {slot, subband, word}
    logic        weight_read;
    logic [7:0]  weight_read_address;
    logic [31:0] weight_read_data;
    logic [31:0] weight_capture;
    logic        weight_write;
    logic [7:0]  weight_write_address;
    logic [31:0] weight_write_data;

    assign weight_read         = tag_valid[0] && step != 2'd3;
    assign weight_read_address = {tag_read.slot, tag_read.subband, step};

    // A stall read runs the read port while the frame clock is stopped.
    sram_256x32 u_mem_weights (
        .clock         (clock),
        .test_enable   (scan_en),
        .write_run     (gate_enable),
        .write_enable  (weight_write),
        .write_address (weight_write_address),
        .write_data    (weight_write_data),
        .read_run      (gate_enable | stall_read),
        .read_enable   (weight_read | stall_read),
        .read_address  (stall_read ? stall_read_address : weight_read_address),
        .read_data     (weight_read_data)
    );

    // Clock the capture register in every frame cycle and through a stall
    // read, one cycle past its last read.
    logic weights_capture_clock;

    clock_gate u_weights_capture_gate (
        .clock_in    (clock),
        .enable      (gate_enable | stall_read_clock),
        .test_enable (scan_en),
        .clock_out   (weights_capture_clock)
    );

    // capture beside the macro
    always_ff @(posedge weights_capture_clock) begin
        weight_capture <= weight_read_data;
    end

    assign stall_read_data = weight_capture;

    // Words arrive in steps 2 (w0), 3 (w1) and 0 (x(m - 1)). A pair whose
    // weights were restarted uses (1, 0) and 0 until its first update is
    // written, and every pair of a restarted block uses x(m - 1) = 0.
    logic [31:0] weight_word;

    always_comb begin
        case (step)
            2'd2:    weight_word = read_weights_valid ? weight_capture : UNITY;
            2'd3:    weight_word = read_weights_valid ? weight_capture : 32'd0;
            2'd0:    weight_word = eq_restart ? 32'd0 : weight_capture;
            default: weight_word = weight_capture;
        endcase
    end

    // Step the filter operands. The tap register runs through w0 re, w0 im,
    // w1 re and w1 im, the sample register through x(m) and x(m - 1), each
    // also with its parts swapped.
    logic [15:0] tap;
    logic [15:0] tap_hold;
    logic [31:0] second_tap;
    logic [31:0] sample;
    logic [31:0] history_data;

    always_ff @(posedge frame_clock) begin
        case (step)
            2'd2:    tap <= weight_word[15:0];
            2'd3:    tap <= tap_hold;
            2'd0:    tap <= second_tap[15:0];
            default: tap <= second_tap[31:16];
        endcase
        case (step)
            2'd2:    sample <= x_read_data;
            2'd0:    sample <= weight_word;
            default: sample <= {sample[15:0], sample[31:16]};
        endcase
        if (step == 2'd2) begin
            tap_hold     <= weight_word[31:16];
            history_data <= x_read_data;
        end
        if (step == 2'd3) begin
            second_tap <= weight_word;
        end
    end

    // multiply
    logic [31:0] product_re;
    logic [31:0] product_im;

    always_ff @(posedge frame_clock) begin
        product_re <= $signed(tap) * $signed(sample[15:0]);
        product_im <= $signed(tap) * $signed(sample[31:16]);
    end

    // Sum the four products of the filter stage, with the rounding constant
    // in the first. The imaginary part subtracts the swapped products.
    logic [33:0] sum_re;
    logic [33:0] sum_im;
    logic [33:0] sum_re_next;
    logic [33:0] sum_im_next;
    logic [33:0] sum_base_re;
    logic [33:0] sum_base_im;
    logic [33:0] addend_im;

    assign sum_base_re = (step == 2'd0) ? 34'd8192 : sum_re;
    assign sum_base_im = (step == 2'd0) ? 34'd8192 : sum_im;
    assign addend_im   = step[0] ? -34'($signed(product_im)) : 34'($signed(product_im));
    assign sum_re_next = sum_base_re + 34'($signed(product_re));
    assign sum_im_next = sum_base_im + addend_im;

    always_ff @(posedge frame_clock) begin
        sum_re <= sum_re_next;
        sum_im <= sum_im_next;
    end

    // write Y of the reference in cycle 16 p + 5 and of each pair
    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            y_write <= 1'b0;
        end else begin
            y_write <= (!sweep && position_open && position_cycle == 4'd4) || (tag_valid[1] && step == 2'd3);
        end
    end

    always_ff @(posedge frame_clock) begin
        if (position_open && position_cycle == 4'd4) begin
            y_write_region  <= data_region;
            y_write_channel <= eq_reference;
            y_write_index   <= position_subband;
            y_write_data    <= reference_sample;
        end else if (step == 2'd3) begin
            y_write_region  <= tag_filter.region;
            y_write_channel <= tag_filter.channel;
            y_write_index   <= tag_filter.subband;
            y_write_data    <= {saturate16(sum_im_next[33:14]), saturate16(sum_re_next[33:14])};
        end
    end

    // form the error e = d - Y
    logic [31:0] error;
    logic [16:0] error_re;
    logic [16:0] error_im;

    assign error_re = 17'($signed(reference_sample[15:0])) - 17'($signed(y_write_data[15:0]));
    assign error_im = 17'($signed(reference_sample[31:16])) - 17'($signed(y_write_data[31:16]));
    assign error    = {saturate16(20'($signed(error_im))), saturate16(20'($signed(error_re)))};

    // queue the update inputs of the group's pairs
    logic [2:0] queue_write_u1;
    logic [2:0] queue_write_u2;
    logic [2:0] queue_write_w0;
    logic [2:0] queue_write_w1;
    logic [2:0] queue_write_error;

    always_comb begin
        queue_write_u1    = 3'b000;
        queue_write_u2    = 3'b000;
        queue_write_w0    = 3'b000;
        queue_write_w1    = 3'b000;
        queue_write_error = 3'b000;
        if (tag_valid[0] && tag_read.group && step == 2'd2) begin
            queue_write_u1[tag_read.slot] = 1'b1;
            queue_write_w0[tag_read.slot] = 1'b1;
        end
        if (tag_valid[1] && tag_filter.group && step == 2'd0) begin
            queue_write_u2[tag_filter.slot] = 1'b1;
        end
        if (tag_valid[1] && tag_filter.group && step == 2'd3) begin
            queue_write_w1[tag_filter.slot] = 1'b1;
        end
        if (tag_valid[2] && output_group && step == 2'd0) begin
            queue_write_error[output_slot] = 1'b1;
        end
    end

    // run the RLS engine
    logic        restart_clear;
    logic [1:0]  lookup_slot;
    logic [3:0]  lookup_subband;
    logic        lookup_valid;
    logic        commit;
    logic [1:0]  commit_slot;
    logic [3:0]  commit_subband;
    logic        rls_write;
    logic [7:0]  rls_write_address;
    logic [31:0] rls_write_data;

    assign restart_clear = !sweep && cycle == '0 && eq_restart;
    assign lookup_valid  = stored(weights_state, lookup_slot, lookup_subband);

    rls_engine #(
        .LANES (LANES)
    ) u_rls (
        .clock                (frame_clock),
        .core_clock           (clock),
        .frame_enable         (gate_enable),
        .scan_en              (scan_en),
        .reset_n              (reset_n),
        .sweep                (sweep),
        .cycle                (cycle),
        .group                (eq_block[1:0]),
        .hold                 (eq_hold),
        .restart              (restart_clear),
        .lambda               (eq_lambda),
        .delta                (eq_delta),
        .queue_write_u1       (queue_write_u1),
        .queue_write_u2       (queue_write_u2),
        .queue_write_w0       (queue_write_w0),
        .queue_write_w1       (queue_write_w1),
        .queue_write_error    (queue_write_error),
        .queue_u1             (x_read_data),
        .queue_u2             (weight_word),
        .queue_w0             (weight_word),
        .queue_w1             (second_tap),
        .queue_error          (error),
        .lookup_slot          (lookup_slot),
        .lookup_subband       (lookup_subband),
        .lookup_valid         (lookup_valid),
        .commit               (commit),
        .commit_slot          (commit_slot),
        .commit_subband       (commit_subband),
        .weight_write         (rls_write),
        .weight_write_address (rls_write_address),
        .weight_write_data    (rls_write_data)
    );

    // Mark the pairs whose w0, w1 and P have been written since the last
    // restart. A restart clears them all in the first cycle of its block,
    // before any read.
    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            weights_state <= '0;
        end else if (restart_clear) begin
            weights_state <= '0;
        end else if (commit) begin
            weights_state[commit_slot][commit_subband] <= 1'b1;
        end
    end

    assign weights_valid = weights_state;

    // The history write of a pair moves one cycle later when it meets an
    // RLS write-back, which comes at most once in five cycles.
    logic history_now;
    logic history_late;
    logic history_pending;

    assign history_now  = tag_valid[0] && step == 2'd3 && !rls_write;
    assign history_late = history_pending && step == 2'd0;

    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            history_pending <= 1'b0;
        end else begin
            history_pending <= tag_valid[0] && step == 2'd3 && rls_write;
        end
    end

    // share port 0 between the sweep, the RLS and the history
    always_comb begin
        if (sweep) begin
            weight_write         = 1'b1;
            weight_write_address = cycle[7:0];
            weight_write_data    = (cycle[1:0] == WORD_W0) ? UNITY : 32'd0;
        end else if (rls_write) begin
            weight_write         = 1'b1;
            weight_write_address = rls_write_address;
            weight_write_data    = rls_write_data;
        end else begin
            weight_write         = history_now || history_late;
            weight_write_address = history_late ? {tag_filter.slot, tag_filter.subband, WORD_X}
                                                : {tag_read.slot, tag_read.subband, WORD_X};
            weight_write_data    = history_data;
        end
    end

    // Send the readback header in cycle 0, w0 and w1 of the channel's pairs
    // as they are read, and the done pulse in the last cycle of the block.
    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            readback_valid <= 1'b0;
            readback_done  <= 1'b0;
        end else begin
            readback_valid <= (!sweep && eq_readback && cycle == '0)
                           || (tag_valid[0] && read_readback && (step == 2'd2 || step == 2'd3));
            readback_done  <= !sweep && eq_readback && cycle == CYCLE_BITS'(BLOCK - 1);
        end
    end

    always_ff @(posedge frame_clock) begin
        if (cycle == '0) begin
            readback_index <= 6'd0;
            readback_data  <= {8'h06, 6'd0, eq_readback_channel, eq_block};
        end else if (step == 2'd2) begin
            readback_index <= {1'b0, tag_read.subband, 1'b1};
            readback_data  <= readback_reference ? UNITY : weight_word;
        end else if (step == 2'd3) begin
            readback_index <= {1'b0, tag_read.subband, 1'b0} + 6'd2;
            readback_data  <= readback_reference ? 32'd0 : weight_word;
        end
    end

    // look up a pair, none in slot 3
    function automatic logic stored(input logic [2:0][15:0] state, input logic [1:0] slot,
                                    input logic [3:0] subband);
        case (slot)
            2'd0:    return state[0][subband];
            2'd1:    return state[1][subband];
            2'd2:    return state[2][subband];
            default: return 1'b0;
        endcase
    endfunction

    function automatic logic [15:0] saturate16(input logic [19:0] value);
        if (!value[19] && value[18:15] != 4'd0) begin
            return 16'h7fff;
        end else if (value[19] && value[18:15] != 4'hf) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // check the schedule
    always_ff @(posedge frame_clock) begin
        if (reset_n) begin
            assert (!(x_read && !cycle[0]))
                else $error("equalizer: X read in even cycle %0d", cycle);
            assert (!(y_write && !cycle[0]))
                else $error("equalizer: Y write in even cycle %0d", cycle);
            assert (!(history_late && rls_write))
                else $error("equalizer: late history write meets an RLS write-back in cycle %0d", cycle);
        end
    end

    // check the stall read on the ungated clock
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(stall_read && weight_read))
                else $error("equalizer: datapath read of the weights memory in a stall read, cycle %0d", cycle);
            assert (!(stall_read_clock && frame_run))
                else $error("equalizer: frame clock running in a stall read, cycle %0d", cycle);
        end
    end

    // The macro clocks stop in a frame hold, except that a stall read clocks
    // the read port while the frame is held.
    always_ff @(posedge clock) begin
        assert (gate_enable || !u_mem_weights.write_clock_enable)
            else $error("equalizer: weights memory written in a frame hold, cycle %0d", cycle);
        assert (gate_enable || stall_read || !u_mem_weights.read_clock_enable)
            else $error("equalizer: weights memory read in a frame hold outside a stall read, cycle %0d", cycle);
    end

endmodule
