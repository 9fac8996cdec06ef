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

    // multiply in one stage
    always_ff @(posedge clock) begin
        for (int j = 0; j < 4; j++) begin
            product[j] <= $signed(a[j]) * $signed(b[j]);
        end
    end

endmodule
