// Radix-4 16-point FFT engine
module fft16_engine #(
    parameter bit INVERSE = 1'b0
) (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        run,
    input  logic [7:0]  cycle,
    input  logic        odd_block,
    input  logic [31:0] read_data,
    output logic        read_enable,
    output logic [1:0]  read_channel,
    output logic [3:0]  read_index,
    output logic        write_enable,
    output logic [1:0]  write_channel,
    output logic [3:0]  write_index,
    output logic [31:0] write_data
);

    // schedule offsets, in cycles after the first read
    localparam logic [7:0] FIRST_READ   = 8'd12;
    localparam logic [7:0] COLLECT      = 8'd2;
    localparam logic [7:0] FIRST_STAGE  = 8'd9;
    localparam logic [7:0] STORE        = 8'd12;
    localparam logic [7:0] SECOND_STAGE = 8'd38;
    localparam logic [7:0] MODULATE     = 8'd39;
    localparam logic [7:0] WRITE        = 8'd40;
    localparam logic [7:0] LAST_EDGE    = 8'd165;

    logic [7:0] step;
    logic [7:0] collect_step;
    logic [7:0] first_step;
    logic [7:0] store_step;
    logic [7:0] second_step;
    logic [7:0] modulate_step;
    logic [7:0] write_step;

    assign step          = cycle - FIRST_READ;
    assign collect_step  = step - COLLECT;
    assign first_step    = step - FIRST_STAGE;
    assign store_step    = step - STORE;
    assign second_step   = step - SECOND_STAGE;
    assign modulate_step = step - MODULATE;
    assign write_step    = step - WRITE;

    // clock the engine only while a transform is in flight
    logic engine_enable;
    logic engine_clock;

    assign engine_enable = run && step >= COLLECT && step <= LAST_EDGE;

    clock_gate u_engine_gate (
        .clock_in    (clock),
        .enable      (engine_enable),
        .test_enable (scan_en),
        .clock_out   (engine_clock)
    );

    // read 4 channels x 16 words, n2-major, on even steps 0 to 126
    assign read_enable  = !step[7] && !step[0];
    assign read_channel = step[6:5];
    assign read_index   = {step[2:1], step[4:3]};

    // collect the four words of a first-stage group
    logic        collect_valid;
    logic [1:0]  collect_slot;
    logic [31:0] pending [3];
    logic [31:0] group   [4];

    assign collect_valid = !collect_step[7] && !collect_step[0];
    assign collect_slot  = collect_step[2:1];

    always_ff @(posedge engine_clock) begin
        for (int n = 0; n < 3; n++) begin
            if (collect_valid && collect_slot == 2'(n)) begin
                pending[n] <= read_data;
            end
        end
        if (collect_valid && collect_slot == 2'd3) begin
            group[0] <= pending[0];
            group[1] <= pending[1];
            group[2] <= pending[2];
            group[3] <= read_data;
        end
    end

    // Share the butterfly. The first stage takes odd steps and the second
    // stage even steps, so both run at one bin every other cycle.
    logic [1:0]  second_bin;
    logic        second_transposed;
    logic [31:0] transpose [4][4];
    logic [31:0] butterfly_operand [4];
    logic [1:0]  butterfly_bin;
    logic [31:0] butterfly_result;

    assign second_bin        = second_step[4:3];
    assign second_transposed = second_step[5];

    always_comb begin
        for (int n = 0; n < 4; n++) begin
            if (step[0]) begin
                butterfly_operand[n] = group[n];
            end else if (second_transposed) begin
                butterfly_operand[n] = transpose[second_bin][n];
            end else begin
                butterfly_operand[n] = transpose[n][second_bin];
            end
        end
    end

    assign butterfly_bin = step[0] ? first_step[2:1] : second_step[2:1];

    fft_butterfly #(
        .INVERSE (INVERSE)
    ) u_butterfly (
        .operand (butterfly_operand),
        .bin     (butterfly_bin),
        .result  (butterfly_result)
    );

    logic [31:0] first_result;
    logic [31:0] second_result;

    always_ff @(posedge engine_clock) begin
        if (step[0]) begin
            first_result <= butterfly_result;
        end
        second_result <= butterfly_result;
    end

    // load the twiddle operands as (re, im) on odd steps and (im, re) on even steps
    logic [15:0] table_real;
    logic [15:0] table_imag;
    logic [15:0] twiddle_first;
    logic [15:0] twiddle_second;

    fft_twiddle_table u_twiddle_table (
        .stride    (first_step[4:3]),
        .bin       (first_step[2:1]),
        .real_part (table_real),
        .imag_part (table_imag)
    );

    always_ff @(posedge engine_clock) begin
        twiddle_first  <= step[0] ? table_real : table_imag;
        twiddle_second <= step[0] ? table_imag : table_real;
    end

    // twiddle products
    logic signed [31:0] product_first;
    logic signed [31:0] product_second;

    always_ff @(posedge engine_clock) begin
        product_first  <= signed'(first_result[15:0]) * signed'(twiddle_first);
        product_second <= signed'(first_result[31:16]) * signed'(twiddle_second);
    end

    // Sum the products, the real part on odd steps and the imaginary part on
    // even steps. The inverse uses the conjugate twiddle, whose imaginary part
    // can be +32768, so it changes the signs here instead of the table.
    logic        negate_first;
    logic        negate_second;
    logic [32:0] addend_first;
    logic [32:0] addend_second;
    logic [32:0] twiddle_carry;
    logic [32:0] twiddle_sum;
    logic [15:0] twiddle_word;
    logic [15:0] twiddle_real;

    assign negate_first  = INVERSE && !step[0];
    assign negate_second = !INVERSE && step[0];
    assign addend_first  = 33'(product_first) ^ {33{negate_first}};
    assign addend_second = 33'(product_second) ^ {33{negate_second}};
    assign twiddle_carry = {18'd0, 1'b1, 13'd0, negate_first || negate_second};
    assign twiddle_sum   = addend_first + addend_second + twiddle_carry;
    assign twiddle_word  = saturate(twiddle_sum[32:15]);

    always_ff @(posedge engine_clock) begin
        twiddle_real <= twiddle_word;
    end

    // store t[n2][k1] row-wise for even channels and column-wise for odd ones
    logic       store_valid;
    logic [1:0] store_row;
    logic [1:0] store_column;

    assign store_valid  = !store_step[7] && !store_step[0];
    assign store_row    = store_step[5] ? store_step[2:1] : store_step[4:3];
    assign store_column = store_step[5] ? store_step[4:3] : store_step[2:1];

    always_ff @(posedge engine_clock) begin
        if (store_valid) begin
            transpose[store_row][store_column] <= {twiddle_word, twiddle_real};
        end
    end

    // Negate odd bins of odd blocks. An odd bin never reaches -32768, because
    // its first second-stage term passes W[0] and is at least -32766, so the
    // negation needs no saturation.
    logic odd_bin;
    logic modulate_valid;

    assign odd_bin        = modulate_step[3];
    assign modulate_valid = !modulate_step[7] && !modulate_step[0];

    always_ff @(posedge engine_clock) begin
        if (odd_block && odd_bin) begin
            write_data <= {16'(0 - second_result[31:16]), 16'(0 - second_result[15:0])};
        end else begin
            write_data <= second_result;
        end
    end

    always_ff @(posedge engine_clock) begin
        assert (!(modulate_valid && odd_block && odd_bin
                  && (second_result[31:16] == 16'h8000 || second_result[15:0] == 16'h8000)))
            else $error("fft16_engine: odd bin at -32768 in step %0d", step);
    end

    // write bins k1 + 4 k2, k1-major, on even steps 40 to 166
    assign write_enable  = !write_step[7] && !write_step[0];
    assign write_channel = write_step[6:5];
    assign write_index   = {write_step[2:1], write_step[4:3]};

    logic unused_bits;

    assign unused_bits = ^{collect_step[6:3], first_step[7:5], first_step[0], store_step[6],
                           second_step[7:6], second_step[0], modulate_step[6:4],
                           modulate_step[2:1], twiddle_sum[14:0]};

    function automatic logic [15:0] saturate(input logic [17:0] value);
        if (value[17:15] != 3'b000 && value[17:15] != 3'b111) begin
            return value[17] ? 16'h8000 : 16'h7fff;
        end
        return value[15:0];
    endfunction

endmodule
