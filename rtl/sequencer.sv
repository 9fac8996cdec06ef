// Frame sequencer
module sequencer #(
    parameter int LANES = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        set_ready,
    input  logic        frame_credit,
    input  logic        readback_room,
    output logic        frame_start,
    output logic        frame_run,
    output logic        frame_active,
    output logic        sweep,
    output logic        core_ready,
    input  logic [1:0]  config_reference,
    input  logic        config_hold,
    input  logic        config_restart,
    input  logic [15:0] config_lambda,
    input  logic [17:0] config_delta,
    input  logic        config_readback,
    input  logic [1:0]  config_readback_channel,
    output logic        config_taken,
    output logic [1:0]  eq_reference,
    output logic        eq_hold,
    output logic        eq_restart,
    output logic [15:0] eq_lambda,
    output logic [17:0] eq_delta,
    output logic        eq_readback,
    output logic [1:0]  eq_readback_channel,
    output logic [15:0] eq_block,
    output logic [$clog2(1024/LANES)-1:0] block_cycle,
    output logic        readback_queued,
    output logic [1:0]  queued_channel,
    input  logic        retire_serving,
    input  logic        retire_queued
);

    localparam int FRAME      = 128 / LANES;
    localparam int BLOCK      = 8 * FRAME;
    localparam int FRAME_BITS = $clog2(FRAME);
    localparam int CYCLE_BITS = $clog2(BLOCK);

    localparam logic [15:0] LAMBDA_DEFAULT = 16'd64881;
    localparam logic [17:0] DELTA_DEFAULT  = 18'd10592;

    // active cycle counter, in step with the datapath units
    logic [CYCLE_BITS-1:0] cycle;
    logic                  frame_last;
    logic                  sweep_last;
    logic                  start_ok;
    logic                  deciding;
    logic                  decide;
    logic                  chain;
    logic                  next_start;
    logic                  block_start;

    assign start_ok   = set_ready & frame_credit;
    assign frame_last = frame_run & ~sweep & (cycle[FRAME_BITS-1:0] == FRAME_BITS'(FRAME - 1));
    assign sweep_last = sweep & (cycle == CYCLE_BITS'(BLOCK - 1));

    // A frame starts one cycle after the decision, or straight after the last
    // active cycle of the previous frame. The decision cycle checks the start
    // condition again and drops frame_active if it no longer holds.
    assign deciding    = frame_active & ~frame_run & core_ready;
    assign decide      = deciding & start_ok;
    assign chain       = frame_last & start_ok;
    assign next_start  = decide | chain;
    assign block_start = (decide & (cycle == '0)) | (chain & (cycle == CYCLE_BITS'(BLOCK - 1)));

    // frame control
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle        <= '0;
            sweep        <= 1'b0;
            frame_run    <= 1'b0;
            frame_start  <= 1'b0;
            frame_active <= 1'b1;
            core_ready   <= 1'b0;
        end else begin
            frame_start <= next_start;
            if (frame_run) begin
                cycle <= cycle + CYCLE_BITS'(1);
            end

            if (sweep_last) begin
                sweep        <= 1'b0;
                frame_run    <= 1'b0;
                frame_active <= 1'b0;
                core_ready   <= 1'b1;
            end else if (!core_ready && !sweep) begin
                sweep     <= 1'b1;
                frame_run <= 1'b1;
            end else if (decide) begin
                frame_run <= 1'b1;
            end else if (deciding) begin
                frame_active <= 1'b0;
            end else if (frame_last && !start_ok) begin
                frame_run    <= 1'b0;
                frame_active <= 1'b0;
            end else if (core_ready && !frame_active && start_ok) begin
                frame_active <= 1'b1;
            end
        end
    end

    // Settings travel two blocks with their data block. The current stage holds
    // the block starting now, the previous stage the one before.
    logic [1:0]  current_reference;
    logic        current_hold;
    logic        current_restart;
    logic [15:0] current_lambda;
    logic [17:0] current_delta;
    logic        current_readback;
    logic [1:0]  current_readback_channel;

    logic [1:0]  previous_reference;
    logic        previous_hold;
    logic        previous_restart;
    logic [15:0] previous_lambda;
    logic [17:0] previous_delta;
    logic        previous_readback;
    logic [1:0]  previous_readback_channel;

    // One readback at a time, counted from the request until it is served.
    logic       readback_waiting;
    logic [1:0] waiting_channel;
    logic       readback_busy;
    logic       readback_due;
    logic [1:0] readback_channel;
    logic       readback_serve;

    assign readback_busy    = current_readback | previous_readback | readback_waiting;
    assign readback_due     = readback_waiting | previous_readback;
    assign readback_channel = readback_waiting ? waiting_channel : previous_readback_channel;

    // requests for the stall reader, at most one of the three stages at a time
    assign block_cycle     = cycle;
    assign readback_queued = readback_busy;
    assign queued_channel  = readback_due ? readback_channel : current_readback_channel;

    // A request taken at block T is due at T + 2 at the earliest, and the one
    // before it was served no later than T, so a block never follows a served
    // block straight away and readback_room has seen its words.
    assign readback_serve = readback_due & readback_room;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            current_reference         <= 2'd0;
            current_hold              <= 1'b0;
            current_restart           <= 1'b0;
            current_lambda            <= LAMBDA_DEFAULT;
            current_delta             <= DELTA_DEFAULT;
            current_readback          <= 1'b0;
            current_readback_channel  <= 2'd0;
            previous_reference        <= 2'd0;
            previous_hold             <= 1'b0;
            previous_restart          <= 1'b0;
            previous_lambda           <= LAMBDA_DEFAULT;
            previous_delta            <= DELTA_DEFAULT;
            previous_readback         <= 1'b0;
            previous_readback_channel <= 2'd0;
            readback_waiting          <= 1'b0;
            waiting_channel           <= 2'd0;
            eq_reference              <= 2'd0;
            eq_hold                   <= 1'b0;
            eq_restart                <= 1'b0;
            eq_lambda                 <= LAMBDA_DEFAULT;
            eq_delta                  <= DELTA_DEFAULT;
            eq_readback               <= 1'b0;
            eq_readback_channel       <= 2'd0;
            // the first block start moves it to T - 2 for T = 0
            eq_block                  <= 16'hfffd;
            config_taken              <= 1'b0;
        end else begin
            config_taken <= block_start;
            if (block_start) begin
                // sample the settings for the block starting now
                current_reference        <= config_reference;
                current_hold             <= config_hold;
                current_restart          <= config_restart;
                current_lambda           <= config_lambda;
                current_delta            <= config_delta;
                current_readback         <= config_readback & ~readback_busy;
                current_readback_channel <= config_readback_channel;

                // move the pipeline
                previous_reference        <= current_reference;
                previous_hold             <= current_hold;
                previous_restart          <= current_restart;
                previous_lambda           <= current_lambda;
                previous_delta            <= current_delta;
                previous_readback         <= current_readback;
                previous_readback_channel <= current_readback_channel;

                // settings of the block being equalized
                eq_reference <= previous_reference;
                eq_hold      <= previous_hold;
                eq_restart   <= previous_restart | (previous_reference != eq_reference);
                eq_lambda    <= previous_lambda;
                eq_delta     <= previous_delta;
                eq_block     <= eq_block + 16'd1;

                // serve or keep a readback request
                eq_readback         <= readback_serve;
                eq_readback_channel <= readback_channel;
                readback_waiting    <= readback_due & ~readback_serve;
                waiting_channel     <= readback_channel;
            end

            // retire a request that a stall packet answered
            if (retire_serving) begin
                eq_readback <= 1'b0;
            end
            if (retire_queued) begin
                current_readback  <= 1'b0;
                previous_readback <= 1'b0;
                readback_waiting  <= 1'b0;
            end
        end
    end

    // check the schedule outside reset
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(frame_start && !frame_run))
                else $error("sequencer: frame start outside an active cycle");
            assert (!(sweep && !frame_run))
                else $error("sequencer: sweep outside an active cycle");
            assert (!(frame_run && !frame_active))
                else $error("sequencer: active cycle outside a frame");
            assert (!((retire_serving || retire_queued) && (block_start || frame_run)))
                else $error("sequencer: readback request retired while frames run");
            assert (!(retire_queued && !$onehot({current_readback, previous_readback, readback_waiting})))
                else $error("sequencer: retired readback request not in exactly one stage");
        end
    end

endmodule
