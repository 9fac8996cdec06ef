// Analysis FFT and its buffer
module analysis_fft #(
    parameter int LANES = 4
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        scan_en,
    input  logic        frame_run,
    input  logic        sweep,

    input  logic        branch_write,
    input  logic [1:0]  branch_region,
    input  logic [1:0]  branch_channel,
    input  logic [3:0]  branch_index,
    input  logic [31:0] branch_data,

    input  logic        x_read,
    input  logic [1:0]  x_read_region,
    input  logic [1:0]  x_read_channel,
    input  logic [3:0]  x_read_index,
    output logic [31:0] x_read_data
);

    localparam int BLOCK      = 8 * 128 / LANES;
    localparam int CYCLE_BITS = $clog2(BLOCK);

    // frame hold
    logic frame_clock;

    // run the clock in reset, so that a reset held from power-up reaches the counters
    logic gate_enable;
    assign gate_enable = frame_run | ~reset_n;


    clock_gate u_frame_gate (
        .clock_in    (clock),
        .enable      (gate_enable),
        .test_enable (scan_en),
        .clock_out   (frame_clock)
    );

    // Count the block. The transform works on data block m = T - 1, whose
    // region and parity start at 2 and odd for T = 0.
    logic [CYCLE_BITS-1:0] cycle;
    logic [1:0]            data_region;
    logic                  data_odd;

    always_ff @(posedge frame_clock or negedge reset_n) begin
        if (!reset_n) begin
            cycle       <= '0;
            data_region <= 2'd2;
            data_odd    <= 1'b1;
        end else begin
            cycle <= cycle + CYCLE_BITS'(1);
            if (cycle == CYCLE_BITS'(BLOCK - 1) && !sweep) begin
                data_region <= (data_region == 2'd2) ? 2'd0 : data_region + 2'd1;
                data_odd    <= !data_odd;
            end
        end
    end

    // transform engine
    logic        engine_run;
    logic        engine_read;
    logic [1:0]  engine_read_channel;
    logic [3:0]  engine_read_index;
    logic        engine_write;
    logic [1:0]  engine_write_channel;
    logic [3:0]  engine_write_index;
    logic [31:0] engine_write_data;
    logic [31:0] capture;

    assign engine_run = frame_run && !sweep;

    // The engine keeps its four-lane speed. At two lanes it sees the second
    // half of the block as cycle 255 and waits there.
    logic [7:0] engine_cycle;

    if (LANES == 4) begin : g_engine_cycle
        assign engine_cycle = cycle;
    end else begin : g_engine_cycle
        assign engine_cycle = cycle[7:0] | {8{cycle[8]}};
    end

    fft16_engine #(
        .INVERSE (1'b0)
    ) u_engine (
        .clock         (clock),
        .scan_en       (scan_en),
        .run           (engine_run),
        .cycle         (engine_cycle),
        .odd_block     (data_odd),
        .read_data     (capture),
        .read_enable   (engine_read),
        .read_channel  (engine_read_channel),
        .read_index    (engine_read_index),
        .write_enable  (engine_write),
        .write_channel (engine_write_channel),
        .write_index   (engine_write_index),
        .write_data    (engine_write_data)
    );

    // port 0: sweep, then even cycles to the engine and odd cycles to the analysis lanes
    logic        write_enable;
    logic [7:0]  write_address;
    logic [31:0] write_data;

    always_comb begin
        if (sweep) begin
            write_enable  = 1'b1;
            write_address = cycle[7:0];
            write_data    = 32'd0;
        end else if (cycle[0]) begin
            write_enable  = branch_write;
            write_address = {branch_region, branch_channel, branch_index};
            write_data    = branch_data;
        end else begin
            write_enable  = engine_write;
            write_address = {data_region, engine_write_channel, engine_write_index};
            write_data    = engine_write_data;
        end
    end

    // port 1: even cycles to the engine and odd cycles to the equalizer
    logic        read_enable;
    logic [7:0]  read_address;
    logic [31:0] read_data;

    always_comb begin
        if (sweep) begin
            read_enable  = 1'b0;
            read_address = cycle[7:0];
        end else if (cycle[0]) begin
            read_enable  = x_read;
            read_address = {x_read_region, x_read_channel, x_read_index};
        end else begin
            read_enable  = engine_read;
            read_address = {data_region, engine_read_channel, engine_read_index};
        end
    end

    sram_256x32 u_mem_fft_analysis (
        .clock         (clock),
        .test_enable   (scan_en),
        .write_run     (gate_enable),
        .write_enable  (write_enable),
        .write_address (write_address),
        .write_data    (write_data),
        .read_run      (gate_enable),
        .read_enable   (read_enable),
        .read_address  (read_address),
        .read_data     (read_data)
    );

    // capture every read beside the macro
    always_ff @(posedge frame_clock) begin
        capture <= read_data;
    end

    assign x_read_data = capture;

    // analysis lanes and equalizer use odd cycles only
    always_ff @(posedge frame_clock) begin
        if (reset_n) begin
            assert (!((branch_write || x_read) && (sweep || !cycle[0])))
                else $error("analysis_fft: access from outside in cycle %0d (sweep %0d)", cycle, sweep);
        end
    end

    // the region under transform takes no late branch write and no read
    always_ff @(posedge frame_clock) begin
        if (reset_n) begin
            assert (sweep || !(branch_write && branch_region == data_region && cycle >= CYCLE_BITS'(12)))
                else $error("analysis_fft: branch write into region %0d in cycle %0d", branch_region, cycle);
            assert (sweep || !(x_read && x_read_region == data_region))
                else $error("analysis_fft: read of region %0d under transform", x_read_region);
        end
    end

    // macro clocks stop in a frame hold
    always_ff @(posedge clock) begin
        assert (gate_enable || !(u_mem_fft_analysis.write_clock_enable || u_mem_fft_analysis.read_clock_enable))
            else $error("analysis_fft: FFT memory clocked in a frame hold, cycle %0d", cycle);
    end

endmodule
