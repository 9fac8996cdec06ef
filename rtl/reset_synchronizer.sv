// Reset synchronizer
module reset_synchronizer (
    input  logic clock,
    input  logic reset_n_in,
    input  logic test_mode,
    output logic reset_n_out
);

    logic stage1;
    logic stage2;

    // assert at once, release after two edges
    always_ff @(posedge clock or negedge reset_n_in) begin
        if (!reset_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // pass the pin through in test mode
    assign reset_n_out = test_mode ? reset_n_in : stage2;

endmodule
