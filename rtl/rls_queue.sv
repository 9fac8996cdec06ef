// RLS input queue
module rls_queue (
    input  logic        clock,

    input  logic [2:0]  write_u1,
    input  logic [2:0]  write_u2,
    input  logic [2:0]  write_w0,
    input  logic [2:0]  write_w1,
    input  logic [2:0]  write_error,
    input  logic [31:0] u1_data,
    input  logic [31:0] u2_data,
    input  logic [31:0] w0_data,
    input  logic [31:0] w1_data,
    input  logic [31:0] error_data,

    input  logic [1:0]  early_slot,
    output logic [31:0] u1,
    output logic [31:0] u2,
    input  logic [1:0]  late_slot,
    output logic [31:0] w0,
    output logic [31:0] w1,
    output logic [31:0] error
);

    // Keep one entry per weights slot. Each field is written when the
    // equalizer has it and read when the update needs it.
    logic [2:0][31:0] u1_entry;
    logic [2:0][31:0] u2_entry;
    logic [2:0][31:0] w0_entry;
    logic [2:0][31:0] w1_entry;
    logic [2:0][31:0] error_entry;

    always_ff @(posedge clock) begin
        for (int s = 0; s < 3; s++) begin
            if (write_u1[s]) begin
                u1_entry[s] <= u1_data;
            end
            if (write_u2[s]) begin
                u2_entry[s] <= u2_data;
            end
            if (write_w0[s]) begin
                w0_entry[s] <= w0_data;
            end
            if (write_w1[s]) begin
                w1_entry[s] <= w1_data;
            end
            if (write_error[s]) begin
                error_entry[s] <= error_data;
            end
        end
    end

    // read by slot, slot 3 never occurs
    assign u1    = entry(u1_entry, early_slot);
    assign u2    = entry(u2_entry, early_slot);
    assign w0    = entry(w0_entry, late_slot);
    assign w1    = entry(w1_entry, late_slot);
    assign error = entry(error_entry, late_slot);

    function automatic logic [31:0] entry(input logic [2:0][31:0] entries, input logic [1:0] slot);
        if (slot[1]) begin
            return entries[2];
        end else if (slot[0]) begin
            return entries[1];
        end
        return entries[0];
    endfunction

endmodule
