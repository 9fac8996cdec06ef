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
    logic [7:0] cycle;
    logic [3:0] block;
    logic [1:0] region;
    logic [1:0] previous_region;

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle  <= '0;
            block  <= '0;
            region <= '0;
        end else begin
            cycle <= cycle + 8'd1;
            if (cycle == 8'd255 && !sweep) begin
                block  <= block + 4'd1;
                region <= (region == 2'd2) ? 2'd0 : region + 2'd1;
            end
        end
    end

    assign previous_region = (region == 2'd0) ? 2'd2 : region - 2'd1;

    // decode the slot of this cycle
    logic [2:0] frame;
    logic       second_branch;
    logic [1:0] channel;
    logic [1:0] pair;
    logic [3:0] branch;

    assign frame         = cycle[7:5];
    assign second_branch = cycle[4];
    assign channel       = cycle[3:2];
    assign pair          = cycle[1:0];
    assign branch        = ~{frame, second_branch};

    // Find the sample index of the branch's newest tap, 8T - 1 - p. Even
    // taps lie in bank newest[4] and odd taps in the other bank.
    logic [6:0] newest;
    logic       even_bank;

    assign newest    = {block, 3'b000} + {3'b000, frame, second_branch} - 7'd16;
    assign even_bank = newest[4];

    // address the delay lines, oldest taps first
    logic [2:0] tap       [2];
    logic [2:0] index_high[2];
    logic [7:0] read_address[2];

    for (genvar k = 0; k < 2; k++) begin : g_read_address
        assign tap[k]          = {~pair, 1'(k) ^ even_bank};
        assign index_high[k]   = newest[6:4] - tap[k];
        assign read_address[k] = {channel, index_high[k][2:1], newest[3:0]};
    end

    // read even taps on port 0 and odd taps on port 1
    assign coef_address[0] = {~pair, 1'b0, branch};
    assign coef_address[1] = {~pair, 1'b1, branch};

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
    // reads the oldest taps, which these words replace, in cycles 0 to 12.
    logic        sample_write;
    logic [7:0]  write_address;
    logic [31:0] write_data;
    logic        write_enable[2];

    assign sample_write  = !sweep && cycle[4:2] == 3'd7;
    assign write_address = sweep ? cycle : {pair, block[3:2], block[0], frame};
    assign write_data    = sweep ? '0 : samples[pair];

    // instantiate the delay-line banks
    logic [31:0] read_data[2];

    assign write_enable[0] = sweep || (sample_write && !block[1]);
    assign write_enable[1] = sweep || (sample_write && block[1]);

    sram_256x32 u_mem_analysis_0 (
        .clock        (bank_clock),
        .write_enable (write_enable[0]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_enable  (!sweep),
        .read_address (read_address[0]),
        .read_data    (read_data[0])
    );

    sram_256x32 u_mem_analysis_1 (
        .clock        (bank_clock),
        .write_enable (write_enable[1]),
        .write_address(write_address),
        .write_data   (write_data),
        .read_enable  (!sweep),
        .read_address (read_address[1]),
        .read_data    (read_data[1])
    );

    // Read each coefficient in its slot's own cycle and delay it to meet the
    // sample, so that a write between frames never reaches the last slots of
    // the frame before. One multiplier pair sits behind each bank.
    logic [31:0]        sample_capture    [2];
    logic signed [15:0] coefficient_read  [2];
    logic signed [15:0] coefficient_lane  [2];
    logic signed [31:0] product_real      [2];
    logic signed [31:0] product_imag      [2];

    always_ff @(posedge bank_clock) begin
        for (int k = 0; k < 2; k++) begin
            sample_capture[k]   <= read_data[k];
            coefficient_read[k] <= coef_data[1'(k) ^ even_bank];
            coefficient_lane[k] <= coefficient_read[k];
            product_real[k]     <= $signed(sample_capture[k][15:0]) * coefficient_lane[k];
            product_imag[k]     <= $signed(sample_capture[k][31:16]) * coefficient_lane[k];
        end
    end

    // accumulate four cycles per branch and channel
    logic                        group_first;
    logic signed [SUM_WIDTH-1:0] sum_real;
    logic signed [SUM_WIDTH-1:0] sum_imag;
    logic signed [SUM_WIDTH-1:0] base_real;
    logic signed [SUM_WIDTH-1:0] base_imag;

    assign group_first = cycle[1:0] == 2'd3;
    assign base_real   = group_first ? '0 : sum_real;
    assign base_imag   = group_first ? '0 : sum_imag;

    always_ff @(posedge bank_clock) begin
        sum_real <= base_real + SUM_WIDTH'(product_real[0]) + SUM_WIDTH'(product_real[1]);
        sum_imag <= base_imag + SUM_WIDTH'(product_imag[0]) + SUM_WIDTH'(product_imag[1]);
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
    logic [5:0] finished;

    assign finished = cycle[7:2] - 6'd1;

    always_ff @(posedge bank_clock) begin
        if (cycle[1:0] == 2'd3) begin
            branch_data    <= {value_imag, value_real};
            branch_channel <= finished[1:0];
            branch_index   <= ~finished[5:2];
            branch_region  <= (cycle[7:2] == 6'd0) ? previous_region : region;
        end
    end

    // Raise the write one cycle after the data, in an odd cycle. The groups
    // that drain in the first cycles after the sweep carry no data.
    logic primed;

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            primed       <= 1'b0;
            branch_write <= 1'b0;
        end else begin
            if (!sweep && cycle[2:0] == 3'd7) begin
                primed <= 1'b1;
            end
            branch_write <= primed && cycle[1:0] == 2'd0;
        end
    end

    // check the frame alignment
    always_ff @(posedge bank_clock) begin
        if (reset_n) begin
            assert (!frame_start || cycle[4:0] == 5'd0)
                else $error("analysis_bank: frame start at cycle %0d", cycle);
            assert (LANES == 4)
                else $error("analysis_bank: only four lanes are built");
        end
    end

endmodule
