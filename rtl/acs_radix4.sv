// Radix-4 add-compare-select, one trellis step per step tick
//
// Each of the four new metrics is the largest of four candidates. All six pairs are compared at
// once, each from the two source metrics and a branch difference taken from gamma alone, so the
// compares run beside the candidate adds and a one-hot select then picks the survivor. Metrics
// are 12-bit modulo values, and a >= b when (a - b) mod 2^12 is below 2^11. On restart the step
// starts from start_metrics instead of the metric register, and the restart strobe is registered
// here from its next-tick value, one flop per state. BACKWARD turns the step around, so the
// metrics are beta and the candidates are the successors.
//
// With RETIMED the restart select moves from the start of the step to its end: the metric
// register holds the metrics that the step starts from, and takes start_metrics_next (the value
// that start_metrics takes at that tick) in place of the new metrics when restart_next is high.
// The metrics are then the same from the first restart tick after a reset on, the loop starts at
// a register, and there are no restart flops. RESTART_RESET has no effect on this form.

module acs_radix4
    import leie_demod_pkg::*;
#(
    parameter bit BACKWARD = 1'b0,
    parameter bit RESTART_RESET = 1'b0,
    parameter bit RETIMED = 1'b0
) (
    input  logic                     clk,
    input  logic                     rst_n,
    input  logic                     test_enable,
    input  logic                     step_valid,
    input  logic                     restart_next,
    input  logic [4*METRIC_BITS-1:0] start_metrics,
    input  logic [4*METRIC_BITS-1:0] start_metrics_next,
    input  logic [87:0]              gamma,
    output logic [4*METRIC_BITS-1:0] metric,
    output logic [4*METRIC_BITS-1:0] metric_state
);

    logic step_clk;

    clock_gate u_step_gate (
        .clk        (clk),
        .enable     (step_valid),
        .test_enable(test_enable),
        .gated_clk  (step_clk)
    );

    // Metrics this step starts from
    logic [METRIC_BITS-1:0] current [4];
    logic [METRIC_BITS-1:0] next [4];

    for (genvar x = 0; x < 4; x++) begin : g_current
        logic                   restart;
        logic [METRIC_BITS-1:0] start;
        logic [METRIC_BITS-1:0] state;

        // Each state's 12 selects get their own restart flop beside them, because a single
        // strobe flop failed setup after routing. keep stops synthesis from merging the copies.
        if (RETIMED) begin : g_no_strobe
            assign restart = 1'b0;
        end else begin : g_strobe
            (* keep *)
            always_ff @(posedge step_clk or negedge rst_n) begin
                if (!rst_n) begin
                    restart <= RESTART_RESET;
                end else begin
                    restart <= restart_next;
                end
            end
        end

        assign start = start_metrics[x*METRIC_BITS +: METRIC_BITS];
        assign state = metric_state[x*METRIC_BITS +: METRIC_BITS];
        assign current[x] = restart ? start : state;
        assign metric[x*METRIC_BITS +: METRIC_BITS] = current[x];
    end

    for (genvar x = 0; x < 4; x++) begin : g_state
        localparam logic [1:0] STATE = 2'(x);

        // Candidates whose branch metric is subtracted, bit j for candidate j
        localparam logic [3:0] NEGATED = BACKWARD ? {4{STATE[1]}} : 4'b1100;

        logic signed [METRIC_BITS-1:0] branch [4];
        logic        [METRIC_BITS-1:0] base [4];
        logic        [METRIC_BITS-1:0] candidate [4];
        logic                          wins [4];

        // Add
        // State index {s, d} and candidate index j, both with bit 1 for -1. A forward candidate is
        // the predecessor {s', d'}, a backward candidate the data pair {dA, dB}.
        for (genvar j = 0; j < 4; j++) begin : g_add
            localparam logic [1:0] INDEX = 2'(j);
            localparam logic SUCCESSOR_S = ~(STATE[1] ^ INDEX[1] ^ INDEX[0]);
            localparam logic PREDECESSOR_D_A = ~(INDEX[1] ^ STATE[1] ^ STATE[0]);
            localparam logic [1:0] SOURCE = BACKWARD ? {SUCCESSOR_S, INDEX[0]} : INDEX;
            localparam logic [2:0] GAMMA = BACKWARD ? {STATE[0], INDEX} : {INDEX[0], PREDECESSOR_D_A, STATE[0]};

            assign branch[j] = METRIC_BITS'($signed(gamma[GAMMA*11 +: 11]));
            assign base[j] = current[SOURCE];
            assign candidate[j] = NEGATED[j] ? base[j] - branch[j] : base[j] + branch[j];
        end

        // Compare all six pairs, ties to the lower index
        // Candidate j minus candidate k is base j + ~base k + 1 + offset, where the offset is the
        // signed branch j minus the signed branch k. The offset comes from gamma alone and stays out
        // of the metric loop. One carry-save stage takes the three words to two, the +1 fills the
        // free low carry bit, and the loop holds a single add whose top bit is the result.
        logic not_less [4][4];

        for (genvar j = 0; j < 4; j++) begin : g_row
            for (genvar k = j + 1; k < 4; k++) begin : g_column
                logic [METRIC_BITS-1:0] offset;
                logic [METRIC_BITS-1:0] inverse;
                logic [METRIC_BITS-1:0] sum;
                logic [METRIC_BITS-1:0] carry;
                logic [METRIC_BITS-1:0] difference;

                if (NEGATED[j] == NEGATED[k]) begin : g_same_sign
                    assign offset = NEGATED[j] ? branch[k] - branch[j] : branch[j] - branch[k];
                end else begin : g_opposite_sign
                    assign offset = NEGATED[j] ? -(branch[j] + branch[k]) : branch[j] + branch[k];
                end

                assign inverse = ~base[k];

                assign sum = base[j] ^ inverse ^ offset;
                assign carry = (base[j] & inverse) | (base[j] & offset) | (inverse & offset);

                // The equivalence proof against the add-then-subtract compare matches difference by name
                assign difference = sum + {carry[METRIC_BITS-2:0], 1'b1};
                assign not_less[j][k] = !difference[METRIC_BITS-1];
            end
        end

        always_comb begin
            for (int j = 0; j < 4; j++) begin
                wins[j] = 1'b1;
                for (int k = 0; k < 4; k++) begin
                    if (k > j) begin
                        wins[j] &= not_less[j][k];
                    end
                    if (k < j) begin
                        wins[j] &= !not_less[k][j];
                    end
                end
            end
        end

        // Select
        always_comb begin
            next[x] = '0;
            for (int j = 0; j < 4; j++) begin
                next[x] |= candidate[j] & {METRIC_BITS{wins[j]}};
            end
        end
    end

    always_ff @(posedge step_clk) begin
        for (int x = 0; x < 4; x++) begin
            if (RETIMED && restart_next) begin
                metric_state[x*METRIC_BITS +: METRIC_BITS] <= start_metrics_next[x*METRIC_BITS +: METRIC_BITS];
            end else begin
                metric_state[x*METRIC_BITS +: METRIC_BITS] <= next[x];
            end
        end
    end

endmodule
