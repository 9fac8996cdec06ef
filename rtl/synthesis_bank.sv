// Synthesis polyphase filter bank
module synthesis_bank #(
    parameter int LANES           = 4,
    parameter int SHIFT_SYNTHESIS = 11
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        frame_run,
    input  logic        sweep,
    output logic [6:0]  coef_address [2],
    input  logic [15:0] coef_data    [2],
    output logic        u_read,
    output logic [1:0]  u_read_region,
    output logic [1:0]  u_read_channel,
    output logic [3:0]  u_read_index,
    input  logic [31:0] u_read_data,
    output logic        sample_valid,
    output logic [1:0]  sample_channel,
    output logic [31:0] sample_data
);

    // Only product bits from SHIFT_SYNTHESIS - 1 upward reach the rounded term.
    localparam int KEPT_WIDTH = 33 - SHIFT_SYNTHESIS;
    localparam int SUM_WIDTH  = KEPT_WIDTH + 1;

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

    // Count data blocks, m = T - 4, so the first block after the sweep is
    // m = -4 (12 modulo 16, region 2).
    logic [CYCLE_BITS-1:0] cycle;
    logic [3:0]            block;
    logic [1:0]            region;

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle  <= '0;
            block  <= 4'd12;
            region <= 2'd2;
        end else begin
            cycle <= cycle + CYCLE_BITS'(1);
            if (cycle == CYCLE_BITS'(BLOCK - 1) && !sweep) begin
                block  <= block + 4'd1;
                region <= (region == 2'd2) ? 2'd0 : region + 2'd1;
            end
        end
    end

    // Decode the slot of this cycle, position q = {upper, frame}. A group of
    // cycles takes one position of one channel, in four steps at four lanes
    // and in eight at two.
    logic [2:0] frame;
    logic       upper;
    logic [1:0] channel;
    logic [2:0] step;
    logic       group_first;
    logic [3:0] shifted_block;
    logic       even_bank;

    if (LANES == 4) begin : g_slot
        assign frame   = cycle[7:5];
        assign upper   = cycle[4];
        assign channel = cycle[3:2];
        assign step    = {1'b0, cycle[1:0]};
    end else begin : g_slot
        assign frame   = cycle[8:6];
        assign upper   = cycle[5];
        assign channel = cycle[4:3];
        assign step    = cycle[2:0];
    end

    assign group_first   = step == 3'd0;
    assign shifted_block = block + {3'b000, upper};
    assign even_bank     = shifted_block[1];

    // Address the accumulators, 8m + q + 16 l. At four lanes both banks are
    // read in every cycle, with l = {step, parity}, even taps on coefficient
    // port 0 and odd taps on port 1. At two lanes l = step, and one bank is
    // read in each cycle.
    logic [2:0] tap       [2];
    logic [2:0] index_high[2];

    if (LANES == 4) begin : g_index
        for (genvar k = 0; k < 2; k++) begin : g_bank
            assign tap[k]        = {step[1:0], 1'(k) ^ even_bank};
            assign index_high[k] = shifted_block[3:1] + tap[k];
        end

        assign coef_address[0] = {step[1:0], 1'b0, upper, frame};
        assign coef_address[1] = {step[1:0], 1'b1, upper, frame};
    end else begin : g_index
        assign tap[0]          = step;
        assign index_high[0]   = shifted_block[3:1] + tap[0];
        assign coef_address[0] = {step, upper, frame};
        assign coef_address[1] = '0;
    end

    // read the IFFT output mirrored, and rotated by eight in odd blocks
    logic [3:0] mirrored;

    assign mirrored = 4'd0 - {1'b0, frame};

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            u_read <= 1'b0;
        end else begin
            u_read <= !sweep && group_first;
        end
    end

    always_ff @(posedge bank_clock) begin
        u_read_region  <= region;
        u_read_channel <= channel;
        u_read_index   <= mirrored ^ {block[0] ^ upper, 3'b000};
    end

    // Carry each slot down the pipeline, stage n holding the slot of n cycles
    // ago. Both banks share the row (channel and index bits 3:0).
    logic       slot_valid    [1:5];
    logic       slot_final    [1:5];
    logic       slot_even_bank[1:5];
    logic [5:0] slot_row      [1:5];
    logic [1:0] slot_high     [1:5][2];

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            for (int n = 1; n <= 5; n++) begin
                slot_valid[n] <= 1'b0;
            end
        end else begin
            slot_valid[1] <= !sweep;
            for (int n = 2; n <= 5; n++) begin
                slot_valid[n] <= slot_valid[n-1];
            end
        end
    end

    always_ff @(posedge bank_clock) begin
        slot_final[1]     <= group_first && !upper;
        slot_even_bank[1] <= even_bank;
        slot_row[1]       <= {channel, shifted_block[0], frame};
        for (int n = 2; n <= 5; n++) begin
            slot_final[n]     <= slot_final[n-1];
            slot_even_bank[n] <= slot_even_bank[n-1];
            slot_row[n]       <= slot_row[n-1];
        end
    end

    // Read each coefficient in its slot's own cycle, so that a write between
    // frames never reaches the last slots of the frame before. The first
    // stages span the distance from the store, and the operand waits for the
    // IFFT sample.
    logic signed [15:0] coefficient_stage[0:3][2];

    // Hold the IFFT sample for the cycles of its group. It arrives two
    // cycles after the read, from the capture register beside the buffer.
    logic [31:0] u_value;

    always_ff @(posedge bank_clock) begin
        if (step == 3'd3) begin
            u_value <= u_read_data;
        end
    end

    // instantiate the accumulator banks
    logic        write_valid;
    logic [7:0]  read_address [2];
    logic [31:0] read_data    [2];
    logic        read_enable  [2];
    logic [5:0]  write_row;
    logic [1:0]  write_high   [2];
    logic [31:0] write_word   [2];
    logic        write_enable [2];
    logic [7:0]  write_address[2];
    logic [31:0] write_data   [2];

    sram_256x32 u_mem_synthesis_0 (
        .clock        (clock),
        .test_enable  (scan_en),
        .write_run    (gate_enable),
        .write_enable (write_enable[0]),
        .write_address(write_address[0]),
        .write_data   (write_data[0]),
        .read_run     (gate_enable),
        .read_enable  (read_enable[0]),
        .read_address (read_address[0]),
        .read_data    (read_data[0])
    );

    sram_256x32 u_mem_synthesis_1 (
        .clock        (clock),
        .test_enable  (scan_en),
        .write_run    (gate_enable),
        .write_enable (write_enable[1]),
        .write_address(write_address[1]),
        .write_data   (write_data[1]),
        .read_run     (gate_enable),
        .read_enable  (read_enable[1]),
        .read_address (read_address[1]),
        .read_data    (read_data[1])
    );

    // capture beside the macros
    logic [31:0] word_capture[2];

    always_ff @(posedge bank_clock) begin
        for (int k = 0; k < 2; k++) begin
            word_capture[k] <= read_data[k];
        end
    end

    // multiply and add the rounded term
    logic signed [31:0]           full_real   [2];
    logic signed [31:0]           full_imag   [2];
    logic signed [KEPT_WIDTH-1:0] product_real[2];
    logic signed [KEPT_WIDTH-1:0] product_imag[2];
    logic [15:0]                  sum_real    [2];
    logic [15:0]                  sum_imag    [2];
    logic [31:0]                  sum_word    [2];

    function automatic logic [15:0] accumulate(input logic [15:0] word, input logic [KEPT_WIDTH-1:0] product);
        logic signed [SUM_WIDTH-1:0] total;
        total = SUM_WIDTH'($signed(word)) + SUM_WIDTH'($signed(product[KEPT_WIDTH-1:1])) + SUM_WIDTH'(product[0]);
        if (total > SUM_WIDTH'(32767)) begin
            return 16'h7fff;
        end
        if (total < -SUM_WIDTH'(32768)) begin
            return 16'h8000;
        end
        return total[15:0];
    endfunction

    if (LANES == 4) begin : g_lanes
        // carry the rows of both banks
        always_ff @(posedge bank_clock) begin
            slot_high[1][0] <= index_high[0][2:1];
            slot_high[1][1] <= index_high[1][2:1];
            for (int n = 2; n <= 5; n++) begin
                slot_high[n] <= slot_high[n-1];
            end
        end

        always_ff @(posedge bank_clock) begin
            for (int k = 0; k < 2; k++) begin
                coefficient_stage[0][k] <= coef_data[k];
                coefficient_stage[1][k] <= coefficient_stage[0][1'(k) ^ slot_even_bank[1]];
                coefficient_stage[2][k] <= coefficient_stage[1][k];
                coefficient_stage[3][k] <= coefficient_stage[2][k];
            end
        end

        for (genvar k = 0; k < 2; k++) begin : g_port
            assign read_enable[k]   = slot_valid[3];
            assign read_address[k]  = {slot_row[3][5:4], slot_high[3][k], slot_row[3][3:0]};
            assign write_enable[k]  = sweep || write_valid;
            assign write_address[k] = sweep ? cycle : {write_row[5:4], write_high[k], write_row[3:0]};
            assign write_data[k]    = sweep ? '0 : write_word[k];
        end

        // one multiplier pair behind each bank
        for (genvar k = 0; k < 2; k++) begin : g_product
            assign full_real[k] = $signed(u_value[15:0]) * coefficient_stage[3][k];
            assign full_imag[k] = $signed(u_value[31:16]) * coefficient_stage[3][k];
            assign sum_real[k]  = accumulate(word_capture[k][15:0], product_real[k]);
            assign sum_imag[k]  = accumulate(word_capture[k][31:16], product_imag[k]);
            assign sum_word[k]  = {sum_imag[k], sum_real[k]};
        end

        always_ff @(posedge bank_clock) begin
            for (int k = 0; k < 2; k++) begin
                product_real[k] <= full_real[k][31:SHIFT_SYNTHESIS-1];
                product_imag[k] <= full_imag[k][31:SHIFT_SYNTHESIS-1];
            end
        end

        // Write back, and clear the word that took its last term. That word
        // is the channel's output sample, always on the even-tap bank.
        logic final_word[2];

        for (genvar k = 0; k < 2; k++) begin : g_final
            assign final_word[k] = slot_final[5] && slot_even_bank[5] == 1'(k);
        end

        always_ff @(posedge bank_clock) begin
            write_row <= slot_row[5];
            for (int k = 0; k < 2; k++) begin
                write_high[k] <= slot_high[5][k];
                write_word[k] <= final_word[k] ? '0 : sum_word[k];
            end
            sample_channel <= slot_row[5][5:4];
            sample_data    <= slot_even_bank[5] ? sum_word[1] : sum_word[0];
        end
    end else begin : g_lanes
        // Find the bank of a slot's tap l = step from the bank of its even
        // taps. Stages 3 and 5 hold slots an odd number of cycles old, whose
        // step has the other parity than the step of this cycle.
        logic read_bank;
        logic word_bank;
        logic write_bank;

        assign read_bank = slot_even_bank[3] ^ ~step[0];
        assign word_bank = slot_even_bank[5] ^ ~step[0];

        always_ff @(posedge bank_clock) begin
            slot_high[1][0] <= index_high[0][2:1];
            for (int n = 2; n <= 5; n++) begin
                slot_high[n][0] <= slot_high[n-1][0];
            end
        end

        always_ff @(posedge bank_clock) begin
            coefficient_stage[0][0] <= coef_data[0];
            for (int n = 1; n <= 3; n++) begin
                coefficient_stage[n][0] <= coefficient_stage[n-1][0];
            end
        end

        for (genvar k = 0; k < 2; k++) begin : g_port
            assign read_enable[k]   = slot_valid[3] && read_bank == 1'(k);
            assign read_address[k]  = {slot_row[3][5:4], slot_high[3][0], slot_row[3][3:0]};
            assign write_enable[k]  = sweep || (write_valid && write_bank == 1'(k));
            assign write_address[k] = sweep ? cycle[7:0] : {write_row[5:4], write_high[0], write_row[3:0]};
            assign write_data[k]    = sweep ? '0 : write_word[0];
        end

        // one multiplier pair on the bank of the slot
        logic [31:0] lane_word;

        assign lane_word    = word_bank ? word_capture[1] : word_capture[0];
        assign full_real[0] = $signed(u_value[15:0]) * coefficient_stage[3][0];
        assign full_imag[0] = $signed(u_value[31:16]) * coefficient_stage[3][0];
        assign sum_real[0]  = accumulate(lane_word[15:0], product_real[0]);
        assign sum_imag[0]  = accumulate(lane_word[31:16], product_imag[0]);
        assign sum_word[0]  = {sum_imag[0], sum_real[0]};

        always_ff @(posedge bank_clock) begin
            product_real[0] <= full_real[0][31:SHIFT_SYNTHESIS-1];
            product_imag[0] <= full_imag[0][31:SHIFT_SYNTHESIS-1];
        end

        // write back, and clear the word that took its last term
        always_ff @(posedge bank_clock) begin
            write_row      <= slot_row[5];
            write_high[0]  <= slot_high[5][0];
            write_bank     <= word_bank;
            write_word[0]  <= slot_final[5] ? '0 : sum_word[0];
            sample_channel <= slot_row[5][5:4];
            sample_data    <= sum_word[0];
        end
    end

    always_ff @(posedge bank_clock or negedge reset_n) begin
        if (!reset_n) begin
            write_valid  <= 1'b0;
            sample_valid <= 1'b0;
        end else begin
            write_valid  <= slot_valid[5];
            sample_valid <= slot_valid[5] && slot_final[5];
        end
    end

    // check the alignment of the IFFT reads
    always_ff @(posedge bank_clock) begin
        if (reset_n) begin
            assert (!u_read || step == 3'd1)
                else $error("synthesis_bank: IFFT read in cycle %0d", cycle);
        end
    end

    // macro clocks stop in a frame hold
    always_ff @(posedge clock) begin
        assert (gate_enable || !(u_mem_synthesis_0.write_clock_enable || u_mem_synthesis_0.read_clock_enable
                                 || u_mem_synthesis_1.write_clock_enable || u_mem_synthesis_1.read_clock_enable))
            else $error("synthesis_bank: delay line memory clocked in a frame hold, cycle %0d", cycle);
    end

endmodule
