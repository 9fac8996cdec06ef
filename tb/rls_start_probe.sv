// RLS start probe
module rls_start_probe (
    input wire       clock,
    input wire       active,
    input wire       write,
    input wire [7:0] write_address,
    input wire       read,
    input wire [7:0] read_address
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
    // its inputs. Each port's clock pulses only when the port is selected, so
    // the active cycles are the edges of the ungated clock with the unit's
    // frame hold open.
    always @(posedge clock) begin
        if (covariance && active === 1'b1) begin
            subband_equalizer_tb.covariance_cycle(write === 1'b1, write_address, read === 1'b1, read_address);
        end
    end

endmodule

// Bind into every SRAM wrapper of the RTL, where the ungated clock and the
// frame hold are still seen. Only scripts/run_bench.py adds this file.
bind sram_256x32 rls_start_probe rls_probe (
    .clock         (clock),
    .active        (write_run),
    .write         (write_clock_enable),
    .write_address (write_address),
    .read          (read_clock_enable),
    .read_address  (read_address)
);
