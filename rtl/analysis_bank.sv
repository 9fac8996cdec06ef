// Analysis polyphase filter bank
module analysis_bank #(
    parameter int LANES          = 4,
    parameter int SHIFT_ANALYSIS = 15
) (
    input  logic         clock,
    input  logic         reset_n,
    input  logic         scan_en,
    input  logic         frame_run,
    input  logic         frame_start,
    input  logic         sweep,
    input  logic [127:0] set_samples,
    output logic [6:0]   coef_address [2],
    input  logic [15:0]  coef_data    [2],
    output logic         branch_write,
    output logic [1:0]   branch_region,
    output logic [1:0]   branch_channel,
    output logic [3:0]   branch_index,
    output logic [31:0]  branch_data
);

    // Eight products of 16 x 16 bits sum exactly in 35 bits.
    localparam int SUM_WIDTH     = 35;
    localparam int ROUNDED_WIDTH = SUM_WIDTH - SHIFT_ANALYSIS + 1;

    localparam int BLOCK      = 8 * 128 / LANES;
    localparam int CYCLE_BITS = $clog2(BLOCK);

    // gate the clock with the frame hold
    logic bank_clock;

    // run the clock in reset, so that a reset held from power-up reaches the counters
    logic gate_enable;
    assign gate_enable = frame_run | ~reset_n;


    clock_gate u_clock_gate (
        .clock_in   (clock),
        .enable     (gate_enable),
        .test_enable(scan_en),
        .clock_out  (bank_clock)
    );

    // count cycles, blocks and regions
    logic [CYCLE_BITS-1:0] cycle;
    logic [3:0]            block;
    logic [1:0]            region;
    logic [1:0]            previous_region;

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle  <= '0;
            block  <= '0;
            region <= '0;
        end else begin
            cycle <= cycle + CYCLE_BITS'(1);
            if (cycle == CYCLE_BITS'(BLOCK - 1) && !sweep) begin
                block  <= block + 4'd1;
                region <= (region == 2'd2) ? 2'd0 : region + 2'd1;
            end
        end
    end

    assign previous_region = (region == 2'd0) ? 2'd2 : region - 2'd1;

    // Decode the slot of this cycle. A group of cycles computes one branch of
    // one channel, in four steps at four lanes and in eight at two.
    logic [2:0] frame;
    logic       second_branch;
    logic [1:0] channel;
    logic [1:0] pair;
    logic [2:0] step;
    logic [3:0] branch;

    if (LANES == 4) begin : g_slot
        assign frame         = cycle[7:5];
        assign second_branch = cycle[4];
        assign channel       = cycle[3:2];
        assign pair          = cycle[1:0];
        assign step          = {1'b0, cycle[1:0]};
    end else begin : g_slot
        assign frame         = cycle[8:6];
        assign second_branch = cycle[5];
        assign channel       = cycle[4:3];
        assign pair          = cycle[1:0];
        assign step          = cycle[2:0];
    end

    assign branch        = ~{frame, second_branch};

    // Find the sample index of the branch's newest tap, 8T - 1 - p. Even
    // taps lie in bank newest[4] and odd taps in the other bank.
    logic [6:0] newest;
    logic       even_bank;

    assign newest    = {block, 3'b000} + {3'b000, frame, second_branch} - 7'd16;
    assign even_bank = newest[4];

    // Address the delay lines, oldest taps first. At four lanes both banks
    // are read in every cycle, even taps on coefficient port 0 and odd taps on
    // port 1. At two lanes one tap is read in each cycle, from the bank that
    // holds it.
    logic [2:0] tap         [2];
    logic [2:0] index_high  [2];
    logic [7:0] read_address[2];
    logic       read_enable [2];

    if (LANES == 4) begin : g_read_address
        for (genvar k = 0; k < 2; k++) begin : g_bank
            assign tap[k]          = {~pair, 1'(k) ^ even_bank};
            assign index_high[k]   = newest[6:4] - tap[k];
            assign read_address[k] = {channel, index_high[k][2:1], newest[3:0]};
            assign read_enable[k]  = !sweep;
        end

        assign coef_address[0] = {~pair, 1'b0, branch};
        assign coef_address[1] = {~pair, 1'b1, branch};
    end else begin : g_read_address
        logic read_bank;

        assign tap[0]          = ~step;
        assign index_high[0]   = newest[6:4] - tap[0];
        assign read_address[0] = {channel, index_high[0][2:1], newest[3:0]};
        assign read_address[1] = read_address[0];
        assign read_bank       = tap[0][0] ^ even_bank;
        assign read_enable[0]  = !sweep && !read_bank;
        assign read_enable[1]  = !sweep && read_bank;
        assign coef_address[0] = {tap[0], branch};
        assign coef_address[1] = '0;
    end

    // capture the sample set
    logic [31:0] samples [4];

    always_ff @(posedge bank_clock) begin
        if (frame_start) begin
            for (int c = 0; c < 4; c++) begin
                samples[c] <= set_samples[32 * c +: 32];
            end
        end
    end

    // Write the new samples in the last four cycles of the frame. Frame 0
    // reads the oldest taps, which these words replace, in the first step of
    // each channel's group.
    logic        sample_write;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        write_enable[2];

    if (LANES == 4) begin : g_sample_write
        assign sample_write = !sweep && cycle[4:2] == 3'd7;
    end else begin : g_sample_write
        assign sample_write = !sweep && cycle[5:2] == 4'd15;
    end

    assign write_address = sweep ? cycle[7:0] : {pair, block[3:2], block[0], frame};
    assign write_data    = sweep ? '0 : samples[pair];

    // instantiate the delay-line banks
    logic [31:0] read_data[2];

    assign write_enable[0] = sweep || (sample_write && !block[1]);
    assign write_enable[1] = sweep || (sample_write && block[1]);

    sram_256x32 u_mem_analysis_0 (
        .clock        (clock),
        .test_enable  (scan_en),
        .write_run    (gate_enable),
        .write_enable (write_enable[0]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_run     (gate_enable),
        .read_enable  (read_enable[0]),
        .read_address (read_address[0]),
        .read_data    (read_data[0])
    );

    sram_256x32 u_mem_analysis_1 (
        .clock        (clock),
        .test_enable  (scan_en),
        .write_run    (gate_enable),
        .write_enable (write_enable[1]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_run     (gate_enable),
        .read_enable  (read_enable[1]),
        .read_address (read_address[1]),
        .read_data    (read_data[1])
    );

    // Read each coefficient in its slot's own cycle and delay it to meet the
    // sample, so that a write between frames never reaches the last slots of
    // the frame before. At four lanes one multiplier pair sits behind each
    // bank. At two lanes one pair takes the bank read two cycles before.
    logic [31:0]        sample_capture    [2];
    logic signed [15:0] coefficient_read  [2];
    logic signed [15:0] coefficient_lane  [2];
    logic signed [31:0] product_real      [2];
    logic signed [31:0] product_imag      [2];

    always_ff @(posedge bank_clock) begin
        for (int k = 0; k < 2; k++) begin
            sample_capture[k] <= read_data[k];
        end
    end

    if (LANES == 4) begin : g_lanes
        always_ff @(posedge bank_clock) begin
            for (int k = 0; k < 2; k++) begin
                coefficient_read[k] <= coef_data[1'(k) ^ even_bank];
                coefficient_lane[k] <= coefficient_read[k];
                product_real[k]     <= $signed(sample_capture[k][15:0]) * coefficient_lane[k];
                product_imag[k]     <= $signed(sample_capture[k][31:16]) * coefficient_lane[k];
            end
        end
    end else begin : g_lanes
        logic        read_bank_issued;
        logic        sample_bank;
        logic [31:0] lane_sample;

        assign lane_sample = sample_bank ? sample_capture[1] : sample_capture[0];

        always_ff @(posedge bank_clock) begin
            read_bank_issued    <= read_enable[1];
            sample_bank         <= read_bank_issued;
            coefficient_read[0] <= coef_data[0];
            coefficient_lane[0] <= coefficient_read[0];
            product_real[0]     <= $signed(lane_sample[15:0]) * coefficient_lane[0];
            product_imag[0]     <= $signed(lane_sample[31:16]) * coefficient_lane[0];
        end
    end

    // accumulate the steps of a group
    logic                        group_first;
    logic signed [SUM_WIDTH-1:0] sum_real;
    logic signed [SUM_WIDTH-1:0] sum_imag;
    logic signed [SUM_WIDTH-1:0] base_real;
    logic signed [SUM_WIDTH-1:0] base_imag;

    assign group_first = step == 3'd3;
    assign base_real   = group_first ? '0 : sum_real;
    assign base_imag   = group_first ? '0 : sum_imag;

    if (LANES == 4) begin : g_sum
        always_ff @(posedge bank_clock) begin
            sum_real <= base_real + SUM_WIDTH'(product_real[0]) + SUM_WIDTH'(product_real[1]);
            sum_imag <= base_imag + SUM_WIDTH'(product_imag[0]) + SUM_WIDTH'(product_imag[1]);
        end
    end else begin : g_sum
        always_ff @(posedge bank_clock) begin
            sum_real <= base_real + SUM_WIDTH'(product_real[0]);
            sum_imag <= base_imag + SUM_WIDTH'(product_imag[0]);
        end
    end

    // round and saturate
    logic signed [ROUNDED_WIDTH-1:0] rounded_real;
    logic signed [ROUNDED_WIDTH-1:0] rounded_imag;
    logic        [15:0]              value_real;
    logic        [15:0]              value_imag;

    assign rounded_real = ROUNDED_WIDTH'(sum_real >>> SHIFT_ANALYSIS) + ROUNDED_WIDTH'(sum_real[SHIFT_ANALYSIS-1]);
    assign rounded_imag = ROUNDED_WIDTH'(sum_imag >>> SHIFT_ANALYSIS) + ROUNDED_WIDTH'(sum_imag[SHIFT_ANALYSIS-1]);
    assign value_real   = saturate(rounded_real);
    assign value_imag   = saturate(rounded_imag);

    function automatic logic [15:0] saturate(input logic signed [ROUNDED_WIDTH-1:0] value);
        if (value > ROUNDED_WIDTH'(32767)) begin
            return 16'h7fff;
        end
        if (value < -ROUNDED_WIDTH'(32768)) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // The group that finished its sum is the one before the group of this
    // cycle, in the previous block for the last group of frame 7.
    logic [5:0] group;
    logic [5:0] finished;

    assign group    = cycle[CYCLE_BITS-1:CYCLE_BITS-6];
    assign finished = group - 6'd1;

    always_ff @(posedge bank_clock) begin
        if (group_first) begin
            branch_data    <= {value_imag, value_real};
            branch_channel <= finished[1:0];
            branch_index   <= ~finished[5:2];
            branch_region  <= (group == 6'd0) ? previous_region : region;
        end
    end

    // Raise the write in an odd cycle after the data, step 1 at four lanes and
    // step 5 at two. The groups that drain in the first cycles after the
    // sweep carry no data.
    localparam logic [2:0] WRITE_STEP = (LANES == 4) ? 3'd0 : 3'd4;

    logic primed;

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            primed       <= 1'b0;
            branch_write <= 1'b0;
        end else begin
            if (!sweep && cycle[2:0] == 3'd7) begin
                primed <= 1'b1;
            end
            branch_write <= primed && step == WRITE_STEP;
        end
    end

    // check the frame alignment
    always_ff @(posedge bank_clock) begin
        if (reset_n) begin
            assert (!frame_start || cycle[CYCLE_BITS-4:0] == '0)
                else $error("analysis_bank: frame start at cycle %0d", cycle);
        end
    end

    // macro clocks stop in a frame hold
    always_ff @(posedge clock) begin
        assert (gate_enable || !(u_mem_analysis_0.write_clock_enable || u_mem_analysis_0.read_clock_enable
                                 || u_mem_analysis_1.write_clock_enable || u_mem_analysis_1.read_clock_enable))
            else $error("analysis_bank: delay line memory clocked in a frame hold, cycle %0d", cycle);
    end

endmodule
