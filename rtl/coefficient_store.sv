// Prototype coefficient store
module coefficient_store #(
    parameter int LANES = 4
) (
    input  logic        clock,
    input  logic        scan_en,
    input  logic        sweep,
    input  logic        frame_run,
    input  logic        write_enable,
    input  logic [6:0]  write_address,
    input  logic [15:0] write_data,
    input  logic [6:0]  analysis_address [2],
    output logic [15:0] analysis_data    [2],
    input  logic [6:0]  synthesis_address[2],
    output logic [15:0] synthesis_data   [2]
);

    // clock the store for writes and the sweep only
    logic sweep_cycle;
    logic clock_enable;
    logic store_clock;

    assign sweep_cycle  = sweep & frame_run;
    assign clock_enable = write_enable | sweep_cycle;

    clock_gate u_clock_gate (
        .clock_in   (clock),
        .enable     (clock_enable),
        .test_enable(scan_en),
        .clock_out  (store_clock)
    );

    // hold the coefficients
    logic [15:0] coefficient [128];

    // The sweep clears all entries at once. The store has no reset, so an
    // address counter of its own would start unknown.
    always_ff @(posedge store_clock) begin
        for (int entry = 0; entry < 128; entry++) begin
            if (sweep_cycle) begin
                coefficient[entry] <= '0;
            end else if (write_enable && write_address == 7'(entry)) begin
                coefficient[entry] <= write_data;
            end
        end
    end

    // Read four ports at four lanes, and one for each bank at two.
    assign analysis_data[0]  = coefficient[analysis_address[0]];
    assign synthesis_data[0] = coefficient[synthesis_address[0]];

    if (LANES == 4) begin : g_ports
        assign analysis_data[1]  = coefficient[analysis_address[1]];
        assign synthesis_data[1] = coefficient[synthesis_address[1]];
    end else begin : g_ports
        assign analysis_data[1]  = '0;
        assign synthesis_data[1] = '0;
    end

endmodule
