// Phase and timing recovery
//
// Every step is sliced on its C0 outputs, and stage D registers the phase and timing errors of
// those tentative decisions. Stage L runs both second-order loop filters and the lock detector.
// The phase NCO moves at every edge by its frequency word for each valid input group plus the
// phase kick, and the timing NCO moves at every fire and sets the buffer advance.

module sync_loop (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        cfg_load,
    input  logic        cfg_first,
    input  logic        cfg_phase_seed_loaded,
    input  logic        cfg_freq_seed_loaded,
    input  logic        cfg_timing_seed_loaded,
    input  logic        cfg_phase_loop,
    input  logic        cfg_timing_loop,
    input  logic [3:0]  cfg_kp_phase,
    input  logic [3:0]  cfg_ki_phase,
    input  logic [3:0]  cfg_kp_timing,
    input  logic [3:0]  cfg_ki_timing,
    input  logic [15:0] cfg_phase_seed,
    input  logic [23:0] cfg_freq_seed,
    input  logic [15:0] cfg_timing_seed,
    input  logic [9:0]  cfg_lock_threshold,
    input  logic        in_valid,
    input  logic        fire,
    input  logic        step_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [63:0] step_data,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [15:0] theta,
    output logic [2:0]  adv,
    output logic [1:0]  phase_index,
    output logic        locked,
    output logic [7:0]  lock_score,
    output logic [23:0] p_freq
);

    function automatic logic signed [10:0] signed_term(input logic signed [7:0] value, input logic negate);
        logic signed [10:0] extended;
        extended = 11'(value);
        return negate ? -extended : extended;
    endfunction

    function automatic logic signed [23:0] saturate(input logic signed [25:0] value);
        if (value > 26'sh7fffff) begin
            return 24'sh7fffff;
        end else if (value < -26'sh800000) begin
            return -24'sh800000;
        end else begin
            return value[23:0];
        end
    endfunction

    // Seed loads, for seeds in the transfer only
    logic phase_seed_load;
    logic freq_seed_load;
    logic timing_seed_load;

    assign phase_seed_load = cfg_load & cfg_phase_seed_loaded & (cfg_first | !cfg_phase_loop);
    assign freq_seed_load = cfg_load & cfg_freq_seed_loaded & (cfg_first | !cfg_phase_loop);
    assign timing_seed_load = cfg_load & cfg_timing_seed_loaded & (cfg_first | !cfg_timing_loop);

    // D decisions and errors
    logic signed [7:0]  z0a_i;
    logic signed [7:0]  z0a_q;
    logic signed [7:0]  z0b_i;
    logic signed [7:0]  z0b_q;
    logic signed [7:0]  previous_i;
    logic               previous_negative;
    logic               negative_a;
    logic               negative_b;
    logic               negative_previous;
    logic signed [9:0]  phase_detector;
    logic signed [10:0] timing_detector;
    logic        [8:0]  level_detector;

    assign z0a_i = step_data[31:24];
    assign z0a_q = step_data[23:16];
    assign z0b_i = step_data[63:56];
    assign z0b_q = step_data[55:48];

    assign negative_a = z0a_i[7];
    assign negative_b = z0b_q[7];
    assign negative_previous = previous_negative;

    assign phase_detector = 10'(signed_term(z0a_q, negative_a) + signed_term(z0b_i, !negative_b));
    assign timing_detector = signed_term(z0a_q, negative_previous) + signed_term(previous_i, !negative_a) + signed_term(z0b_i, negative_a) + signed_term(z0a_q, !negative_b);
    assign level_detector = 9'(signed_term(z0a_i, negative_a)) + 9'(signed_term(z0b_q, negative_b));

    logic               step_clk;
    logic               error_valid;
    logic signed [9:0]  e_phase;
    logic signed [10:0] e_timing;
    logic        [8:0]  e_level;

    clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step_valid),
        .test_enable(test_enable),
        .gated_clk  (step_clk)
    );

    always_ff @(posedge step_clk) begin
        e_phase <= phase_detector;
        e_timing <= timing_detector;
        e_level <= level_detector;
    end

    always_ff @(posedge step_clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_i <= 8'sd0;
            previous_negative <= 1'b0;
        end else begin
            previous_i <= z0b_i;
            previous_negative <= negative_b;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            error_valid <= 1'b0;
        end else begin
            error_valid <= step_valid;
        end
    end

    // L loop filters
    logic               phase_correction;
    logic               timing_correction;
    logic signed [24:0] phase_proportional;
    logic signed [24:0] phase_integral;
    logic signed [25:0] phase_frequency_sum;
    logic signed [25:0] timing_proportional;
    logic signed [25:0] timing_integral;
    logic signed [25:0] timing_frequency_sum;
    logic signed [23:0] t_freq;
    logic signed [15:0] t_kick;
    logic        [15:0] p_kick;

    assign phase_correction = error_valid & cfg_phase_loop;
    assign timing_correction = error_valid & cfg_timing_loop;

    assign phase_proportional = 25'(e_phase) <<< cfg_kp_phase;
    assign phase_integral = 25'(e_phase) <<< cfg_ki_phase;
    assign phase_frequency_sum = 26'($signed(p_freq)) + 26'(phase_integral >>> 4);

    assign timing_proportional = 26'(e_timing) <<< cfg_kp_timing;
    assign timing_integral = 26'(e_timing) <<< cfg_ki_timing;
    assign timing_frequency_sum = 26'(t_freq) + (timing_integral >>> 4);

    logic loop_clk;

    clock_gate u_loop_gate (
        .clk        (clk),
        .enable     (error_valid | cfg_load),
        .test_enable(test_enable),
        .gated_clk  (loop_clk)
    );

    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            p_freq <= 24'd0;
        end else if (freq_seed_load) begin
            p_freq <= cfg_freq_seed;
        end else if (phase_correction) begin
            p_freq <= saturate(phase_frequency_sum);
        end
    end

    // t_freq has no seed: a TIMING_SEED load leaves it as it is
    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            t_freq <= 24'sd0;
        end else if (timing_correction) begin
            t_freq <= saturate(timing_frequency_sum);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            p_kick <= 16'd0;
        end else if (phase_correction) begin
            p_kick <= 16'(phase_proportional >>> 8);
        end else begin
            p_kick <= 16'd0;
        end
    end

    // Lock detector, which also needs signal on both axes
    logic [9:0] phase_magnitude;

    assign phase_magnitude = e_phase[9] ? 10'd0 - e_phase : e_phase;

    always_ff @(posedge loop_clk or negedge rst_n) begin
        if (!rst_n) begin
            lock_score <= 8'd0;
        end else if (error_valid) begin
            if (phase_magnitude < cfg_lock_threshold && phase_magnitude < 10'(e_level)) begin
                if (lock_score != 8'd255) begin
                    lock_score <= lock_score + 8'd1;
                end
            end else if (lock_score < 8'd8) begin
                lock_score <= 8'd0;
            end else begin
                lock_score <= lock_score - 8'd8;
            end
        end
    end

    assign locked = lock_score[7];

    // Phase NCO
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            theta <= 16'd0;
        end else if (phase_seed_load) begin
            theta <= cfg_phase_seed;
        end else begin
            theta <= theta + (in_valid ? p_freq[23:8] : 16'd0) + p_kick;
        end
    end

    // Timing NCO
    logic signed [17:0] timing_sum;
    logic               tau_clk;
    logic        [15:0] tau;

    assign timing_sum = $signed({2'b00, tau}) + $signed({{2{t_freq[23]}}, t_freq[23:8]}) + $signed({{2{t_kick[15]}}, t_kick});
    assign adv = 3'd4 + {timing_sum[17], timing_sum[17:16]};
    assign phase_index = tau[15:14];

    clock_gate u_tau_gate (
        .clk        (clk),
        .enable     (fire | timing_seed_load),
        .test_enable(test_enable),
        .gated_clk  (tau_clk)
    );

    always_ff @(posedge tau_clk or negedge rst_n) begin
        if (!rst_n) begin
            tau <= 16'd0;
        end else if (timing_seed_load) begin
            tau <= cfg_timing_seed;
        end else begin
            tau <= timing_sum[15:0];
        end
    end

    // Pending timing correction, restarted by each fire
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t_kick <= 16'sd0;
        end else if (timing_seed_load) begin
            t_kick <= 16'sd0;
        end else if (fire) begin
            t_kick <= timing_correction ? 16'(timing_proportional >>> 8) : 16'sd0;
        end else if (timing_correction) begin
            t_kick <= t_kick + 16'(timing_proportional >>> 8);
        end
    end

endmodule
