// FFT twiddle table
module fft_twiddle_table (
    input  logic [1:0]  stride,
    input  logic [1:0]  bin,
    output logic [15:0] real_part,
    output logic [15:0] imag_part
);

    // W[e] = 32768 exp(-j 2 pi e / 16), rounded, real part capped at 32767
    localparam logic [15:0] W0_REAL = 16'sd32767;
    localparam logic [15:0] W0_IMAG = 16'sd0;
    localparam logic [15:0] W1_REAL = 16'sd30274;
    localparam logic [15:0] W1_IMAG = -16'sd12540;
    localparam logic [15:0] W2_REAL = 16'sd23170;
    localparam logic [15:0] W2_IMAG = -16'sd23170;
    localparam logic [15:0] W3_REAL = 16'sd12540;
    localparam logic [15:0] W3_IMAG = -16'sd30274;
    localparam logic [15:0] W4_REAL = 16'sd0;
    localparam logic [15:0] W4_IMAG = -16'sd32768;
    localparam logic [15:0] W6_REAL = -16'sd23170;
    localparam logic [15:0] W6_IMAG = -16'sd23170;
    localparam logic [15:0] W9_REAL = -16'sd30274;
    localparam logic [15:0] W9_IMAG = 16'sd12540;

    // select W[stride * bin]
    always_comb begin
        unique case ({stride, bin})
            4'b01_01: begin
                real_part = W1_REAL;
                imag_part = W1_IMAG;
            end
            4'b01_10,
            4'b10_01: begin
                real_part = W2_REAL;
                imag_part = W2_IMAG;
            end
            4'b01_11,
            4'b11_01: begin
                real_part = W3_REAL;
                imag_part = W3_IMAG;
            end
            4'b10_10: begin
                real_part = W4_REAL;
                imag_part = W4_IMAG;
            end
            4'b10_11,
            4'b11_10: begin
                real_part = W6_REAL;
                imag_part = W6_IMAG;
            end
            4'b11_11: begin
                real_part = W9_REAL;
                imag_part = W9_IMAG;
            end
            default: begin
                real_part = W0_REAL;
                imag_part = W0_IMAG;
            end
        endcase
    end

endmodule
