// Four-lane speed grade testbench

module subband_equalizer_four_lane_tb;

    // The design takes its lane count from the design file's define
    subband_equalizer_tb #(
        .LANES (4)
    ) bench ();

endmodule
