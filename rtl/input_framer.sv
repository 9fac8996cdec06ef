// Input framer
module input_framer (
    input  logic        clock,
    input  logic        reset_n,
    input  logic [31:0] s_axis_tdata,
    input  logic [2:0]  s_axis_tuser,
    input  logic        s_axis_tlast,
    input  logic        s_axis_tvalid,
    output logic        s_axis_tready,
    output logic [35:0] beat,
    output logic        beat_valid,
    input  logic        fifo_ready
);

    logic transfer;
    logic control;
    logic first_channel;
    logic aligned;

    // The ready register sits in the FIFO, where either reset clears it at once.
    assign s_axis_tready = fifo_ready;

    assign transfer      = s_axis_tvalid & fifo_ready;
    assign control       = s_axis_tuser[2];
    assign first_channel = ~control & (s_axis_tuser[1:0] == 2'd0);

    // drop samples until channel 0
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            aligned    <= 1'b0;
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= transfer & (control | aligned | first_channel);
            if (transfer && first_channel) begin
                aligned <= 1'b1;
            end
        end
    end

    // Clear tlast on sample beats. A sample beat with tlast set is the FIFO's
    // reset marker and must not come from the port.
    always_ff @(posedge clock) begin
        beat <= {s_axis_tuser, s_axis_tlast & control, s_axis_tdata};
    end

endmodule
