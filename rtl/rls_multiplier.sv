// Shared complex multiplier of the RLS engine
module rls_multiplier (
    input  logic             clock,
    input  logic             load,
    input  logic [3:0][17:0] a_next,
    input  logic [3:0][17:0] b_next,
    output logic [3:0][35:0] product
);

    logic [3:0][17:0] a;
    logic [3:0][17:0] b;

    // hold the operands
    always_ff @(posedge clock) begin
        if (load) begin
            a <= a_next;
            b <= b_next;
        end
    end

    // Multiply in one stage, in the cycle after each operand load. The
    // product then holds until the next load, as it would if it ran.
    logic product_load;

    always_ff @(posedge clock) begin
        product_load <= load;
    end

    always_ff @(posedge clock) begin
        if (product_load) begin
            for (int j = 0; j < 4; j++) begin
                product[j] <= $signed(a[j]) * $signed(b[j]);
            end
        end
    end

endmodule
