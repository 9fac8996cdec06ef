// SRAM wrapper, 256 x 32, own read clock
module sram_256x32_dual_clock (
    input  logic        clock,
    input  logic        read_clock,
    input  logic        write_enable,
    input  logic [7:0]  write_address,
    input  logic [31:0] write_data,
    input  logic        read_enable,
    input  logic [7:0]  read_address,
    output logic [31:0] read_data
);

    logic [31:0] unused_port0_data;

    // port 0 writes only, port 1 reads only
    sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
        .clk0   (clock),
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

    // Check same-address access on the write clock. The read clock runs
    // alone only while the write clock is stopped.
    always_ff @(posedge clock) begin
        assert (!(write_enable && read_enable && write_address == read_address))
            else $error("sram_256x32_dual_clock %m: read and write of address %0d in one cycle", write_address);
    end

endmodule
