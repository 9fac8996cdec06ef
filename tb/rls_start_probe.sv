// RLS start probe
module rls_start_probe (
    input wire       clk1,
    input wire       csb0,
    input wire [7:0] addr0,
    input wire       csb1,
    input wire [7:0] addr1
);

    bit covariance = 1'b0;

    // keep only the covariance SRAM
    initial begin
        string path;
        path = $sformatf("%m");
        for (int i = 0; i + 16 <= path.len(); i++) begin
            if (path.substr(i, i + 15) == "u_mem_covariance") begin
                covariance = 1'b1;
            end
        end
        if (covariance) begin
            subband_equalizer_tb.covariance_found(path);
        end
    end

    // Report each active cycle at its closing edge, where the macro takes
    // its inputs. Both ports share the unit's gated clock.
    always @(posedge clk1) begin
        if (covariance) begin
            subband_equalizer_tb.covariance_cycle(csb0 === 1'b0, addr0, csb1 === 1'b0, addr1);
        end
    end

endmodule

// Bind into every SRAM model, whose instance names hold the unit's path in the
// RTL and in the flat netlists alike. Only scripts/run_bench.py adds this file.
bind sky130_sram_1kbyte_1rw1r_32x256_8 rls_start_probe rls_probe (
    .clk1  (clk1),
    .csb0  (csb0),
    .addr0 (addr0),
    .csb1  (csb1),
    .addr1 (addr1)
);
