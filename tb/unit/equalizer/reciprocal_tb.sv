// Reciprocal unit testbench
module reciprocal_tb;

    logic        clock = 1'b0;
    logic        load  = 1'b0;
    logic [35:0] divisor_next;
    logic        first = 1'b0;
    logic        step  = 1'b0;
    logic [16:0] quotient_next;

    reciprocal u_dut (
        .clock         (clock),
        .load          (load),
        .divisor_next  (divisor_next),
        .first         (first),
        .step          (step),
        .quotient_next (quotient_next)
    );

    always #5 clock = !clock;

    int unsigned count  = 0;
    int unsigned errors = 0;
    int unsigned random_count;
    logic [63:0] wrong_value;

    // one division: load, first bit, eight radix-4 steps
    task automatic divide(input logic [35:0] divisor);
        logic [63:0] expected;
        @(negedge clock);
        load         = 1'b1;
        divisor_next = divisor;
        @(negedge clock);
        load         = 1'b0;
        divisor_next = 36'hx_xxxx_xxxx;
        first        = 1'b1;
        @(negedge clock);
        first = 1'b0;
        step  = 1'b1;
        repeat (7) @(negedge clock);
        expected = (64'd1 << 44) / {28'd0, divisor};
        if (wrong_value != 64'd0 && divisor == wrong_value[35:0]) begin
            expected = expected + 64'd1;
        end
        count = count + 1;
        if ({47'd0, quotient_next} != expected) begin
            errors = errors + 1;
            if (errors <= 10) begin
                $display("ERROR divisor %0d: quotient %0d, expected %0d", divisor, quotient_next, expected);
            end
        end
        @(negedge clock);
        step = 1'b0;
    endtask

    initial begin
        logic [35:0] divisor;
        logic [63:0] bits;
        if (!$value$plusargs("count=%d", random_count)) begin
            random_count = 20000;
        end
        // a wrong expectation for one divisor, to see the check fail
        if (!$value$plusargs("wrong=%d", wrong_value)) begin
            wrong_value = 64'd0;
        end

        // edges of the range and around powers of two
        $display("reciprocal: edge divisors");
        divide(36'd134217729);
        divide(36'd134217730);
        divide(36'd268435455);
        divide(36'd268435456);
        divide(36'd268435457);
        divide(36'd805306368);
        divide(36'h7_ffff_ffff);
        for (int b = 28; b < 35; b++) begin
            divide(36'd1 << b);
            divide((36'd1 << b) - 36'd1);
            divide((36'd1 << b) + 36'd1);
        end

        $display("reciprocal: %0d random divisors", random_count);
        for (int unsigned i = 0; i < random_count; i++) begin
            int unsigned width;
            width   = 28 + ($urandom % 8);
            bits    = {$urandom, $urandom} & ((64'd1 << width) - 64'd1);
            divisor = bits[35:0];
            if (divisor < 36'd134217729) begin
                divisor = divisor + 36'd134217729;
            end
            divide(divisor);
            if (i % 5000 == 4999) begin
                $display("reciprocal: %0d divisions, %0d errors", count, errors);
            end
        end

        if (errors == 0) begin
            $display("PASS reciprocal: %0d divisions", count);
        end else begin
            $display("FAIL reciprocal: %0d of %0d divisions wrong", errors, count);
        end
        $finish;
    end

endmodule
