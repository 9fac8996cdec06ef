// Configuration decoder and sample set assembler
module config_decoder (
    input  logic         clock,
    input  logic         reset_n,
    input  logic [35:0]  fifo_data,
    input  logic         fifo_valid,
    output logic         fifo_pop,
    input  logic         frame_active,
    input  logic         frame_start,
    output logic         set_ready,
    output logic [127:0] set_samples,
    output logic         coefficient_write,
    output logic [6:0]   coefficient_address,
    output logic [15:0]  coefficient_data,
    output logic [1:0]   config_reference,
    output logic         config_hold,
    output logic         config_restart,
    output logic [15:0]  config_lambda,
    output logic [17:0]  config_delta,
    output logic         config_readback,
    output logic [1:0]   config_readback_channel,
    input  logic         config_taken,
    input  logic         retire_decoded
);

    localparam logic [7:0] OPCODE_COEFFICIENTS = 8'h01;
    localparam logic [7:0] OPCODE_FORGETTING   = 8'h02;
    localparam logic [7:0] OPCODE_REFERENCE    = 8'h03;
    localparam logic [7:0] OPCODE_HOLD         = 8'h04;
    localparam logic [7:0] OPCODE_RESTART      = 8'h05;
    localparam logic [7:0] OPCODE_READBACK     = 8'h06;

    typedef enum logic [1:0] {
        PACKET_IDLE,
        PACKET_COEFFICIENTS,
        PACKET_FORGETTING,
        PACKET_DISCARD
    } packet_state_t;

    // beat fields
    logic [31:0] data;
    logic        last;
    logic        control;
    logic [1:0]  channel;
    logic [7:0]  opcode;
    logic        marker;

    assign data    = fifo_data[31:0];
    assign last    = fifo_data[32];
    assign control = fifo_data[35];
    assign channel = fifo_data[34:33];
    assign opcode  = data[31:24];
    assign marker  = ~control & last;

    // Pop samples only while no whole set waits, and apply control beats only
    // between frames with no set waiting, so a packet acts on every set that
    // completes after it in the stream and on no earlier one.
    logic sample_pop;
    logic control_pop;
    logic marker_pop;

    assign sample_pop  = fifo_valid & ~control & ~last & ~set_ready;
    assign control_pop = fifo_valid & control & ~frame_active & ~set_ready;
    assign marker_pop  = fifo_valid & marker;
    assign fifo_pop    = sample_pop | control_pop | marker_pop;

    // assemble sample sets
    logic       set_open;
    logic [1:0] set_next;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            set_open  <= 1'b0;
            set_next  <= 2'd0;
            set_ready <= 1'b0;
        end else begin
            if (frame_start) begin
                set_ready <= 1'b0;
            end
            if (marker_pop) begin
                set_open <= 1'b0;
            end else if (sample_pop) begin
                if (channel == 2'd0) begin
                    set_open <= 1'b1;
                    set_next <= 2'd1;
                end else if (set_open && channel == set_next) begin
                    set_next <= set_next + 2'd1;
                    if (channel == 2'd3) begin
                        set_open  <= 1'b0;
                        set_ready <= 1'b1;
                    end
                end else begin
                    set_open <= 1'b0;
                end
            end
        end
    end

    // store samples
    logic sample_store;

    assign sample_store = sample_pop & (channel == 2'd0 | (set_open & channel == set_next));

    // Write each channel through a constant slice. A part-select at a variable
    // base reaches the netlist as a select at a negative base, which the
    // simulator evaluates at base 0.
    always_ff @(posedge clock) begin
        for (int c = 0; c < 4; c++) begin
            if (sample_store && channel == 2'(c)) begin
                set_samples[32 * c +: 32] <= data;
            end
        end
    end

    // decode packets
    packet_state_t packet_state;
    logic [15:0]   lambda_pending;

    assign coefficient_write = control_pop & (packet_state == PACKET_COEFFICIENTS);
    assign coefficient_data  = data[15:0];

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            packet_state            <= PACKET_IDLE;
            coefficient_address     <= '0;
            config_reference        <= 2'd0;
            config_hold             <= 1'b0;
            config_restart          <= 1'b0;
            config_lambda           <= 16'd64881;
            config_delta            <= 18'd10592;
            config_readback         <= 1'b0;
            config_readback_channel <= 2'd0;
        end else begin
            if (config_taken) begin
                config_restart  <= 1'b0;
                config_readback <= 1'b0;
            end
            if (retire_decoded) begin
                config_readback <= 1'b0;
            end

            if (marker_pop) begin
                packet_state <= PACKET_IDLE;
            end else if (control_pop) begin
                unique case (packet_state)
                    PACKET_IDLE: begin
                        if (!last) begin
                            packet_state <= PACKET_DISCARD;
                        end
                        unique case (opcode)
                            OPCODE_COEFFICIENTS: begin
                                coefficient_address <= data[6:0];
                                if (!last) begin
                                    packet_state <= PACKET_COEFFICIENTS;
                                end
                            end
                            OPCODE_FORGETTING: begin
                                if (!last) begin
                                    packet_state <= PACKET_FORGETTING;
                                end
                            end
                            OPCODE_REFERENCE: begin
                                if (last) begin
                                    config_reference <= data[1:0];
                                end
                            end
                            OPCODE_HOLD: begin
                                if (last) begin
                                    config_hold <= data[0];
                                end
                            end
                            OPCODE_RESTART: begin
                                if (last) begin
                                    config_restart <= 1'b1;
                                end
                            end
                            OPCODE_READBACK: begin
                                if (last && !config_readback) begin
                                    config_readback         <= 1'b1;
                                    config_readback_channel <= data[1:0];
                                end
                            end
                            default: begin
                            end
                        endcase
                    end
                    PACKET_COEFFICIENTS: begin
                        coefficient_address <= coefficient_address + 7'd1;
                        if (last) begin
                            packet_state <= PACKET_IDLE;
                        end
                    end
                    PACKET_FORGETTING: begin
                        if (last) begin
                            config_lambda <= lambda_pending;
                            config_delta  <= data[17:0];
                            packet_state  <= PACKET_IDLE;
                        end else begin
                            packet_state <= PACKET_DISCARD;
                        end
                    end
                    PACKET_DISCARD: begin
                        if (last) begin
                            packet_state <= PACKET_IDLE;
                        end
                    end
                endcase
            end
        end
    end

    // hold lambda until the packet ends
    always_ff @(posedge clock) begin
        if (control_pop && packet_state == PACKET_IDLE) begin
            lambda_pending <= data[15:0];
        end
    end

    // check the handshake outside reset
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!(coefficient_write && frame_active))
                else $error("config_decoder: coefficient write inside a frame");
            assert (!(frame_start && !set_ready))
                else $error("config_decoder: frame start without a sample set");
        end
    end

endmodule
