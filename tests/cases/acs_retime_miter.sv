// Miter of the two forms of the ACS in either direction, for scripts/acs_retime_equivalence.sh
//
// The base form (RETIMED 0) starts each window from start_metrics, which a register gives it: the
// beta hand-off's second register for the backward ACS, and for the forward ACS the start-select
// flop of the window-start revision (whose start values are 0 in the base). That register takes
// start_metrics_next at every step tick. The retimed form takes start_metrics_next into its metric
// register at the restart tick itself. The clock gate is replaced by a plain wire here and every
// clock edge is a step tick: every register of both forms and the modelled start register hang on
// the same step clock, so a tick without a step changes neither side. From the first restart tick
// after a reset on, both must give the same metrics.
module acs_retime_miter
    import leie_demod_pkg::*;
#(
    parameter bit BACKWARD = 1'b1,
    parameter bit RESTART_RESET = 1'b0
) (
    input logic                     clk,
    input logic                     rst_n,
    input logic                     restart_next,
    input logic [4*METRIC_BITS-1:0] start_metrics_next,
    input logic [87:0]              gamma
);

    logic [4*METRIC_BITS-1:0] start_metrics;
    logic [4*METRIC_BITS-1:0] metric_base;
    logic [4*METRIC_BITS-1:0] metric_retimed;
    logic                     started;

    always_ff @(posedge clk) begin
        start_metrics <= start_metrics_next;
    end

    acs_radix4 #(
        .BACKWARD     (BACKWARD),
        .RESTART_RESET(RESTART_RESET),
        .RETIMED      (1'b0)
    ) u_base (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .step_valid        (1'b1),
        .restart_next      (restart_next),
        .start_metrics     (start_metrics),
        .start_metrics_next('0),
        .gamma             (gamma),
        .metric            (metric_base),
        .metric_state      ()
    );

    acs_radix4 #(
        .BACKWARD     (BACKWARD),
        .RESTART_RESET(RESTART_RESET),
        .RETIMED      (1'b1)
    ) u_retimed (
        .clk               (clk),
        .rst_n             (rst_n),
        .test_enable       (1'b0),
        .step_valid        (1'b1),
        .restart_next      (restart_next),
        .start_metrics     ('0),
        .start_metrics_next(start_metrics_next),
        .gamma             (gamma),
        .metric            (metric_retimed),
        .metric_state      ()
    );

    // Power-up: the first cycle is in reset
    logic power_up = 1'b1;

    always_ff @(posedge clk) begin
        power_up <= 1'b0;
    end

    always_comb begin
        if (power_up) begin
            assume (!rst_n);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            started <= 1'b0;
        end else if (restart_next) begin
            started <= 1'b1;
        end
    end

    always_comb begin
        if (started) begin
            assert (metric_base == metric_retimed);
        end
    end

endmodule
