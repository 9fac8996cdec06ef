// Clock and load activity monitor

// count the edges of both clocks
module clock_count_probe (
    input wire clk_core,
    input wire clk_fe
);

    longint core_cycles = 0;
    longint fe_cycles = 0;

    always @(posedge clk_core) begin
        core_cycles++;
    end

    always @(posedge clk_fe) begin
        fe_cycles++;
    end

    final begin
        $display("POWER cycles clk_core %0d clk_fe %0d", core_cycles, fe_cycles);
    end

endmodule

// count each port's clock edges and its selected edges
module sram_port_probe (
    input wire clk0,
    input wire csb0,
    input wire clk1,
    input wire csb1
);

    longint write_edges = 0;
    longint write_selected = 0;
    longint read_edges = 0;
    longint read_selected = 0;

    always @(posedge clk0) begin
        write_edges++;
        if (csb0 === 1'b0) begin
            write_selected++;
        end
    end

    always @(posedge clk1) begin
        read_edges++;
        if (csb1 === 1'b0) begin
            read_selected++;
        end
    end

    final begin
        $display("POWER port %m clk0 %0d %0d", write_edges, write_selected);
        $display("POWER port %m clk1 %0d %0d", read_edges, read_selected);
    end

endmodule

// count the edges that each clock gate passes
module clock_gate_probe (
    input wire clock_in,
    input wire enable,
    input wire test_enable
);

    longint edges = 0;
    longint open_edges = 0;

    always @(posedge clock_in) begin
        edges++;
        if ((enable | test_enable) === 1'b1) begin
            open_edges++;
        end
    end

    final begin
        $display("POWER gate %m %0d %0d", edges, open_edges);
    end

endmodule

// Count, on the bank's own clock, the edges at which each entry's load enable
// is high. The sum over entries divided by the entry count is the bank's mean
// enable duty.
module load_enable_probe #(
    parameter string NAME = "bank",
    parameter int ENTRIES = 1
) (
    input wire               clock,
    input wire [ENTRIES-1:0] enable
);

    longint edges = 0;
    longint entry_loads = 0;
    longint any_loads = 0;

    always @(posedge clock) begin
        edges++;
        entry_loads += $countones(enable);
        if (|enable) begin
            any_loads++;
        end
    end

    final begin
        $display("POWER enable %m %s %0d %0d %0d %0d", NAME, ENTRIES, edges, entry_loads, any_loads);
    end

endmodule

// probes in every SRAM model and clock gate
bind sky130_sram_1kbyte_1rw1r_32x256_8 sram_port_probe power_port_probe (
    .clk0 (clk0),
    .csb0 (csb0),
    .clk1 (clk1),
    .csb1 (csb1)
);

bind clock_gate clock_gate_probe power_gate_probe (
    .clock_in    (clock_in),
    .enable      (enable),
    .test_enable (test_enable)
);

bind subband_equalizer clock_count_probe power_clock_probe (
    .clk_core (clk_core),
    .clk_fe   (clk_fe)
);

// output queue entries, readback words and the output data register
bind output_queue load_enable_probe #(.NAME("queue"), .ENTRIES(DEPTH)) power_queue_probe (
    .clock  (clock),
    .enable (sample_take ? (DEPTH)'(1) << queue_tail : '0)
);

bind output_queue load_enable_probe #(.NAME("readback_buffer"), .ENTRIES(WORDS)) power_readback_probe (
    .clock  (clock),
    .enable (buffer_write ? (WORDS)'(1) << buffer_index : '0)
);

bind output_queue load_enable_probe #(.NAME("m_axis_tdata")) power_tdata_probe (
    .clock  (clock),
    .enable (send_readback | send_sample)
);

// RLS engine: an update in flight, and the multiplier operands
bind rls_engine load_enable_probe #(.NAME("update")) power_update_probe (
    .clock  (clock),
    .enable (start | starting | (|active))
);

bind rls_engine load_enable_probe #(.NAME("u_multiplier.a b")) power_operand_probe (
    .clock  (clock),
    .enable (operand_load)
);

bind rls_engine load_enable_probe #(.NAME("p"), .ENTRIES(4)) power_p_probe (
    .clock  (clock),
    .enable (at[5:2])
);

bind rls_engine load_enable_probe #(.NAME("accumulator")) power_accumulator_probe (
    .clock  (clock),
    .enable (at[PI_FIRST] | at[PI_MIDDLE] | at[GROWTH_BASE] | at[GROWTH_SUM])
);

bind rls_engine load_enable_probe #(.NAME("pi")) power_pi_probe (
    .clock  (clock),
    .enable (at[PI_LAST])
);

bind rls_engine load_enable_probe #(.NAME("gain")) power_gain_probe (
    .clock  (clock),
    .enable (at[GAIN_SUM])
);

bind rls_engine load_enable_probe #(.NAME("q"), .ENTRIES(2)) power_q_probe (
    .clock  (clock),
    .enable ({q_cross, q_diagonal} | {2{at[KEEP] & ~keep & ~q_diagonal & ~q_cross}})
);

bind rls_engine load_enable_probe #(.NAME("weight_new")) power_weight_probe (
    .clock  (clock),
    .enable (at[W0_SUM] | at[W1_SUM])
);

bind reciprocal load_enable_probe #(.NAME("divisor")) power_divisor_probe (
    .clock  (clock),
    .enable (load)
);

bind reciprocal load_enable_probe #(.NAME("divisor_triple remainder")) power_remainder_probe (
    .clock  (clock),
    .enable (first | step)
);

bind rls_queue load_enable_probe #(.NAME("entries"), .ENTRIES(15)) power_entry_probe (
    .clock  (clock),
    .enable ({write_u1, write_u2, write_w0, write_w1, write_error})
);

// equalizer pair tags and the tap, history and readback registers
bind equalizer load_enable_probe #(.NAME("tag_read tag_filter")) power_tag_probe (
    .clock  (frame_clock),
    .enable (tag_load)
);

bind equalizer load_enable_probe #(.NAME("tap_hold history_data")) power_history_probe (
    .clock  (frame_clock),
    .enable (step == 2'd2)
);

// filter bank sample registers
bind analysis_bank load_enable_probe #(.NAME("samples")) power_samples_probe (
    .clock  (bank_clock),
    .enable (frame_start)
);

bind synthesis_bank load_enable_probe #(.NAME("u_value")) power_value_probe (
    .clock  (bank_clock),
    .enable (step == 3'd3)
);

// configuration decoder sample set and lambda
bind config_decoder load_enable_probe #(.NAME("set_samples"), .ENTRIES(4)) power_set_probe (
    .clock  (clock),
    .enable (sample_store ? 4'(1) << channel : 4'd0)
);

bind config_decoder load_enable_probe #(.NAME("lambda_pending")) power_lambda_probe (
    .clock  (clock),
    .enable (control_pop && packet_state == PACKET_IDLE)
);

// input FIFO storage on clk_fe
bind input_fifo_write load_enable_probe #(.NAME("storage"), .ENTRIES(16)) power_storage_probe (
    .clock  (clock),
    .enable (write_enable ? 16'(1) << write_pointer[3:0] : 16'd0)
);
