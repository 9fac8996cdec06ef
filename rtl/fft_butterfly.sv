// Radix-4 butterfly, one output bin
module fft_butterfly #(
    parameter bit INVERSE = 1'b0
) (
    input  logic [31:0] operand [4],
    input  logic [1:0]  bin,
    output logic [31:0] result
);

    logic [1:0]  turns       [4];
    logic [15:0] real_source [4];
    logic [15:0] imag_source [4];
    logic [3:0]  real_negate;
    logic [3:0]  imag_negate;
    logic [15:0] real_term   [4];
    logic [15:0] imag_term   [4];
    logic [18:0] real_carry;
    logic [18:0] imag_carry;
    logic [18:0] real_sum;
    logic [18:0] imag_sum;

    // rotate operand n by (-j)^(n bin), or (+j)^(n bin) for the inverse
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            if (INVERSE) begin
                turns[n] = 2'(0 - n * int'(bin));
            end else begin
                turns[n] = 2'(n * int'(bin));
            end
            real_source[n] = turns[n][0] ? operand[n][31:16] : operand[n][15:0];
            imag_source[n] = turns[n][0] ? operand[n][15:0] : operand[n][31:16];
            real_negate[n] = turns[n][1];
            imag_negate[n] = turns[n][1] ^ turns[n][0];
        end
    end

    // Negate by inversion and add the ones with the rounding constant, so the
    // four terms stay 16 bits wide and -32768 needs no 17th bit.
    always_comb begin
        for (int n = 0; n < 4; n++) begin
            real_term[n] = real_source[n] ^ {16{real_negate[n]}};
            imag_term[n] = imag_source[n] ^ {16{imag_negate[n]}};
        end
        real_carry = 19'd2 + 19'(real_negate[1]) + 19'(real_negate[2]) + 19'(real_negate[3]);
        imag_carry = 19'd2 + 19'(imag_negate[1]) + 19'(imag_negate[2]) + 19'(imag_negate[3]);
    end

    // sum, round by 2 bits and saturate
    always_comb begin
        real_sum = 19'(signed'(real_term[0])) + 19'(signed'(real_term[1]))
                 + 19'(signed'(real_term[2])) + 19'(signed'(real_term[3])) + real_carry;
        imag_sum = 19'(signed'(imag_term[0])) + 19'(signed'(imag_term[1]))
                 + 19'(signed'(imag_term[2])) + 19'(signed'(imag_term[3])) + imag_carry;
    end

    assign result = {saturate(imag_sum[18:2]), saturate(real_sum[18:2])};

    logic unused_bits;

    assign unused_bits = ^{real_sum[1:0], imag_sum[1:0]};

    function automatic logic [15:0] saturate(input logic [16:0] value);
        if (value[16] != value[15]) begin
            return value[16] ? 16'h8000 : 16'h7fff;
        end
        return value[15:0];
    endfunction

endmodule
