// RLS update engine
module rls_engine #(
    parameter int LANES      = 4,
    parameter int CYCLE_BITS = $clog2(8 * 128 / LANES)
) (
    input  logic                  clock,
    input  logic                  core_clock,
    input  logic                  frame_enable,
    input  logic                  scan_en,
    input  logic                  reset_n,
    input  logic                  sweep,
    input  logic [CYCLE_BITS-1:0] cycle,
    input  logic [1:0]            group,
    input  logic                  hold,
    input  logic                  restart,
    input  logic [15:0]           lambda,
    input  logic [17:0]           delta,

    input  logic [2:0]            queue_write_u1,
    input  logic [2:0]            queue_write_u2,
    input  logic [2:0]            queue_write_w0,
    input  logic [2:0]            queue_write_w1,
    input  logic [2:0]            queue_write_error,
    input  logic [31:0]           queue_u1,
    input  logic [31:0]           queue_u2,
    input  logic [31:0]           queue_w0,
    input  logic [31:0]           queue_w1,
    input  logic [31:0]           queue_error,

    output logic [1:0]            lookup_slot,
    output logic [3:0]            lookup_subband,
    input  logic                  lookup_valid,
    output logic                  commit,
    output logic [1:0]            commit_slot,
    output logic [3:0]            commit_subband,

    output logic                  weight_write,
    output logic [7:0]            weight_write_address,
    output logic [31:0]           weight_write_data
);

    // Start the 12 updates of a block 21 cycles apart at four lanes and 42
    // at two, and decide each start a cycle ahead. At two lanes the
    // equalizer's groups are 128 cycles apart against the engine's 126, so
    // the first covariance read moves from cycle 9 to 15 to find the last
    // group's regressor in the queue.
    localparam int BLOCK        = 8 * 128 / LANES;
    localparam int FIRST_READ   = (LANES == 4) ? 9 : 15;
    localparam int START_GAP    = BLOCK / 12;
    localparam int BOUNDARY_GAP = BLOCK - 11 * START_GAP;
    localparam int GAP_BITS     = $clog2(START_GAP);

    // Reservation table, in cycles from the update's first covariance read.
    // At four lanes two updates overlap by up to ten cycles, and the table is
    // free of conflicts at start separations of 21 and 25 cycles. At two
    // lanes the starts are 42 and 50 cycles apart and never overlap.
    localparam int MUL_DIAGONAL  = 4;
    localparam int MUL_CROSS_RE  = 5;
    localparam int MUL_CROSS_IM  = 6;
    localparam int MUL_ALPHA     = 8;
    localparam int MUL_ENERGY    = 9;
    localparam int DIVIDE_FIRST  = 10;
    localparam int DIVIDE_LAST   = 18;
    localparam int MUL_GAIN      = 19;
    localparam int MUL_Q_DIAG    = 21;
    localparam int MUL_Q_CROSS   = 22;
    localparam int MUL_W0        = 23;
    localparam int MUL_GROWTH    = 24;
    localparam int MUL_W1        = 28;
    localparam int WRITE_W0      = 25;
    localparam int KEEP          = 26;
    localparam int WRITE_P       = 27;
    localparam int WRITE_W1      = 30;
    localparam int LAST          = 30;
    localparam int UPDATE_CYCLES = 36;

    // sum a cycle after each product
    localparam int PI_FIRST     = MUL_DIAGONAL + 1;
    localparam int PI_MIDDLE    = MUL_CROSS_RE + 1;
    localparam int PI_LAST      = MUL_CROSS_IM + 1;
    localparam int ALPHA_SUM    = MUL_ALPHA + 1;
    localparam int ENERGY_SUM   = MUL_ENERGY + 1;
    localparam int GAIN_SUM     = MUL_GAIN + 1;
    localparam int Q_DIAG_SUM   = MUL_Q_DIAG + 1;
    localparam int Q_CROSS_SUM  = MUL_Q_CROSS + 1;
    localparam int W0_SUM       = MUL_W0 + 1;
    localparam int GROWTH_BASE  = MUL_GROWTH;
    localparam int GROWTH_SUM   = MUL_GROWTH + 1;
    localparam int W1_SUM       = MUL_W1 + 1;

    localparam logic [31:0] P_INIT       = 32'h4000_0000;
    localparam logic [32:0] ENERGY_FLOOR = 33'd1024;

    // sequence the starts
    logic                first_start;
    logic                start;
    logic                starting;
    logic [GAP_BITS-1:0] start_gap;
    logic [1:0]          next_slot;
    logic [1:0]          next_quarter;
    logic                next_context;
    logic [1:0]          start_slot;
    logic [1:0]          start_quarter;
    logic                start_context;

    assign first_start   = !sweep && cycle == CYCLE_BITS'(FIRST_READ - 1);
    assign start         = first_start || (starting && start_gap == GAP_BITS'(START_GAP - 1));
    assign start_slot    = first_start ? 2'd0 : next_slot;
    assign start_quarter = first_start ? 2'd0 : next_quarter;
    assign start_context = first_start ? 1'b0 : next_context;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            starting     <= 1'b0;
            start_gap    <= '0;
            next_slot    <= 2'd0;
            next_quarter <= 2'd0;
            next_context <= 1'b0;
        end else if (start) begin
            starting     <= !(start_slot == 2'd2 && start_quarter == 2'd3);
            start_gap    <= '0;
            next_slot    <= (start_slot == 2'd2) ? 2'd0 : start_slot + 2'd1;
            next_quarter <= (start_slot == 2'd2) ? start_quarter + 2'd1 : start_quarter;
            next_context <= !start_context;
        end else if (starting) begin
            start_gap <= start_gap + GAP_BITS'(1);
        end
    end

    // look up the pair at the start
    assign lookup_slot    = start_slot;
    assign lookup_subband = {start_quarter, group};

    // keep two update contexts
    logic [1:0]       active;
    logic [1:0][4:0]  count;
    logic [1:0]       commit_flag;
    logic [1:0]       pair_valid;
    logic [1:0][1:0]  slot;
    logic [1:0][3:0]  subband;
    logic [1:0][17:0] delta_latched;
    logic [15:0]      lambda_latched;
    logic             energy_low;

    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            active      <= 2'b00;
            count       <= '0;
            commit_flag <= 2'b00;
        end else begin
            for (int n = 0; n < 2; n++) begin
                if (active[n]) begin
                    count[n] <= count[n] + 5'd1;
                    if (count[n] == 5'(LAST)) begin
                        active[n] <= 1'b0;
                    end
                end
                // A restart drops the writes of updates still in flight.
                if (restart) begin
                    commit_flag[n] <= 1'b0;
                end else if (active[n] && count[n] == 5'(ENERGY_SUM) && energy_low) begin
                    commit_flag[n] <= 1'b0;
                end
            end
            if (start) begin
                active[start_context]      <= 1'b1;
                count[start_context]       <= 5'd0;
                commit_flag[start_context] <= !hold;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (start) begin
            pair_valid[start_context]    <= lookup_valid;
            slot[start_context]          <= start_slot;
            subband[start_context]       <= {start_quarter, group};
            delta_latched[start_context] <= delta;
            lambda_latched               <= lambda;
        end
    end

    // Offsets in use this cycle. Starts are at least 21 cycles apart, so
    // offsets 0 to 20 belong to one context and 21 to 30 to the other.
    localparam int LATE_FIRST = 21;

    logic [LAST:0] phase0;
    logic [LAST:0] phase1;
    logic [LAST:0] at;
    logic          early;
    logic          late;

    always_comb begin
        phase0 = '0;
        phase1 = '0;
        if (active[0]) begin
            phase0[count[0]] = 1'b1;
        end
        if (active[1]) begin
            phase1[count[1]] = 1'b1;
        end
    end

    assign at    = phase0 | phase1;
    assign early = |phase1[LATE_FIRST-1:0];
    assign late  = |phase1[LAST:LATE_FIRST];

    // store P11, P22, Re P12 and Im P12 at {slot, subband, part}
    logic        covariance_write;
    logic [7:0]  covariance_write_address;
    logic [31:0] covariance_write_data;
    logic        covariance_read;
    logic [7:0]  covariance_read_address;
    logic [31:0] covariance_read_data;
    logic [31:0] covariance_capture;
    logic [3:0][31:0] q;
    logic [1:0]  write_part;

    assign covariance_read         = |at[3:0];
    assign covariance_read_address = {slot[early], subband[early], count[early][1:0]};

    assign write_part = count[late][1:0] + 2'd1;

    always_comb begin
        if (sweep) begin
            covariance_write         = 1'b1;
            covariance_write_address = cycle[7:0];
            covariance_write_data    = cycle[1] ? 32'd0 : P_INIT;
        end else begin
            covariance_write         = (|at[WRITE_P+3:WRITE_P]) && commit_flag[late];
            covariance_write_address = {slot[late], subband[late], write_part};
            covariance_write_data    = q[write_part];
        end
    end

    sram_256x32 u_mem_covariance (
        .clock         (core_clock),
        .test_enable   (scan_en),
        .write_run     (frame_enable),
        .write_enable  (covariance_write),
        .write_address (covariance_write_address),
        .write_data    (covariance_write_data),
        .read_run      (frame_enable),
        .read_enable   (covariance_read),
        .read_address  (covariance_read_address),
        .read_data     (covariance_read_data)
    );

    // Capture beside the macro in every frame cycle. A load enable would put a
    // multiplexer on dout1, which must drive the register's D pin alone.
    always_ff @(posedge clock) begin
        covariance_capture <= covariance_read_data;
    end

    // A pair that restarted uses P_INIT I until its first update is written.
    logic [31:0] covariance_word;

    always_comb begin
        if (pair_valid[early]) begin
            covariance_word = covariance_capture;
        end else if (at[2] || at[3]) begin
            covariance_word = P_INIT;
        end else begin
            covariance_word = 32'd0;
        end
    end

    logic [3:0][31:0] p;

    always_ff @(posedge clock) begin
        for (int j = 0; j < 4; j++) begin
            if (at[j + 2]) begin
                p[j] <= covariance_word;
            end
        end
    end

    // queue the update inputs
    logic [31:0] u1;
    logic [31:0] u2;
    logic [31:0] w0;
    logic [31:0] w1;
    logic [31:0] error;

    rls_queue u_queue (
        .clock       (clock),
        .write_u1    (queue_write_u1),
        .write_u2    (queue_write_u2),
        .write_w0    (queue_write_w0),
        .write_w1    (queue_write_w1),
        .write_error (queue_write_error),
        .u1_data     (queue_u1),
        .u2_data     (queue_u2),
        .w0_data     (queue_w0),
        .w1_data     (queue_w1),
        .error_data  (queue_error),
        .early_slot  (slot[early]),
        .u1          (u1),
        .u2          (u2),
        .late_slot   (slot[late]),
        .w0          (w0),
        .w1          (w1),
        .error       (error)
    );

    // extend the inputs to 18 bits
    logic [17:0] u1_re;
    logic [17:0] u1_im;
    logic [17:0] u2_re;
    logic [17:0] u2_im;
    logic [17:0] error_re;
    logic [17:0] error_im;

    assign u1_re    = 18'($signed(u1[15:0]));
    assign u1_im    = 18'($signed(u1[31:16]));
    assign u2_re    = 18'($signed(u2[15:0]));
    assign u2_im    = 18'($signed(u2[31:16]));
    assign error_re = 18'($signed(error[15:0]));
    assign error_im = 18'($signed(error[31:16]));

    // select the operands
    logic [3:0][17:0] a_next;
    logic [3:0][17:0] b_next;
    logic             operand_load;
    logic [3:0][35:0] product;

    logic [3:0][17:0] pi;
    logic [3:0][17:0] gain;
    logic [3:0][17:0] lane_high;
    logic [1:0][31:0] pair_saturated;
    logic [16:0]      reciprocal_next;

    assign operand_load = at[MUL_DIAGONAL - 1] || at[MUL_CROSS_RE - 1] || at[MUL_CROSS_IM - 1]
                       || at[MUL_ALPHA - 1] || at[MUL_ENERGY - 1] || at[MUL_GAIN - 1]
                       || at[MUL_Q_DIAG - 1] || at[MUL_Q_CROSS - 1] || at[MUL_W0 - 1]
                       || at[MUL_GROWTH - 1] || at[MUL_W1 - 1];

    always_comb begin
        a_next = '0;
        b_next = '0;
        if (at[MUL_DIAGONAL - 1]) begin
            // pi1 and pi2 from P11 u1 and P22 u2
            a_next[0] = p[0][31:14];
            a_next[1] = p[0][31:14];
            a_next[2] = covariance_word[31:14];
            a_next[3] = covariance_word[31:14];
            b_next[0] = u1_re;
            b_next[1] = u1_im;
            b_next[2] = u2_re;
            b_next[3] = u2_im;
        end else if (at[MUL_CROSS_RE - 1]) begin
            // Re P12 terms
            a_next    = {4{covariance_word[31:14]}};
            b_next[0] = u2_re;
            b_next[1] = u2_im;
            b_next[2] = u1_re;
            b_next[3] = u1_im;
        end else if (at[MUL_CROSS_IM - 1]) begin
            // Im P12 terms, signs of conj(P12) and j
            a_next    = {4{covariance_word[31:14]}};
            b_next[0] = -u2_im;
            b_next[1] = u2_re;
            b_next[2] = u1_im;
            b_next[3] = -u1_re;
        end else if (at[MUL_ALPHA - 1]) begin
            // Re(u^H pi), pi straight from the sum stage
            a_next    = lane_high;
            b_next[0] = u1_re;
            b_next[1] = u1_im;
            b_next[2] = u2_re;
            b_next[3] = u2_im;
        end else if (at[MUL_ENERGY - 1]) begin
            // regressor energy
            a_next[0] = u1_re;
            a_next[1] = u1_im;
            a_next[2] = u2_re;
            a_next[3] = u2_im;
            b_next    = a_next;
        end else if (at[MUL_GAIN - 1]) begin
            // k = pi r, r from the last divider step
            a_next = pi;
            b_next = {4{1'b0, reciprocal_next}};
        end else if (at[MUL_Q_DIAG - 1]) begin
            // k1 conj(pi1) and k2 conj(pi2), k straight from the sum stage
            a_next = lane_high;
            b_next = pi;
        end else if (at[MUL_Q_CROSS - 1]) begin
            // k1 conj(pi2)
            a_next[0] = gain[0];
            a_next[1] = gain[1];
            a_next[2] = gain[1];
            a_next[3] = gain[0];
            b_next[0] = pi[2];
            b_next[1] = pi[3];
            b_next[2] = pi[2];
            b_next[3] = pi[3];
        end else if (at[MUL_W0 - 1] || at[MUL_W1 - 1]) begin
            // k conj(e)
            a_next[0] = at[MUL_W0 - 1] ? gain[0] : gain[2];
            a_next[1] = at[MUL_W0 - 1] ? gain[1] : gain[3];
            a_next[2] = at[MUL_W0 - 1] ? gain[1] : gain[3];
            a_next[3] = at[MUL_W0 - 1] ? gain[0] : gain[2];
            b_next[0] = error_re;
            b_next[1] = error_im;
            b_next[2] = error_re;
            b_next[3] = -error_im;
        end else if (at[MUL_GROWTH - 1]) begin
            // (Q >> 14) delta, with Im P12 straight from the sum stage
            a_next[0] = q[0][31:14];
            a_next[1] = q[1][31:14];
            a_next[2] = pair_saturated[0][31:14];
            a_next[3] = pair_saturated[1][31:14];
            b_next    = {4{1'b0, delta_latched[late][16:0]}};
        end
    end

    rls_multiplier u_multiplier (
        .clock   (clock),
        .load    (operand_load),
        .a_next  (a_next),
        .b_next  (b_next),
        .product (product)
    );

    // sum by lane for pi, k and the growth of Q
    logic [3:0][39:0] lane_sum;
    logic [3:0][39:0] accumulator;
    logic             growth_high;

    // Bit 17 of delta does not fit an 18-bit signed operand, so its
    // term (Q >> 14) 2^17 is added to the base of the growth sum.
    assign growth_high = delta_latched[late][17];

    always_comb begin
        for (int j = 0; j < 4; j++) begin
            logic [39:0] base;
            logic [39:0] addend;
            if (at[PI_FIRST] || at[GAIN_SUM]) begin
                base = 40'd32768;
            end else if (at[GROWTH_BASE]) begin
                base = {{2{q[j][31]}}, q[j], 6'd32};
            end else begin
                base = accumulator[j];
            end
            if (at[GROWTH_BASE]) begin
                addend = growth_high ? {{5{q[j][31]}}, q[j][31:14], 17'd0} : 40'd0;
            end else begin
                addend = 40'($signed(product[j]));
            end
            lane_sum[j]  = base + addend;
            lane_high[j] = saturate18(lane_sum[j][39:16]);
        end
    end

    always_ff @(posedge clock) begin
        for (int j = 0; j < 4; j++) begin
            if (at[PI_FIRST] || at[PI_MIDDLE] || at[GROWTH_BASE]) begin
                accumulator[j] <= lane_sum[j];
            end else if (at[GROWTH_SUM]) begin
                accumulator[j] <= 40'($signed(saturate32(41'($signed(lane_sum[j][39:6])))));
            end
            if (at[PI_LAST]) begin
                pi[j] <= lane_high[j];
            end
            if (at[GAIN_SUM]) begin
                gain[j] <= lane_high[j];
            end
        end
    end

    // sum by pairs for Q = P - k pi^H and w + k conj(e)
    logic [1:0][40:0] pair_sum;
    logic [31:0]      weight_old;
    logic             q_diagonal;
    logic             q_cross;

    assign q_diagonal = at[Q_DIAG_SUM];
    assign q_cross    = at[Q_CROSS_SUM];
    assign weight_old = at[W0_SUM] ? w0 : w1;

    always_comb begin
        logic [40:0] base0;
        logic [40:0] base1;
        logic [40:0] term0;
        logic [40:0] term1;
        logic [40:0] term2;
        logic [40:0] term3;
        logic [40:0] carry0;
        logic [40:0] carry1;
        logic [40:0] scaled0;
        logic [40:0] scaled1;
        logic [40:0] scaled2;
        logic [40:0] scaled3;

        scaled0 = 41'($signed({product[0], 2'b00}));
        scaled1 = 41'($signed({product[1], 2'b00}));
        scaled2 = 41'($signed({product[2], 2'b00}));
        scaled3 = 41'($signed({product[3], 2'b00}));

        // Subtract 4 p as ~(4 p) + 1, with the ones in the carry terms.
        if (q_diagonal || q_cross) begin
            base0  = 41'($signed(q_diagonal ? p[0] : p[2]));
            base1  = 41'($signed(q_diagonal ? p[1] : p[3]));
            term0  = ~scaled0;
            term1  = ~scaled1;
            term2  = ~scaled2;
            term3  = q_diagonal ? ~scaled3 : scaled3;
            carry0 = 41'd2;
            carry1 = q_diagonal ? 41'd2 : 41'd1;
        end else begin
            base0  = 41'($signed({weight_old[15:0], 14'h2000}));
            base1  = 41'($signed({weight_old[31:16], 14'h2000}));
            term0  = 41'($signed(product[0]));
            term1  = 41'($signed(product[1]));
            term2  = 41'($signed(product[2]));
            term3  = 41'($signed(product[3]));
            carry0 = 41'd0;
            carry1 = 41'd0;
        end
        pair_sum[0] = base0 + term0 + term1 + carry0;
        pair_sum[1] = base1 + term2 + term3 + carry1;
        pair_saturated[0] = saturate32(pair_sum[0]);
        pair_saturated[1] = saturate32(pair_sum[1]);
    end

    // keep P - k pi^H when the growth would take a diagonal past P_INIT
    logic keep;

    assign keep = $signed(accumulator[0][31:0]) > $signed(P_INIT)
               || $signed(accumulator[1][31:0]) > $signed(P_INIT);

    always_ff @(posedge clock) begin
        if (q_diagonal) begin
            q[0] <= pair_saturated[0];
            q[1] <= pair_saturated[1];
        end else if (q_cross) begin
            q[2] <= pair_saturated[0];
            q[3] <= pair_saturated[1];
        end else if (at[KEEP] && !keep) begin
            for (int j = 0; j < 4; j++) begin
                q[j] <= accumulator[j][31:0];
            end
        end
    end

    logic [31:0] weight_new;

    always_ff @(posedge clock) begin
        if (at[W0_SUM] || at[W1_SUM]) begin
            weight_new <= {saturate16(pair_sum[1][40:14]), saturate16(pair_sum[0][40:14])};
        end
    end

    // sum alpha and the regressor energy
    logic [37:0] four_sum;
    logic [37:0] alpha;

    assign four_sum   = 38'($signed(product[0])) + 38'($signed(product[1]))
                      + 38'($signed(product[2])) + 38'($signed(product[3]))
                      + (at[ALPHA_SUM] ? {10'd0, lambda_latched, 12'd0} : 38'd0);
    assign alpha      = four_sum;
    assign energy_low = four_sum < 38'(ENERGY_FLOOR);

    // divide, r = floor(2^44 / max(alpha, 2^27 + 1))
    logic [35:0] alpha_clamped;

    assign alpha_clamped = ($signed(alpha) > $signed(38'd134217728)) ? alpha[35:0] : 36'd134217729;

    reciprocal u_reciprocal (
        .clock         (clock),
        .load          (at[ALPHA_SUM]),
        .divisor_next  (alpha_clamped),
        .first         (at[DIVIDE_FIRST]),
        .step          (|at[DIVIDE_LAST:DIVIDE_FIRST+1]),
        .quotient_next (reciprocal_next)
    );

    // write back the weights
    assign weight_write         = (at[WRITE_W0] || at[WRITE_W1]) && commit_flag[late];
    assign weight_write_address = {slot[late], subband[late], 1'b0, at[WRITE_W1]};
    assign weight_write_data    = weight_new;
    assign commit               = at[WRITE_W0] && commit_flag[late];
    assign commit_slot          = slot[late];
    assign commit_subband       = subband[late];

    // saturate
    function automatic logic [17:0] saturate18(input logic [23:0] value);
        if (!value[23] && value[22:17] != 6'd0) begin
            return 18'h1ffff;
        end else if (value[23] && value[22:17] != 6'h3f) begin
            return 18'h20000;
        end
        return value[17:0];
    endfunction

    function automatic logic [31:0] saturate32(input logic [40:0] value);
        if (!value[40] && value[39:31] != 9'd0) begin
            return 32'h7fff_ffff;
        end else if (value[40] && value[39:31] != 9'h1ff) begin
            return 32'h8000_0000;
        end
        return value[31:0];
    endfunction

    function automatic logic [15:0] saturate16(input logic [26:0] value);
        if (!value[26] && value[25:15] != 11'd0) begin
            return 16'h7fff;
        end else if (value[26] && value[25:15] != 11'h7ff) begin
            return 16'h8000;
        end
        return value[15:0];
    endfunction

    // check the reservation table
    function automatic logic uses_multiplier(input logic [4:0] offset);
        return offset inside {5'(MUL_DIAGONAL), 5'(MUL_CROSS_RE), 5'(MUL_CROSS_IM), 5'(MUL_ALPHA),
                              5'(MUL_ENERGY), 5'(MUL_GAIN), 5'(MUL_Q_DIAG), 5'(MUL_Q_CROSS),
                              5'(MUL_W0), 5'(MUL_GROWTH), 5'(MUL_W1)};
    endfunction

    function automatic logic uses_reciprocal(input logic [4:0] offset);
        return offset >= 5'(ALPHA_SUM) && offset <= 5'(DIVIDE_LAST);
    endfunction

    function automatic logic uses_covariance_read(input logic [4:0] offset);
        return offset <= 5'd3;
    endfunction

    function automatic logic uses_covariance_write(input logic [4:0] offset);
        return offset >= 5'(WRITE_P) && offset <= 5'(WRITE_P + 3);
    endfunction

    function automatic logic uses_weight_write(input logic [4:0] offset);
        return offset == 5'(WRITE_W0) || offset == 5'(WRITE_W1);
    endfunction

    // The input queue has two read selects. The early one (slot[early]) serves
    // u1 and u2, the late one (slot[late]) e, w0 and w1.
    function automatic logic uses_queue_early(input logic [4:0] offset);
        return offset inside {5'(MUL_DIAGONAL - 1), 5'(MUL_CROSS_RE - 1), 5'(MUL_CROSS_IM - 1),
                              5'(MUL_ALPHA - 1), 5'(MUL_ENERGY - 1)};
    endfunction

    function automatic logic uses_queue_late(input logic [4:0] offset);
        return offset inside {5'(MUL_W0 - 1), 5'(W0_SUM), 5'(MUL_W1 - 1), 5'(W1_SUM)};
    endfunction

    // name the first resource that two updates a given separation apart share
    function automatic string table_conflict(input int separation);
        logic [4:0] first;
        logic [4:0] second;
        for (int offset = separation; offset <= LAST; offset++) begin
            first  = 5'(offset);
            second = 5'(offset - separation);
            if (uses_multiplier(first) && uses_multiplier(second)) begin
                return $sformatf("the multiplier at offsets %0d and %0d", first, second);
            end
            if (uses_reciprocal(first) && uses_reciprocal(second)) begin
                return $sformatf("the reciprocal unit at offsets %0d and %0d", first, second);
            end
            if (uses_covariance_read(first) && uses_covariance_read(second)) begin
                return "the covariance read port";
            end
            if (uses_covariance_write(first) && uses_covariance_write(second)) begin
                return "the covariance write port";
            end
            if (uses_weight_write(first) && uses_weight_write(second)) begin
                return "the weights write port";
            end
            if (uses_queue_early(first) && uses_queue_early(second)) begin
                return $sformatf("the input queue's early read select at offsets %0d and %0d", first, second);
            end
            if (uses_queue_late(first) && uses_queue_late(second)) begin
                return $sformatf("the input queue's late read select at offsets %0d and %0d", first, second);
            end
        end
        return "";
    endfunction

    // Check the table at both separations of the block once a block, ahead
    // of the cycle-by-cycle checks below.
    always_ff @(posedge clock) begin
        if (reset_n && first_start) begin
            assert (table_conflict(START_GAP) == "")
                else $error("rls_engine: two updates on %s at start separation %0d", table_conflict(START_GAP), START_GAP);
            assert (table_conflict(BOUNDARY_GAP) == "")
                else $error("rls_engine: two updates on %s at start separation %0d", table_conflict(BOUNDARY_GAP), BOUNDARY_GAP);
        end
    end

    logic both_active;

    assign both_active = active[0] && active[1];

    always_ff @(posedge clock) begin
        if (reset_n) begin
            if (both_active) begin
                assert (!(uses_multiplier(count[0]) && uses_multiplier(count[1])))
                    else $error("rls_engine: two updates on the multiplier at offsets %0d and %0d", count[0], count[1]);
                assert (!(uses_reciprocal(count[0]) && uses_reciprocal(count[1])))
                    else $error("rls_engine: two updates on the reciprocal unit at offsets %0d and %0d", count[0], count[1]);
                assert (!(uses_covariance_read(count[0]) && uses_covariance_read(count[1])))
                    else $error("rls_engine: two updates on the covariance read port");
                assert (!(uses_covariance_write(count[0]) && uses_covariance_write(count[1])))
                    else $error("rls_engine: two updates on the covariance write port");
                assert (!(uses_weight_write(count[0]) && uses_weight_write(count[1])))
                    else $error("rls_engine: two updates on the weights write port");
                assert (!(uses_queue_early(count[0]) && uses_queue_early(count[1])))
                    else $error("rls_engine: two updates on the input queue's early read select at offsets %0d and %0d", count[0], count[1]);
                assert (!(uses_queue_late(count[0]) && uses_queue_late(count[1])))
                    else $error("rls_engine: two updates on the input queue's late read select at offsets %0d and %0d", count[0], count[1]);
            end
        end
    end

    // Check that each queue select follows the update that reads through it.
    // The selects come from the offset split at LATE_FIRST, not from the
    // offsets of the reads themselves.
    always_ff @(posedge clock) begin
        if (reset_n) begin
            for (int n = 0; n < 2; n++) begin
                assert (!(active[n] && uses_queue_early(count[n]) && early != 1'(n)))
                    else $error("rls_engine: early queue select on slot %0d while the update of slot %0d reads it at offset %0d, cycle %0d",
                                slot[early], slot[n], count[n], cycle);
                assert (!(active[n] && uses_queue_late(count[n]) && late != 1'(n)))
                    else $error("rls_engine: late queue select on slot %0d while the update of slot %0d reads it at offset %0d, cycle %0d",
                                slot[late], slot[n], count[n], cycle);
            end
        end
    end

    // Follow each queue entry from the equalizer's write to the update's
    // reads, field by field (u1, u2, w0, w1, e). These signals feed only the
    // checks, so synthesis removes them.
    localparam int QUEUE_FIELDS = 5;

    logic [QUEUE_FIELDS-1:0][2:0] queue_write;
    logic [QUEUE_FIELDS-1:0][2:0] queue_first_read;
    logic [QUEUE_FIELDS-1:0][2:0] queue_first_read_commit;
    logic [QUEUE_FIELDS-1:0][2:0] queue_between_reads;
    logic [QUEUE_FIELDS-1:0][2:0] queue_unread;

    assign queue_write = {queue_write_error, queue_write_w1, queue_write_w0, queue_write_u2, queue_write_u1};

    function automatic int queue_first_offset(input int field);
        case (field)
            0, 1:    return MUL_DIAGONAL - 1;
            2:       return W0_SUM;
            3:       return W1_SUM;
            default: return MUL_W0 - 1;
        endcase
    endfunction

    function automatic int queue_last_offset(input int field);
        case (field)
            0, 1:    return MUL_ENERGY - 1;
            2:       return W0_SUM;
            3:       return W1_SUM;
            default: return MUL_W1 - 1;
        endcase
    endfunction

    function automatic string queue_field_name(input int field);
        case (field)
            0:       return "u1";
            1:       return "u2";
            2:       return "w0";
            3:       return "w1";
            default: return "e";
        endcase
    endfunction

    // mark the first read and the cycles up to the last
    always_comb begin
        queue_first_read        = '0;
        queue_first_read_commit = '0;
        queue_between_reads     = '0;
        for (int n = 0; n < 2; n++) begin
            for (int field = 0; field < QUEUE_FIELDS; field++) begin
                if (active[n] && int'(count[n]) == queue_first_offset(field)) begin
                    queue_first_read[field][slot[n]]        = 1'b1;
                    queue_first_read_commit[field][slot[n]] = commit_flag[n];
                end
                if (active[n] && int'(count[n]) >= queue_first_offset(field) && int'(count[n]) < queue_last_offset(field)) begin
                    queue_between_reads[field][slot[n]] = 1'b1;
                end
            end
        end
    end

    // An entry is unread from its write to its update's first read.
    always_ff @(posedge clock or negedge reset_n) begin
        if (!reset_n) begin
            queue_unread <= '0;
        end else begin
            queue_unread <= queue_write | (queue_unread & ~queue_first_read);
        end
    end

    // A write takes effect at the end of its cycle, so a read in the same
    // cycle still sees the entry before it. Check the first read only for an
    // update that can still write back, because a held or restarted one
    // changes nothing.
    always_ff @(posedge clock) begin
        if (reset_n) begin
            for (int field = 0; field < QUEUE_FIELDS; field++) begin
                for (int s = 0; s < 3; s++) begin
                    assert (!(queue_first_read_commit[field][s] && !queue_unread[field][s]))
                        else $error("rls_engine: update reads %s of slot %0d before the equalizer writes it, cycle %0d",
                                    queue_field_name(field), s, cycle);
                    assert (!(queue_write[field][s] && queue_unread[field][s] && !queue_first_read[field][s]))
                        else $error("rls_engine: %s of slot %0d overwritten before its update reads it, cycle %0d",
                                    queue_field_name(field), s, cycle);
                    assert (!(queue_write[field][s] && queue_between_reads[field][s]))
                        else $error("rls_engine: %s of slot %0d overwritten between the reads of its update, cycle %0d",
                                    queue_field_name(field), s, cycle);
                end
            end
        end
    end

    // start only into an idle context
    always_ff @(posedge clock) begin
        if (reset_n) begin
            if (start) begin
                assert (!active[start_context])
                    else $error("rls_engine: start into a busy context");
            end
        end
    end

    // update latency from the covariance read at offset 0 to each write-back
    always_ff @(posedge clock) begin
        for (int n = 0; n < 2; n++) begin
            if (active[n] && (uses_covariance_write(count[n]) || uses_weight_write(count[n]))) begin
                assert (int'(count[n]) + 1 <= UPDATE_CYCLES)
                    else $error("rls_engine: write-back %0d cycles after the covariance read", int'(count[n]) + 1);
            end
        end
    end

    // macro clocks stop in a frame hold
    always_ff @(posedge core_clock) begin
        assert (frame_enable || !(u_mem_covariance.write_clock_enable || u_mem_covariance.read_clock_enable))
            else $error("rls_engine: covariance memory clocked in a frame hold");
    end

endmodule
