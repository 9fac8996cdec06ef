// Clock gate
module clock_gate (
    input  logic clock_in,
    input  logic enable,
    input  logic test_enable,
    output logic clock_out
);

    sky130_fd_sc_hd__sdlclkp_4 u_cell (
        .CLK  (clock_in),
        .GATE (enable),
        .SCE  (test_enable),
        .GCLK (clock_out)
    );

endmodule
