// Reciprocal unit of the RLS engine
module reciprocal (
    input  logic        clock,
    input  logic        load,
    input  logic [35:0] divisor_next,
    input  logic        first,
    input  logic        step,
    output logic [16:0] quotient_next
);

    // The quotient floor(2^44 / D) has 17 bits because D > 2^27. The
    // remainder starts at 2^27 and is doubled once in the first cycle,
    // then quadrupled in each of the eight radix-4 steps.
    localparam logic [36:0] FIRST_REMAINDER = 37'd1 << 28;

    logic [35:0] divisor;
    logic [16:0] quotient;
    logic [37:0] divisor_triple;
    logic [35:0] remainder;

    // find the first quotient bit
    logic [36:0] first_difference;
    logic        first_bit;

    assign first_difference = FIRST_REMAINDER - {1'b0, divisor};
    assign first_bit        = !first_difference[36];

    // find two quotient bits a step
    logic [37:0] shifted;
    logic [38:0] minus_one;
    logic [38:0] minus_two;
    logic [38:0] minus_three;
    logic [1:0]  digit;
    logic [35:0] step_remainder;

    assign shifted     = {remainder, 2'b00};
    assign minus_one   = {1'b0, shifted} - {3'b000, divisor};
    assign minus_two   = {1'b0, shifted} - {2'b00, divisor, 1'b0};
    assign minus_three = {1'b0, shifted} - {1'b0, divisor_triple};

    always_comb begin
        if (!minus_three[38]) begin
            digit          = 2'd3;
            step_remainder = minus_three[35:0];
        end else if (!minus_two[38]) begin
            digit          = 2'd2;
            step_remainder = minus_two[35:0];
        end else if (!minus_one[38]) begin
            digit          = 2'd1;
            step_remainder = minus_one[35:0];
        end else begin
            digit          = 2'd0;
            step_remainder = shifted[35:0];
        end
    end

    logic unused_difference;

    assign unused_difference = ^{minus_one[37:36], minus_two[37:36], minus_three[37:36]};

    // shift in the quotient, also taken directly as an operand
    always_comb begin
        if (first) begin
            quotient_next = {16'd0, first_bit};
        end else if (step) begin
            quotient_next = {quotient[14:0], digit};
        end else begin
            quotient_next = quotient;
        end
    end

    always_ff @(posedge clock) begin
        if (load) begin
            divisor <= divisor_next;
        end
        if (first) begin
            divisor_triple <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
            remainder      <= first_bit ? first_difference[35:0] : FIRST_REMAINDER[35:0];
        end else if (step) begin
            remainder <= step_remainder;
        end
        quotient <= quotient_next;
    end

endmodule
