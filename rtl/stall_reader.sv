// Readback during an input stall
module stall_reader #(
    parameter int LANES = 4
) (
    input  logic                         clock,
    input  logic                         reset_n,

    input  logic                         set_ready,
    input  logic                         fifo_valid,
    input  logic                         fifo_control,

    input  logic                         eq_readback,
    input  logic [1:0]                   eq_readback_channel,
    input  logic [$clog2(1024/LANES)-1:0] block_cycle,
    input  logic                         readback_queued,
    input  logic [1:0]                   queued_channel,
    input  logic                         config_readback,
    input  logic [1:0]                   config_readback_channel,
    output logic                         retire_serving,
    output logic                         retire_queued,
    output logic                         retire_decoded,

    input  logic [1:0]                   eq_reference,
    input  logic [15:0]                  eq_block,
    input  logic [2:0][15:0]             weights_valid,
    output logic                         stall_read,
    output logic                         stall_read_clock,
    output logic [7:0]                   stall_read_address,
    input  logic [31:0]                  stall_read_data,

    input  logic                         readback_room,
    output logic                         stall_busy,
    output logic                         stall_valid,
    output logic [5:0]                   stall_index,
    output logic [31:0]                  stall_data,
    output logic                         stall_done
);

    localparam int FRAME      = 128 / LANES;
    localparam int BLOCK      = 8 * FRAME;
    localparam int FRAME_BITS = $clog2(FRAME);
    localparam int CYCLE_BITS = $clog2(BLOCK);
    localparam int STALL      = 1024;
    localparam int LAST_STEP  = 33;

    localparam logic [31:0] UNITY = 32'h0000_4000;

    // starved cycles, no whole set and no sample or marker word at the FIFO head
    logic starved;

    assign starved = ~set_ready & ~(fifo_valid & ~fifo_control);

    // pending requests, oldest first
    logic serving_pending;
    logic pending;

    assign serving_pending = eq_readback & (block_cycle != '0);
    assign pending         = serving_pending | readback_queued | config_readback;

    // count starved cycles with a request pending
    logic [$clog2(STALL)-1:0] starved_count;
    logic                     stalled;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            starved_count <= '0;
            stalled       <= 1'b0;
        end else begin
            if (starved && pending) begin
                if (starved_count == $clog2(STALL)'(STALL - 1)) begin
                    stalled <= 1'b1;
                end else begin
                    starved_count <= starved_count + 1'b1;
                end
            end else begin
                starved_count <= '0;
            end
            if (!starved) begin
                stalled <= 1'b0;
            end
        end
    end

    // Answer the oldest request once the buffer is free. A request being
    // served in this block has its own partial packet in the buffer, which the
    // stall packet overwrites, so it does not wait.
    logic       reading;
    logic       answer;
    logic [1:0] answer_channel;

    assign answer = stalled & starved & pending & ~reading & (serving_pending | readback_room);

    assign retire_serving = answer & serving_pending;
    assign retire_queued  = answer & ~serving_pending & readback_queued;
    assign retire_decoded = answer & ~serving_pending & ~readback_queued;

    always_comb begin
        if (serving_pending) begin
            answer_channel = eq_readback_channel;
        end else if (readback_queued) begin
            answer_channel = queued_channel;
        end else begin
            answer_channel = config_readback_channel;
        end
    end

    // step through 32 reads and the capture two cycles behind them
    logic [5:0] step;
    logic [1:0] channel;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            reading <= 1'b0;
            step    <= '0;
            channel <= 2'd0;
        end else if (answer) begin
            reading <= 1'b1;
            step    <= '0;
            channel <= answer_channel;
        end else if (reading) begin
            step <= step + 6'd1;
            if (step == 6'(LAST_STEP)) begin
                reading <= 1'b0;
            end
        end
    end

    assign stall_busy = answer | reading;

    // read w0 and w1 of every subband from the channel's slot, slot 3 being the reference
    logic [1:0] slot;

    assign slot = channel - eq_reference - 2'd1;

    assign stall_read         = reading & ~step[5];
    assign stall_read_clock   = reading & (step <= 6'd32);
    assign stall_read_address = {slot, step[4:1], 1'b0, step[0]};

    // Substitute (1, 0) and 0 for the reference and for pairs with no update
    // since the last restart, as the equalizer does.
    logic [4:0]  word;
    logic        word_valid;
    logic [31:0] word_data;

    assign word = 5'(step - 6'd2);

    always_comb begin
        case (slot)
            2'd0:    word_valid = weights_valid[0][word[4:1]];
            2'd1:    word_valid = weights_valid[1][word[4:1]];
            2'd2:    word_valid = weights_valid[2][word[4:1]];
            default: word_valid = 1'b0;
        endcase
    end

    assign word_data = word_valid ? stall_read_data : (word[0] ? 32'd0 : UNITY);

    // send the header first, then each word as it is captured
    logic [2:0] frames;

    assign frames = block_cycle[CYCLE_BITS-1:FRAME_BITS];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            stall_valid <= 1'b0;
            stall_done  <= 1'b0;
        end else begin
            stall_valid <= reading && (step == 6'd0 || step >= 6'd2);
            stall_done  <= reading && step == 6'(LAST_STEP);
        end
    end

    always_ff @(posedge clock) begin
        if (reading) begin
            if (step == 6'd0) begin
                stall_index <= 6'd0;
                stall_data  <= {8'h06, 1'b1, 2'b00, frames, channel, eq_block};
            end else begin
                stall_index <= step - 6'd1;
                stall_data  <= word_data;
            end
        end
    end

endmodule
