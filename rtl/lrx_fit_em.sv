// Six EM iterations over one window on a fixed 160-cycle schedule.
// The E-step issues one sample and component pair per cycle from a ring of
// exponents, normalizes the four densities of each sample and adds each
// weight into a ring of moment accumulators. The M-step turns each
// component's moments into its next exponent, slope and curvature, and
// borrows the two multipliers of the E-step, whose busy cycles never overlap.
module lrx_fit_em (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        start,
    output logic        start_ready,
    input  logic [3:0]  init_enable,
    input  logic [19:0] init_mean,
    input  logic [3:0]  peak_msb,
    output logic [4:0]  sample_index,
    input  logic [9:0]  sample_level,
    output logic        iteration_start,
    output logic        result_valid,
    output logic [3:0]  result_enable,
    output logic [63:0] result_mean,
    output logic [47:0] result_amplitude,
    output logic [31:0] result_width
);

    localparam int unsigned LOG2_SQRT_2PI = 5430;

    // schedule
    logic [7:0] cycle;
    logic [2:0] iteration;
    logic       running;
    logic       in_iteration;
    logic       chained;
    logic       inject_init;
    logic       mstep_run;
    logic [4:0] mtime;
    logic       accept;
    logic       estep;
    logic       issue;

    assign start_ready = !running || (in_iteration && iteration == 3'd5 && cycle == 8'd157);
    assign accept = start && start_ready;
    assign estep = running && in_iteration;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cycle <= 8'd157;
            iteration <= 3'd0;
            running <= 1'b0;
            in_iteration <= 1'b0;
            chained <= 1'b0;
            inject_init <= 1'b0;
            mstep_run <= 1'b0;
            mtime <= 5'd31;
            result_valid <= 1'b0;
            issue <= 1'b0;
        end else begin
            issue <= running && ((in_iteration && cycle < 8'd127)
                || (cycle == 8'd159 && !(in_iteration && !chained && iteration == 3'd5)));
            result_valid <= estep && iteration == 3'd5 && cycle == 8'd159;

            if (accept && !running) begin
                cycle <= 8'd158;
                running <= 1'b1;
                in_iteration <= 1'b0;
                inject_init <= 1'b1;
            end else if (running) begin
                cycle <= (cycle == 8'd159) ? 8'd0 : cycle + 8'd1;
                if (accept) begin
                    chained <= 1'b1;
                    inject_init <= 1'b1;
                end
                if (cycle == 8'd159) begin
                    chained <= 1'b0;
                    if (!in_iteration || chained) begin
                        in_iteration <= 1'b1;
                        iteration <= 3'd0;
                    end else if (iteration == 3'd5) begin
                        running <= 1'b0;
                        in_iteration <= 1'b0;
                    end else begin
                        iteration <= iteration + 3'd1;
                    end
                end
            end

            if (accept && !running) begin
                mtime <= 5'd20;
                mstep_run <= 1'b0;
            end else if (estep && cycle == 8'd137) begin
                mtime <= 5'd0;
                mstep_run <= 1'b1;
            end else if (mtime != 5'd31) begin
                mtime <= mtime + 5'd1;
            end

            // a start in the cycle of the last injection must keep its own
            if (mtime == 5'd24 && !accept) begin
                inject_init <= 1'b0;
            end
        end
    end

    assign iteration_start = estep && cycle == 8'd0;

    function automatic logic in_range(input logic [7:0] value, input logic [7:0] low, input logic [7:0] high);
        return value >= low && value <= high;
    endfunction

    function automatic logic window(input logic [4:0] value, input int unsigned offset);
        return value >= 5'(offset) && value <= 5'(offset + 3);
    endfunction

    // A Newton correction 2 - x y0 lies within 1 +- 2^-7 for every table
    // entry, so it is kept as its 9-bit offset from 1.0 (U1.15).
    function automatic logic [15:0] correction_value(input logic [8:0] delta);
        return {~delta[8], {6{delta[8]}}, delta};
    endfunction

    function automatic logic [4:0] leading_one(input logic [31:0] value);
        logic [4:0]  position;
        logic [31:0] rest;
        rest = value;
        for (int level = 4; level >= 0; level--) begin
            position[level] = (rest >> (1 << level)) != 32'd0;
            if (position[level]) begin
                rest = rest >> (1 << level);
            end
        end
        return position;
    endfunction

    // E-step phases, all within one iteration
    logic density_valid;
    logic sum_done;
    logic seed_phase;
    logic scale_phase;
    logic correct_phase;
    logic clear_moments;
    logic [1:0] component;

    assign density_valid = estep && in_range(cycle, 1, 128);
    assign sum_done = density_valid && cycle[1:0] == 2'd0;
    assign seed_phase = estep && in_range(cycle, 5, 129) && cycle[1:0] == 2'd1;
    assign scale_phase = estep && in_range(cycle, 6, 130) && cycle[1:0] == 2'd2;
    assign correct_phase = estep && in_range(cycle, 7, 131) && cycle[1:0] == 2'd3;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            clear_moments <= 1'b0;
        end else begin
            clear_moments <= estep && in_range(cycle, 7, 10);
        end
    end
    assign component = cycle[1:0];
    assign sample_index = 5'd31 - cycle[6:2];

    // M-step phases, component mtime - offset
    logic mstep_0;
    logic mstep_1;
    logic mstep_12;
    logic mstep_15;
    logic mstep_18;
    logic inject;

    assign mstep_0 = mstep_run && window(mtime, 0);
    assign mstep_12 = mstep_run && window(mtime, 12);
    assign inject = (mstep_run || inject_init) && window(mtime, 21);

    // tables and multipliers
    logic [6:0]  exp_index;
    logic [14:0] exp_value;
    logic [6:0]  recip_index;
    logic [9:0]  seed;
    // the seeds of K / v come from the variance's own table
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] p_k_seed;
    logic [14:0] p_k_seed_sq;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0] log_mantissa;
    logic        m1_valid;
    logic [15:0] m1_a;
    logic [15:0] m1_b;
    logic [31:0] m1_product;
    logic        m2_valid;
    logic [15:0] m2_a;
    logic [15:0] m2_b;
    // products are truncated to the fraction that each step keeps
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0] m2_product;
    logic [31:0] m2_product_next;
    /* verilator lint_on UNUSEDSIGNAL */

    lrx_fit_exp_rom u_exp_rom (
        .index (exp_index),
        .value (exp_value)
    );

    lrx_fit_recip_rom u_recip_rom (
        .index        (recip_index),
        .seed         (seed),
        .k_seed       (p_k_seed),
        .k_seed_sq    (p_k_seed_sq),
        .log_mantissa (log_mantissa)
    );

    lrx_fit_mult u_mult_1 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .valid      (m1_valid),
        .operand_a  (m1_a),
        .operand_b  (m1_b),
        .product    (m1_product),
        /* verilator lint_off PINCONNECTEMPTY */
        .product_next ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    lrx_fit_mult u_mult_2 (
        .core_clk   (core_clk),
        .core_rst_n (core_rst_n),
        .valid      (m2_valid),
        .operand_a  (m2_a),
        .operand_b  (m2_b),
        .product    (m2_product),
        .product_next (m2_product_next)
    );

    // exponent ring, component cycle[1:0] at the head
    logic signed [28:0] ring_e [4];
    logic signed [24:0] ring_d [4];
    logic signed [19:0] ring_dd [4];
    logic [3:0]         enable;
    logic signed [28:0] inject_e;
    logic signed [24:0] inject_d;
    logic signed [19:0] inject_dd;
    logic               inject_enable;
    logic [1:0]         inject_component;
    logic [14:0]        mstep_e_low;
    logic [13:0]        mstep_c_high;
    logic [13:0]        mstep_p_high;
    logic               mstep_e_carry;
    logic [28:0]        mstep_e;
    logic signed [24:0] mstep_d;
    logic signed [19:0] mstep_dd;
    logic [5:0]         start_distance;

    assign inject_component = 2'(mtime - 5'd21);
    assign start_distance = 6'd31 - {1'b0, init_mean[5 * inject_component +: 5]};

    always_comb begin
        if (inject_init) begin
            inject_e = -29'(32'(start_distance) * 32'(start_distance) << 14);
            inject_d = 25'((32'(start_distance) * 2 - 1) << 14);
            inject_dd = -20'sd32768;
            inject_enable = init_enable[inject_component];
        end else begin
            inject_e = signed'(mstep_e);
            inject_d = mstep_d;
            inject_dd = mstep_dd;
            inject_enable = result_enable[inject_component];
        end
    end

    // step of the head entry, kept only when a sample is issued
    // The issue flag selects the stepped entry after the adders instead of
    // gating their addends, which takes its high fanout off the front of the add.
    logic [28:0] stepped_e;
    logic [24:0] stepped_d;

    lrx_fit_adder #(.WIDTH(29)) u_step_e (
        .augend   (ring_e[0]),
        .addend   (29'(ring_d[0])),
        .carry_in (1'b0),
        .sum      (stepped_e)
    );

    lrx_fit_adder #(.WIDTH(25)) u_step_d (
        .augend   (ring_d[0]),
        .addend   (25'(ring_dd[0])),
        .carry_in (1'b0),
        .sum      (stepped_d)
    );

    // new entries replace the head's successor as it moves to the head
    always_ff @(posedge core_clk) begin
        ring_e[3] <= issue ? stepped_e : ring_e[0];
        ring_d[3] <= issue ? stepped_d : ring_d[0];
        ring_dd[3] <= ring_dd[0];
        ring_e[2] <= ring_e[3];
        ring_d[2] <= ring_d[3];
        ring_dd[2] <= ring_dd[3];
        ring_e[1] <= ring_e[2];
        ring_d[1] <= ring_d[2];
        ring_dd[1] <= ring_dd[2];
        ring_e[0] <= inject ? inject_e : ring_e[1];
        ring_d[0] <= inject ? inject_d : ring_d[1];
        ring_dd[0] <= inject ? inject_dd : ring_dd[1];
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable <= 4'd0;
        end else if (inject) begin
            enable[inject_component] <= inject_enable;
        end
    end

    // density 2^e
    logic signed [12:0] exponent_integer;
    logic [15:0]        density;
    logic [15:0]        density_reg;

    assign exponent_integer = ring_e[0][28:16];

    always_comb begin
        if (!enable[component] || exponent_integer < -13'sd15) begin
            density = 16'd0;
        end else if (exponent_integer >= 13'sd2) begin
            density = 16'hFFFF;
        end else if (exponent_integer >= 13'sd0) begin
            density = 16'(exp_value) << exponent_integer[0];
        end else begin
            density = 16'(exp_value) >> 4'(-exponent_integer);
        end
    end

    always_ff @(posedge core_clk) begin
        density_reg <= density;
    end

    // sum and normalization of the four densities
    logic [17:0] sum_partial;
    logic [17:0] sum_total;
    logic [17:0] sum_reg;
    logic [4:0]  sum_point;
    logic [4:0]  sum_reg_point;
    logic [11:0] sum_norm;
    logic [4:0]  sum_point_reg;

    // The leading one is found as the sum completes and registered beside it,
    // so that the seed cycle holds only the shift and the table.
    assign sum_total = sum_partial + 18'(density_reg);
    assign sum_point = leading_one(32'(sum_total));
    assign sum_norm = 12'((30'(sum_reg) << 11) >> sum_reg_point);

    // The E-step has its own copy of the seeds, since the normalization of the
    // sum leaves no time for the select in front of the shared table.
    logic [9:0]  sum_seed_table;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [11:0] sum_k_seed;
    logic [14:0] sum_k_seed_sq;
    logic [11:0] sum_log_mantissa;
    /* verilator lint_on UNUSEDSIGNAL */

    lrx_fit_recip_rom u_sum_recip_rom (
        .index        (sum_norm[10:4]),
        .seed         (sum_seed_table),
        .k_seed       (sum_k_seed),
        .k_seed_sq    (sum_k_seed_sq),
        .log_mantissa (sum_log_mantissa)
    );

    always_ff @(posedge core_clk) begin
        if (density_valid) begin
            sum_partial <= (cycle[1:0] == 2'd1) ? 18'(density_reg) : sum_total;
        end
        if (sum_done) begin
            sum_reg <= sum_total;
            sum_reg_point <= sum_point;
        end
        if (seed_phase) begin
            sum_point_reg <= sum_reg_point;
        end
    end

    // reciprocal of the sum, one Newton step
    // The product of the sum and its seed lies within 2^21 +- 2^14, so its
    // low 16 bits are enough for the correction 2 - S y0.
    logic [9:0]         level;
    logic [9:0]         sum_seed;
    logic [11:0]        seed_norm;
    logic [14:0]        scaled_low;
    logic [14:0]        scaled_high;
    logic [15:0]        estimate;
    logic signed [16:0] deviation;
    logic [15:0]        scaled_hold;
    logic [8:0]         correction;
    logic [15:0]        scaled_hold_next;
    logic [8:0]         correction_next;

    assign deviation = -17'(signed'(estimate));
    assign scaled_hold_next = correct_phase ? 16'((20'(scaled_low) + (20'(scaled_high) << 5)) >> 4) : scaled_hold;
    assign correction_next = correct_phase ? 9'(deviation >>> 6) : correction;

    always_ff @(posedge core_clk) begin
        if (seed_phase) begin
            sum_seed <= sum_seed_table;
            seed_norm <= sum_norm;
            level <= sample_level;
        end
        if (scale_phase) begin
            scaled_low <= 15'(level) * 15'(sum_seed[4:0]);
            scaled_high <= 15'(level) * 15'(sum_seed[9:5]);
            estimate <= 16'(seed_norm) * 16'(sum_seed);
        end
        scaled_hold <= scaled_hold_next;
        correction <= correction_next;
    end

    // densities scaled by the exponent of the sum
    logic [15:0] density_delay [5];
    logic [15:0] share_delay [3];

    always_ff @(posedge core_clk) begin
        density_delay[0] <= density_reg;
        for (int stage = 1; stage < 5; stage++) begin
            density_delay[stage] <= density_delay[stage - 1];
        end
        share_delay[0] <= 16'((32'(density_delay[4]) << 15) >> sum_point_reg);
        for (int stage = 1; stage < 3; stage++) begin
            share_delay[stage] <= share_delay[stage - 1];
        end
    end

    // moment accumulators, a ring with component cycle[1:0] at the head
    // The ring is cleared in the four cycles before the first weight arrives,
    // which takes the operand selects out of the add loop. The adders run
    // freely outside the weight cycles 12 to 139, and the M-step takes each
    // component's moments in the cycle after its last weight.
    logic [31:0] acc_p [4];
    logic [31:0] acc_q [4];
    logic [31:0] acc_r [4];
    // Each update is one 32-bit add, made as a prefix add over the bits that
    // the addend can reach and a select of the upper half, whose increment
    // is formed a ring stage earlier. A weight has 16 bits, P stays below
    // 2^21 and Q below 2^25, so the addends of P, Q and R reach bits 15, 20
    // and 24.
    logic [31:0] next_p;
    logic [31:0] next_q;
    logic [31:0] next_r;
    logic [16:0] low_p;
    logic [21:0] low_q;
    logic [25:0] low_r;
    logic [15:0] high_p_carried;
    logic [10:0] high_q_carried;
    logic [6:0]  high_r_carried;

    lrx_fit_adder #(.WIDTH(17)) u_add_p (
        .augend   ({1'b0, acc_p[0][15:0]}),
        .addend   ({1'b0, m1_product[30:15]}),
        .carry_in (1'b0),
        .sum      (low_p)
    );

    lrx_fit_adder #(.WIDTH(22)) u_add_q (
        .augend   ({1'b0, acc_q[0][20:0]}),
        .addend   ({1'b0, acc_p[0][20:0]}),
        .carry_in (1'b0),
        .sum      (low_q)
    );

    lrx_fit_adder #(.WIDTH(26)) u_add_r (
        .augend   ({1'b0, acc_r[0][24:0]}),
        .addend   ({1'b0, acc_q[0][24:0]}),
        .carry_in (1'b0),
        .sum      (low_r)
    );

    always_ff @(posedge core_clk) begin
        high_p_carried <= acc_p[1][31:16] + 16'd1;
        high_q_carried <= acc_q[1][31:21] + 11'd1;
        high_r_carried <= acc_r[1][31:25] + 7'd1;
    end

    assign next_p = {low_p[16] ? high_p_carried : acc_p[0][31:16], low_p[15:0]};
    assign next_q = {low_q[21] ? high_q_carried : acc_q[0][31:21], low_q[20:0]};
    assign next_r = {low_r[25] ? high_r_carried : acc_r[0][31:25], low_r[24:0]};

    always_ff @(posedge core_clk) begin
        acc_p[3] <= clear_moments ? 32'd0 : next_p;
        acc_q[3] <= clear_moments ? 32'd0 : next_q;
        acc_r[3] <= clear_moments ? 32'd0 : next_r;
        for (int stage = 0; stage < 3; stage++) begin
            acc_p[stage] <= acc_p[stage + 1];
            acc_q[stage] <= acc_q[stage + 1];
            acc_r[stage] <= acc_r[stage + 1];
        end
    end

    // moments about sample 16, a cycle ahead of M-step offset 0
    // P stays below 2^21, |Q - 16 P| below 2^25 and 2 R - 32 Q + Q + 256 P
    // below 2^29, so the sums are taken modulo those widths.
    logic [25:0] centre_q;
    logic [24:0] centre_q_negated;
    logic [28:0] r_less_q;
    logic [28:0] q_plus_p;
    logic [20:0] prep_p;
    logic [25:0] prep_q;
    logic [24:0] prep_q_negated;
    logic [28:0] prep_r_less_q;
    logic [28:0] prep_q_plus_p;

    lrx_fit_adder #(.WIDTH(26)) u_centre_q (
        .augend   (acc_q[3][25:0]),
        .addend   (~{acc_p[3][21:0], 4'd0}),
        .carry_in (1'b1),
        .sum      (centre_q)
    );

    // 16 P - Q beside Q - 16 P, so that offset 0 only picks the magnitude
    lrx_fit_adder #(.WIDTH(25)) u_centre_q_negated (
        .augend   ({acc_p[3][20:0], 4'd0}),
        .addend   (~acc_q[3][24:0]),
        .carry_in (1'b1),
        .sum      (centre_q_negated)
    );

    lrx_fit_adder #(.WIDTH(29)) u_r_less_q (
        .augend   ({acc_r[3][27:0], 1'b0}),
        .addend   (~{acc_q[3][23:0], 5'd0}),
        .carry_in (1'b1),
        .sum      (r_less_q)
    );

    lrx_fit_adder #(.WIDTH(29)) u_q_plus_p (
        .augend   (acc_q[3][28:0]),
        .addend   ({acc_p[3][20:0], 8'd0}),
        .carry_in (1'b0),
        .sum      (q_plus_p)
    );

    always_ff @(posedge core_clk) begin
        prep_p <= acc_p[3][20:0];
        prep_q <= centre_q;
        prep_q_negated <= centre_q_negated;
        prep_r_less_q <= r_less_q;
        prep_q_plus_p <= q_plus_p;
    end

    // M-step offset 0: sign and magnitude of the mean offset, centred second moment, P normalized
    logic [1:0]  component_0;
    logic [28:0] centre_r;
    logic [4:0]  prep_point;
    logic [15:0] p_norm;
    logic [15:0] step1_p_norm;
    logic [24:0] step1_q;
    logic        step1_negative;
    logic [28:0] step1_r;
    logic [4:0]  step1_point;
    logic [3:0]  keep;

    assign component_0 = mtime[1:0];
    assign p_norm = 16'((36'(prep_p) << 15) >> prep_point);

    // The leading one of P is found as P leaves the ring, a cycle ahead, so
    // that offset 0 holds only the normalizing shift.
    always_ff @(posedge core_clk) begin
        prep_point <= leading_one(32'(acc_p[3][20:0]));
    end

    lrx_fit_adder #(.WIDTH(29)) u_centre_r (
        .augend   (prep_r_less_q),
        .addend   (prep_q_plus_p),
        .carry_in (1'b0),
        .sum      (centre_r)
    );

    always_ff @(posedge core_clk) begin
        step1_p_norm <= p_norm;
        step1_q <= prep_q[25] ? prep_q_negated : prep_q[24:0];
        step1_negative <= prep_q[25];
        step1_r <= centre_r;
        step1_point <= prep_point;
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            keep <= 4'd0;
        end else if (mstep_0) begin
            keep[component_0] <= enable[component_0] && prep_p >= 21'd64;
        end
    end

    assign result_enable = keep;

    // offset 1: Q and R normalized by the leading one of P, its seed and log2 P
    logic [15:0]        step2_r;
    logic [9:0]         step2_seed;
    logic signed [17:0] log_p;
    logic signed [17:0] log_p_file [4];
    logic [1:0]         component_1;
    logic [15:0]        r_delay [3];
    logic [9:0]         seed_delay [3];
    logic [10:0]        negative_delay;

    assign component_1 = 2'(mtime - 5'd1);
    assign log_p = 18'((18'(step1_point) - 18'd6) << 12) + 18'(log_mantissa);

    always_ff @(posedge core_clk) begin
        step2_r <= 16'((36'(step1_r) << 7) >> step1_point);
        step2_seed <= seed;
        if (mstep_1) begin
            log_p_file[component_1] <= log_p;
        end
        r_delay[0] <= step2_r;
        seed_delay[0] <= step2_seed;
        for (int stage = 1; stage < 3; stage++) begin
            r_delay[stage] <= r_delay[stage - 1];
            seed_delay[stage] <= seed_delay[stage - 1];
        end
        negative_delay <= {negative_delay[9:0], step1_negative};
    end

    // offsets 4 and 8: correction, mean offset and second moment
    logic signed [18:0] t_deviation;
    logic [8:0]  step5_correction;
    logic [15:0] step5_q;
    logic [8:0]  step6_correction;
    logic [8:0]  correction_delay [3];
    logic [15:0] offset_raw;
    logic [15:0] offset_limit;
    logic [15:0] step9_offset;
    logic [15:0] step9_r;
    logic [15:0] step10_offset;
    logic [15:0] step11_offset;
    logic [15:0] step12_offset;

    assign offset_raw = m1_product[30:15];
    assign offset_limit = negative_delay[6] ? 16'd32768 : 16'd30720;

    // t = P y0 lies within 2^25 +- 2^18
    assign t_deviation = -19'(signed'(m1_product[18:0]));

    always_ff @(posedge core_clk) begin
        step5_correction <= 9'(t_deviation >>> 10);
        step5_q <= m2_product[25:10];
        step6_correction <= step5_correction;
        correction_delay[0] <= step6_correction;
        for (int stage = 1; stage < 3; stage++) begin
            correction_delay[stage] <= correction_delay[stage - 1];
        end
        step9_offset <= (m1_product[31:15] > 17'(offset_limit)) ? offset_limit : offset_raw;
        step9_r <= m2_product[25:10];
        step10_offset <= step9_offset;
        step11_offset <= step10_offset;
        step12_offset <= step11_offset;
    end

    // part of (15 -+ offset)^2 known before the square
    logic signed [20:0] offset_times_15;
    logic signed [20:0] offset_times_15_reg;
    logic [31:0]        distance_sq_base;

    assign offset_times_15 = negative_delay[8]
        ? (21'(step10_offset) << 4) - 21'(step10_offset)
        : 21'(step10_offset) - (21'(step10_offset) << 4);

    always_ff @(posedge core_clk) begin
        offset_times_15_reg <= offset_times_15;
        distance_sq_base <= 32'd943718400 + (32'(offset_times_15_reg) << 12);
    end

    // offset 12: variance, mean and distance from sample 31
    logic [1:0]         component_12;
    logic signed [17:0] variance_raw;
    logic [14:0]        variance;
    logic [15:0]        mean;
    // (15 - mean offset)^2 in U10.22, of which U10.6 is kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [31:0]        distance_sq_full;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [14:0]        step13_variance;
    logic [15:0]        mean_file [4];
    logic [15:0]        distance_sq_file [4];

    assign component_12 = 2'(mtime - 5'd12);
    assign variance_raw = 18'(m2_product[30:15]) - 18'(m1_product[30:15]);
    assign variance = (variance_raw < 18'sd32) ? 15'd32 : (variance_raw > 18'sd32767) ? 15'd32767 : variance_raw[14:0];
    assign mean = negative_delay[10] ? 16'd32768 - step12_offset : 16'd32768 + step12_offset;

    lrx_fit_adder #(.WIDTH(32)) u_distance_sq (
        .augend   (distance_sq_base),
        .addend   ({1'b0, m1_product[30:0]}),
        .carry_in (1'b0),
        .sum      (distance_sq_full)
    );

    always_ff @(posedge core_clk) begin
        step13_variance <= variance;
        if (mstep_12) begin
            mean_file[component_12] <= mean;
            distance_sq_file[component_12] <= distance_sq_full[31:16];
        end
    end

    // offset 13: normalization of v
    // The table read has its own stage at offset 14, which leaves q a cycle
    // too late for its slot on M1. q runs on M2 at offsets 15 to 18 instead,
    // and a u follows on M2 at 19 to 22. The cycle comes from a, which goes
    // to M1 at offset 18 as soon as it is formed, and from the slope, which
    // enters the ring without a register.
    logic [4:0]         step13_point;
    logic [15:0]        v_norm;
    logic [15:0]        step14_v;
    logic [4:0]         step14_point;

    assign step13_point = leading_one(32'(step13_variance));

    // The shift is an OR of copies of v, each selected by its own leading
    // one, which is shallower than a shift by the encoded position. The
    // clamp keeps the leading one at bit 5 or above.
    always_comb begin
        v_norm = 16'd0;
        for (int position = 5; position < 15; position++) begin
            if (step13_variance[position] && (step13_variance >> (position + 1)) == 15'd0) begin
                v_norm = v_norm | 16'(32'(step13_variance) << (15 - position));
            end
        end
    end

    always_ff @(posedge core_clk) begin
        step14_v <= v_norm;
        step14_point <= step13_point;
    end

    // offset 14: seeds K y0 and K y0^2 and log2 v
    // The variance has its own copy of the table, so that its index comes
    // straight from a register with no select in front.
    logic [1:0]         component_14;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [9:0]         v_seed;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [11:0]        k_seed;
    logic [14:0]        k_seed_sq;
    logic [11:0]        v_log_mantissa;
    logic signed [15:0] log_v;
    logic [11:0]        step15_k_seed;
    logic [4:0]         step15_point;
    logic signed [15:0] step15_log_v;
    logic signed [17:0] step15_log_p;

    assign component_14 = 2'(mtime - 5'd14);
    assign log_v = 16'((16'(step14_point) - 16'd7) << 12) + 16'(v_log_mantissa);

    lrx_fit_recip_rom u_variance_recip_rom (
        .index        (step14_v[14:8]),
        .seed         (v_seed),
        .k_seed       (k_seed),
        .k_seed_sq    (k_seed_sq),
        .log_mantissa (v_log_mantissa)
    );

    always_ff @(posedge core_clk) begin
        step15_k_seed <= k_seed;
        step15_point <= step14_point;
        step15_log_v <= log_v;
        step15_log_p <= log_p_file[component_14];
    end

    // offset 15: width and height
    // The width has its own exponential table, because the shared one is
    // taken by the heights at offsets 18 to 21 and by the E-step after.
    logic [1:0]         component_15;
    logic signed [15:0] half_log_v;
    logic signed [17:0] log_height;
    logic [14:0]        width_exp_value;
    logic [18:0]        width_full;
    logic [7:0]         width_file [4];
    logic [11:0]        step16_k_seed;
    logic [4:0]         step16_point;
    logic [11:0]        step17_k_seed;
    logic [4:0]         step17_point;
    logic signed [17:0] height_delay [4];
    logic signed [18:0] log_scale;

    assign component_15 = 2'(mtime - 5'd15);
    assign half_log_v = step15_log_v >>> 1;
    assign log_height = step15_log_p - 18'(half_log_v) - 18'(LOG2_SQRT_2PI);
    assign width_full = 19'(width_exp_value) >> (4'd10 - 4'(half_log_v[15:12]));

    lrx_fit_exp_rom u_width_exp_rom (
        .index (half_log_v[11:5]),
        .value (width_exp_value)
    );

    always_ff @(posedge core_clk) begin
        step16_k_seed <= step15_k_seed;
        step16_point <= step15_point;
        step17_k_seed <= step16_k_seed;
        step17_point <= step16_point;
        height_delay[0] <= log_height;
        for (int stage = 1; stage < 4; stage++) begin
            height_delay[stage] <= height_delay[stage - 1];
        end
        log_scale <= 19'(height_delay[3]) - 19'({peak_msb, 12'd0});
        if (mstep_15) begin
            width_file[component_15] <= (width_full > 19'd255) ? 8'd255 : width_full[7:0];
        end
    end

    // offset 17: a in U2.14
    logic [12:0] a_norm;
    logic [15:0] a_value;
    logic [15:0] a_delay [4];

    assign a_norm = 13'({step17_k_seed, 1'b0} - 13'(m2_product[30:18]));
    assign a_value = (step17_point <= 5'd9) ? 16'(a_norm) << (5'd9 - step17_point) : 16'(a_norm) >> (step17_point - 5'd9);

    always_ff @(posedge core_clk) begin
        a_delay[0] <= a_value;
        for (int stage = 1; stage < 4; stage++) begin
            a_delay[stage] <= a_delay[stage - 1];
        end
    end

    // offset 18: height from its log
    logic [1:0]         component_18;
    // the table takes 7 fraction bits of the log
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] height_log;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [5:0]  height_integer;
    logic [29:0]        height_full;
    logic [11:0]        amplitude_file [4];

    assign component_18 = 2'(mtime - 5'd18);
    assign height_log = height_delay[2];
    assign height_integer = height_log[17:12];

    always_comb begin
        if (height_integer >= 6'sd12) begin
            height_full = 30'(exp_value) << 4'(height_integer - 6'sd12);
        end else if (height_integer > -6'sd4) begin
            height_full = 30'(exp_value) >> 5'(6'sd12 - height_integer);
        end else begin
            height_full = 30'd0;
        end
    end

    always_ff @(posedge core_clk) begin
        if (mstep_18) begin
            amplitude_file[component_18] <= (height_full > 30'd4095) ? 12'd4095 : height_full[11:0];
        end
    end

    // offsets 20 and 21: next exponent, slope and curvature
    // The exponent c - a u^2 is split at bit 15, and its upper half is
    // finished on the way into the ring. The slope 2 a u - a is formed in
    // the cycle of its injection, because a u leaves M2 only then.
    logic [28:0] scale_e;
    logic [28:0] product_e;
    logic [15:0] next_e_low;

    assign scale_e = 29'(log_scale) <<< 4;
    assign product_e = ~{1'b0, m1_product[31:4]};
    assign next_e_low = 16'(scale_e[14:0]) + 16'(product_e[14:0]) + 16'd1;
    assign mstep_e = {mstep_c_high + mstep_p_high + 14'(mstep_e_carry), mstep_e_low};

    lrx_fit_adder #(.WIDTH(25)) u_next_d (
        .augend   (25'({m2_product[31:9], 1'b0})),
        .addend   (~{7'd0, a_delay[3], 2'b00}),
        .carry_in (1'b1),
        .sum      (mstep_d)
    );

    always_ff @(posedge core_clk) begin
        mstep_e_low <= next_e_low[14:0];
        mstep_e_carry <= next_e_low[15];
        mstep_c_high <= scale_e[28:15];
        mstep_p_high <= product_e[28:15];
        mstep_dd <= -20'({a_delay[2], 3'b000});
    end

    // table ports
    always_comb begin
        if (mstep_18) begin
            exp_index = height_log[11:5];
        end else begin
            exp_index = ring_e[0][15:9];
        end
        recip_index = step1_p_norm[14:8];
    end

    // multiplier selects and operands
    // Each operand is registered after its select: the AND-OR of the one-hot
    // selects is formed a cycle ahead, from the values that the stage
    // registers of the old schedule would load, so that a multiplier's
    // partial products start from a register. The selects are the terms of
    // the offset windows one cycle early, and the products keep their cycles.
    logic [1:0] component_17;
    logic       select_2_next;
    logic       select_6_next;
    logic       select_10_next;
    logic       select_15_next;
    logic       select_18_next;
    logic       select_19_next;
    logic       select_estep_next;
    logic       select_weight;
    logic       select_share;
    logic       select_estep;

    assign component_17 = 2'(mtime - 5'd17);
    assign select_2_next = mstep_run && window(mtime, 1);
    assign select_6_next = mstep_run && window(mtime, 5);
    assign select_10_next = mstep_run && window(mtime, 9);
    assign select_15_next = mstep_run && window(mtime, 14);
    assign select_18_next = mstep_run && window(mtime, 17);
    assign select_19_next = mstep_run && window(mtime, 18);
    assign select_estep_next = !(mstep_run && mtime >= 5'd1 && mtime <= 5'd21);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            mstep_1 <= 1'b0;
            mstep_15 <= 1'b0;
            mstep_18 <= 1'b0;
            select_weight <= 1'b0;
            select_share <= 1'b0;
            select_estep <= 1'b1;
        end else begin
            mstep_1 <= mstep_run && window(mtime, 0);
            mstep_15 <= select_15_next;
            mstep_18 <= select_18_next;
            select_weight <= estep && in_range(cycle, 9, 136);
            select_share <= estep && in_range(cycle, 7, 131) && cycle[1:0] == 2'd3;
            select_estep <= select_estep_next;
        end
    end

    // The M-step windows and the E-step never overlap, so each operand is an
    // AND-OR of one-hot selects. The terms, by window: P and its seed (offset
    // 2), Q and the correction of t, R and its seed (6), the mean offset and
    // the correction of u (10), K y0^2 and v (15), a and the square of the
    // distance from sample 31 (18), a and that distance in U5.11 (19), and
    // in the E-step the weight's product, its share, the scaled level and
    // the correction of the sum's reciprocal.
    always_ff @(posedge core_clk) begin
        m1_a <= ({16{select_2_next}} & step1_p_norm)
              | ({16{select_6_next}} & step5_q)
              | ({16{select_10_next}} & step9_offset)
              | ({16{select_18_next}} & a_value)
              | ({16{select_estep_next}} & m2_product_next[30:15]);
        m1_b <= ({16{select_2_next}} & 16'(seed))
              | ({16{select_6_next}} & correction_value(step5_correction))
              | ({16{select_10_next}} & step9_offset)
              | ({16{select_18_next}} & distance_sq_file[component_17])
              | ({16{select_estep_next}} & share_delay[2]);
        m2_a <= ({16{select_2_next}} & 16'((36'(step1_q) << 11) >> step1_point))
              | ({16{select_6_next}} & r_delay[2])
              | ({16{select_10_next}} & step9_r)
              | ({16{select_15_next}} & 16'(k_seed_sq))
              | ({16{select_19_next}} & a_delay[0])
              | ({16{select_estep_next}} & scaled_hold_next);
        m2_b <= ({16{select_2_next}} & 16'(seed))
              | ({16{select_6_next}} & 16'(seed_delay[2]))
              | ({16{select_10_next}} & correction_value(correction_delay[2]))
              | ({16{select_15_next}} & step14_v)
              | ({16{select_19_next}} & (16'd63488 - mean_file[component_18]))
              | ({16{select_estep_next}} & correction_value(correction_next));
    end

    assign m1_valid = !select_estep || select_weight;
    assign m2_valid = !select_estep || select_share;

    // results
    always_comb begin
        for (int index = 0; index < 4; index++) begin
            result_mean[16 * index +: 16] = mean_file[index];
            result_amplitude[12 * index +: 12] = amplitude_file[index];
            result_width[8 * index +: 8] = width_file[index];
        end
    end

endmodule
