// LLR unit, alpha normalization and the three-stage LLR pipeline
//
// On the forward side we store each alpha relative to its best state, clamped to 8 bits, and
// register the word for the alpha macro. On the backward side the unit sees gamma_n and
// beta_{n+1} at the backward ACS inputs in the same tick as the captured alpha word of step n.
// L1 forms the 16 transition sums, L2 takes the maximum of each {dA, dB} quarter and L3 combines
// the quarters into D_A and D_B, then rounds, shifts and saturates them to 6 bits.

module llr_unit
    import leie_demod_pkg::*;
(
    input  logic                     clk,
    input  logic                     test_enable,
    input  logic                     step_valid,
    input  logic [4*METRIC_BITS-1:0] alpha,
    output logic [31:0]              alpha_word,
    input  logic [31:0]              alpha_read_data,
    input  logic [87:0]              gamma,
    input  logic [4*METRIC_BITS-1:0] beta,
    input  logic [1:0]               llr_shift,
    output logic [11:0]              llr_word
);

    typedef logic [METRIC_BITS-1:0] metric_t;

    // Modulo compare, a >= b
    function automatic logic not_less(input metric_t a, input metric_t b);
        metric_t difference;
        difference = a - b;
        return !difference[METRIC_BITS-1];
    endfunction

    // Largest of four from all six pairs, ties to the lower index
    function automatic metric_t maximum4(
        input metric_t v0,
        input metric_t v1,
        input metric_t v2,
        input metric_t v3
    );
        metric_t value [4];
        logic    wins [4];
        metric_t result;
        value[0] = v0;
        value[1] = v1;
        value[2] = v2;
        value[3] = v3;
        result = '0;
        for (int j = 0; j < 4; j++) begin
            wins[j] = 1'b1;
            for (int k = 0; k < 4; k++) begin
                if (k > j) begin
                    wins[j] &= not_less(value[j], value[k]);
                end
                if (k < j) begin
                    wins[j] &= !not_less(value[k], value[j]);
                end
            end
            result |= value[j] & {METRIC_BITS{wins[j]}};
        end
        return result;
    endfunction

    function automatic metric_t maximum2(input metric_t a, input metric_t b);
        return not_less(a, b) ? a : b;
    endfunction

    // sat6((D + 2^(s-1)) >>> s) with s = 3 + llr_shift
    function automatic logic [5:0] scale(input metric_t d, input logic [1:0] shift);
        logic signed [METRIC_BITS:0] rounded;
        logic signed [METRIC_BITS:0] shifted;
        rounded = $signed({d[METRIC_BITS-1], d}) + ((METRIC_BITS+1)'(1) <<< (3'(shift) + 3'd2));
        shifted = rounded >>> (3'(shift) + 3'd3);
        if (shifted > 31) begin
            return 6'd31;
        end
        if (shifted < -31) begin
            return -6'd31;
        end
        return 6'(shifted);
    endfunction

    logic step_clk;

    clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step_valid),
        .test_enable(test_enable),
        .gated_clk  (step_clk)
    );

    // Alpha normalization
    // Each relative metric is the best alpha minus the state's own, clamped to 255, with the best
    // as maximum4 gives it. The best is one of the four, so the relative metric of state x is the
    // clamped difference between the winner and x. All 16 differences come from the same
    // subtractions as the compares, and the win logic selects the clamped ones: the path holds one
    // 12-bit subtraction, the win logic and a four-way select, where taking the best first put a
    // select, a second subtraction and the clamp behind the compares. When the modulo compares
    // leave no winner (the four metrics then span more than half the range, which the ACS never
    // gives), maximum4 gives 0, and so does the zero term here.
    function automatic logic [7:0] clamp(input metric_t distance);
        return distance > 255 ? 8'd255 : distance[7:0];
    endfunction

    metric_t    alpha_state [4];
    metric_t    alpha_difference [4][4];
    logic       alpha_wins [4];
    logic       alpha_none;
    logic [7:0] relative [4];

    for (genvar j = 0; j < 4; j++) begin : g_alpha_state
        assign alpha_state[j] = alpha[j*METRIC_BITS +: METRIC_BITS];
    end

    // alpha_difference[j][x] is alpha j minus alpha x
    for (genvar j = 0; j < 4; j++) begin : g_alpha_row
        for (genvar x = 0; x < 4; x++) begin : g_alpha_column
            assign alpha_difference[j][x] = alpha_state[j] - alpha_state[x];
        end
    end

    // Ties to the lower index, as in maximum4: j wins when it is not less than every later state
    // and more than every earlier one
    always_comb begin
        for (int j = 0; j < 4; j++) begin
            alpha_wins[j] = 1'b1;
            for (int k = 0; k < 4; k++) begin
                if (k > j) begin
                    alpha_wins[j] &= !alpha_difference[j][k][METRIC_BITS-1];
                end
                if (k < j) begin
                    alpha_wins[j] &= alpha_difference[k][j][METRIC_BITS-1];
                end
            end
        end
        alpha_none = !(alpha_wins[0] | alpha_wins[1] | alpha_wins[2] | alpha_wins[3]);
    end

    always_comb begin
        for (int x = 0; x < 4; x++) begin
            relative[x] = clamp(-alpha_state[x]) & {8{alpha_none}};
            for (int j = 0; j < 4; j++) begin
                relative[x] |= clamp(alpha_difference[j][x]) & {8{alpha_wins[j]}};
            end
        end
    end

    always_ff @(posedge step_clk) begin
        alpha_word <= {relative[3], relative[2], relative[1], relative[0]};
    end

    // Alpha capture
    logic [31:0] alpha_captured;

    always_ff @(posedge step_clk) begin
        alpha_captured <= alpha_read_data;
    end

    // L1 transition sums, index {s', d', dA, dB}
    metric_t transition [16];

    for (genvar index = 0; index < 16; index++) begin : g_transition
        localparam int SOURCE = index >> 2;
        localparam bit S_PREVIOUS = 1'((index >> 3) & 1);
        localparam int D_A = (index >> 1) & 1;
        localparam int D_B = index & 1;
        localparam int TARGET = 2 * (1 - (int'(S_PREVIOUS) ^ D_A ^ D_B)) + D_B;
        localparam int GAMMA = index & 7;

        metric_t branch;
        metric_t successor;
        metric_t relative_source;
        metric_t sum;

        assign branch = METRIC_BITS'($signed(gamma[GAMMA*11 +: 11]));
        assign successor = beta[TARGET*METRIC_BITS +: METRIC_BITS];
        assign relative_source = METRIC_BITS'(alpha_captured[SOURCE*8 +: 8]);
        assign sum = (S_PREVIOUS ? -branch : branch) + successor - relative_source;

        always_ff @(posedge step_clk) begin
            transition[index] <= sum;
        end
    end

    // L2 quarter maxima, index {dA, dB}
    metric_t quarter [4];

    for (genvar q = 0; q < 4; q++) begin : g_quarter
        always_ff @(posedge step_clk) begin
            quarter[q] <= maximum4(transition[q], transition[4 + q], transition[8 + q],
                                   transition[12 + q]);
        end
    end

    // L3 differences and scaling
    metric_t difference_a;
    metric_t difference_b;

    assign difference_a = maximum2(quarter[0], quarter[1]) - maximum2(quarter[2], quarter[3]);
    assign difference_b = maximum2(quarter[0], quarter[2]) - maximum2(quarter[1], quarter[3]);

    always_ff @(posedge step_clk) begin
        llr_word <= {scale(difference_b, llr_shift), scale(difference_a, llr_shift)};
    end

endmodule
