// Input FIFO read side
module input_fifo_read (
    input  logic              clock,
    input  logic              reset_n,
    input  logic [15:0][35:0] storage,
    input  logic [4:0]        write_gray,
    output logic [4:0]        read_gray,
    output logic              clear_request,
    input  logic              clear_ack,
    output logic [35:0]       read_data,
    output logic              read_valid,
    input  logic              read_pop
);

    logic [4:0] read_pointer;
    logic [4:0] read_next;
    logic       link_up;
    logic       empty;
    logic       load;

    // Clear the write side after every core reset. The link comes up once the
    // acknowledge has risen and fallen again, when the write pointer is zero.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            clear_request <= 1'b1;
            link_up       <= 1'b0;
        end else begin
            if (clear_ack) begin
                clear_request <= 1'b0;
            end
            if (!clear_request && !clear_ack) begin
                link_up <= 1'b1;
            end
        end
    end

    // refill the output register
    assign empty     = read_gray == write_gray;
    assign load      = link_up & ~empty & (~read_valid | read_pop);
    assign read_next = read_pointer + 5'd1;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            read_pointer <= '0;
            read_gray    <= '0;
            read_valid   <= 1'b0;
        end else begin
            if (load) begin
                read_pointer <= read_next;
                read_gray    <= read_next ^ (read_next >> 1);
            end
            if (load) begin
                read_valid <= 1'b1;
            end else if (read_pop) begin
                read_valid <= 1'b0;
            end
        end
    end

    // qualified crossing, word selected behind the synchronized write pointer
    always_ff @(posedge clock) begin
        if (load) begin
            read_data <= storage[read_pointer[3:0]];
        end
    end

    // check pops outside reset
    always_ff @(posedge clock) begin
        if (reset_n) begin
            assert (!read_pop || read_valid)
                else $error("input_fifo_read: pop without a word");
        end
    end

endmodule
