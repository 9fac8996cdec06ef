// SRAM wrapper, 256 x 32
module sram_256x32 (
    input  logic        clock,
    input  logic        test_enable,
    input  logic        write_run,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_run,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] unused_port0_data;

    // Gate each port on its own select, so that its clock pin pulses only in
    // the cycles that access it. The run input carries the unit's frame hold.
    logic write_clock_enable;
    logic read_clock_enable;
    logic write_clock;
    logic read_clock;

    assign write_clock_enable = write_enable & write_run;
    assign read_clock_enable  = read_enable & read_run;

    clock_gate u_write_gate (
        .clock_in    (clock),
        .enable      (write_clock_enable),
        .test_enable (test_enable),
        .clock_out   (write_clock)
    );

    clock_gate u_read_gate (
        .clock_in    (clock),
        .enable      (read_clock_enable),
        .test_enable (test_enable),
        .clock_out   (read_clock)
    );

    // port 0 writes only, port 1 reads only
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (write_clock),
        .csb0   (~write_enable),
        .web0   (1'b0),
        .wmask0 (4'hf),
        .addr0  (write_address),
        .din0   (write_data),
        .dout0  (unused_port0_data),
        .clk1   (read_clock),
        .csb1   (~read_enable),
        .addr1  (read_address),
        .dout1  (read_data)
    );

    // same-address read and write
    always_ff @(posedge clock) begin
        assert (!(write_clock_enable && read_clock_enable && write_address == read_address))
            else $error("sram_256x32 %m: read and write of address %0d in one cycle", write_address);
    end

    // Check each macro clock edge against its port select. A gate that opens
    // without the select changes only power, which no bench output shows.
    always_ff @(posedge write_clock) begin
        assert (write_enable || test_enable)
            else $error("sram_256x32 %m: write clock edge without the write select");
    end

    always_ff @(posedge read_clock) begin
        assert (read_enable || test_enable)
            else $error("sram_256x32 %m: read clock edge without the read select");
    end

endmodule
