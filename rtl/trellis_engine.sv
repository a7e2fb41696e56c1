// Sliding-window max-log MAP engine on the four-state trellis
//
// Steps are written into a ring of four windows and read by three recursions: the forward
// recursion two windows behind the writer, the acquisition one window behind and backwards from
// equal metrics, and the backward recursion three windows behind, starting each window from the
// beta that acquisition left at the start of the next one. The LLR unit runs beside the backward
// recursion and the reorder macro puts each window's LLRs back in symbol order. Everything
// advances on the step tick only, so gaps in step_valid stretch the schedule without changing it.

module trellis_engine
    import leie_demod_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,
    input  logic        step_valid,
    input  logic [63:0] step_data,
    input  logic [1:0]  llr_shift,
    output logic        llr_valid,
    output logic [11:0] llr_data
);

    // Schedule offsets in steps. Every address counter runs its offset behind the step count. A
    // reader that walks a window backwards counts from the window's first step to its first read.
    localparam int HANDOFF_STAGES = 2;
    localparam int ACS_STAGES = 3;

    localparam int RING_WRITE_FORWARD = 0;
    localparam int RING_WRITE_ACQUISITION = 1;
    localparam int RING_WRITE_BACKWARD = RING_WRITE_ACQUISITION + HANDOFF_STAGES;

    localparam int RING_READ_FORWARD = RING_WRITE_FORWARD + 2 * WINDOW_STEPS;
    localparam int RING_READ_ACQUISITION = RING_WRITE_ACQUISITION + WINDOW_STEPS;
    localparam int RING_READ_BACKWARD = RING_WRITE_BACKWARD + 3 * WINDOW_STEPS;

    localparam int FORWARD_FIRST = RING_READ_FORWARD + ACS_STAGES;
    localparam int ACQUISITION_FIRST = RING_READ_ACQUISITION + ACS_STAGES;
    localparam int BACKWARD_FIRST = RING_READ_BACKWARD + ACS_STAGES;

    localparam int ALPHA_WRITE = FORWARD_FIRST + 1;
    localparam int ALPHA_READ = RING_READ_BACKWARD + 1;
    localparam int REORDER_WRITE = BACKWARD_FIRST + 3;
    localparam int REORDER_READ = LLR_LATENCY - 2;

    // Restart strobes out of reset
    localparam bit FORWARD_RESTART_RESET = FORWARD_FIRST == 0;
    localparam bit ACQUISITION_RESTART_RESET = ACQUISITION_FIRST % WINDOW_STEPS == 0;
    localparam bit BACKWARD_RESTART_RESET = BACKWARD_FIRST % WINDOW_STEPS == 0;

    // Schedule checks
    localparam int RING_STEPS = RING_WINDOWS * WINDOW_STEPS;
    localparam int FORWARD_SPAN = RING_READ_FORWARD - RING_WRITE_FORWARD;
    localparam int ACQUISITION_SPAN = RING_READ_ACQUISITION - RING_WRITE_ACQUISITION;
    localparam int BACKWARD_SPAN = RING_READ_BACKWARD - RING_WRITE_BACKWARD;
    localparam int ALPHA_SPAN = ALPHA_READ - ALPHA_WRITE;
    localparam int REORDER_SPAN = REORDER_READ - REORDER_WRITE;
    localparam int HANDOFF_SPAN = RING_READ_BACKWARD - RING_READ_ACQUISITION - 2 * WINDOW_STEPS;

    if (FORWARD_SPAN < 1 || FORWARD_SPAN >= RING_STEPS) begin : g_forward_check
        $error("forward ring reader is outside its slots");
    end
    if (ACQUISITION_SPAN < WINDOW_STEPS || ACQUISITION_SPAN > 3 * WINDOW_STEPS) begin : g_acquisition_check
        $error("acquisition ring reader overlaps its writer");
    end
    if (BACKWARD_SPAN < WINDOW_STEPS || BACKWARD_SPAN > 3 * WINDOW_STEPS) begin : g_backward_check
        $error("backward ring reader overlaps its writer");
    end
    if (HANDOFF_SPAN < HANDOFF_STAGES || HANDOFF_SPAN > WINDOW_STEPS + 1) begin : g_handoff_check
        $error("beta hand-off misses the backward start");
    end
    if (ALPHA_SPAN < WINDOW_STEPS || ALPHA_SPAN > 3 * WINDOW_STEPS) begin : g_alpha_check
        $error("alpha reader overlaps its writer");
    end
    if (REORDER_SPAN < WINDOW_STEPS || REORDER_SPAN > 3 * WINDOW_STEPS) begin : g_reorder_check
        $error("reorder reader overlaps its writer");
    end
    if (FORWARD_FIRST >= LLR_LATENCY) begin : g_fill_check
        $error("forward start lies beyond the fill count");
    end

    // Control
    logic       forward_first_next;
    logic       acquisition_restart_next;
    logic       backward_restart_next;
    logic       acquisition_restart;
    logic       output_enable;
    logic [7:0] alpha_write_address;
    logic [7:0] alpha_read_address;

    window_control #(
        .FORWARD_FIRST    (FORWARD_FIRST),
        .ACQUISITION_FIRST(ACQUISITION_FIRST),
        .BACKWARD_FIRST   (BACKWARD_FIRST),
        .ALPHA_WRITE      (ALPHA_WRITE),
        .ALPHA_READ       (ALPHA_READ)
    ) u_window_control (
        .clk                     (clk),
        .rst_n                   (rst_n),
        .test_enable             (test_enable),
        .step_valid              (step_valid),
        .forward_first_next      (forward_first_next),
        .acquisition_restart_next(acquisition_restart_next),
        .backward_restart_next   (backward_restart_next),
        .acquisition_restart     (acquisition_restart),
        .output_enable           (output_enable),
        .alpha_write_address     (alpha_write_address),
        .alpha_read_address      (alpha_read_address)
    );

    // Ring
    logic [63:0] forward_write_data;
    logic [63:0] acquisition_write_data;
    logic [63:0] backward_write_data;
    logic [7:0]  forward_write_address;
    logic [7:0]  acquisition_write_address;
    logic [7:0]  backward_write_address;
    logic [7:0]  forward_read_address;
    logic [7:0]  acquisition_read_address;
    logic [7:0]  backward_read_address;
    logic [63:0] forward_read_data;
    logic [63:0] acquisition_read_data;
    logic [63:0] backward_read_data;

    metric_ring #(
        .FORWARD_WRITE    (RING_WRITE_FORWARD),
        .ACQUISITION_WRITE(RING_WRITE_ACQUISITION),
        .BACKWARD_WRITE   (RING_WRITE_BACKWARD),
        .FORWARD_READ     (RING_READ_FORWARD),
        .ACQUISITION_READ (RING_READ_ACQUISITION),
        .BACKWARD_READ    (RING_READ_BACKWARD)
    ) u_metric_ring (
        .clk                      (clk),
        .rst_n                    (rst_n),
        .test_enable              (test_enable),
        .step_valid               (step_valid),
        .step_data                (step_data),
        .forward_write_data       (forward_write_data),
        .acquisition_write_data   (acquisition_write_data),
        .backward_write_data      (backward_write_data),
        .forward_write_address    (forward_write_address),
        .acquisition_write_address(acquisition_write_address),
        .backward_write_address   (backward_write_address),
        .forward_read_address     (forward_read_address),
        .acquisition_read_address (acquisition_read_address),
        .backward_read_address    (backward_read_address)
    );

    sram_256x32 u_ring_fwd_first (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(forward_write_address),
        .write_data   (forward_write_data[31:0]),
        .read_enable  (step_valid),
        .read_address (forward_read_address),
        .read_data    (forward_read_data[31:0])
    );

    sram_256x32 u_ring_fwd_second (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(forward_write_address),
        .write_data   (forward_write_data[63:32]),
        .read_enable  (step_valid),
        .read_address (forward_read_address),
        .read_data    (forward_read_data[63:32])
    );

    sram_256x32 u_ring_acq_first (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(acquisition_write_address),
        .write_data   (acquisition_write_data[31:0]),
        .read_enable  (step_valid),
        .read_address (acquisition_read_address),
        .read_data    (acquisition_read_data[31:0])
    );

    sram_256x32 u_ring_acq_second (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(acquisition_write_address),
        .write_data   (acquisition_write_data[63:32]),
        .read_enable  (step_valid),
        .read_address (acquisition_read_address),
        .read_data    (acquisition_read_data[63:32])
    );

    sram_256x32 u_ring_bwd_first (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(backward_write_address),
        .write_data   (backward_write_data[31:0]),
        .read_enable  (step_valid),
        .read_address (backward_read_address),
        .read_data    (backward_read_data[31:0])
    );

    sram_256x32 u_ring_bwd_second (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(backward_write_address),
        .write_data   (backward_write_data[63:32]),
        .read_enable  (step_valid),
        .read_address (backward_read_address),
        .read_data    (backward_read_data[63:32])
    );

    // Branch metrics
    logic [87:0] forward_gamma;
    logic [87:0] acquisition_gamma;
    logic [87:0] backward_gamma;

    branch_metric u_bm_fwd (
        .clk        (clk),
        .test_enable(test_enable),
        .step_valid (step_valid),
        .first_data (forward_read_data[31:0]),
        .second_data(forward_read_data[63:32]),
        .gamma      (forward_gamma)
    );

    branch_metric u_bm_acq (
        .clk        (clk),
        .test_enable(test_enable),
        .step_valid (step_valid),
        .first_data (acquisition_read_data[31:0]),
        .second_data(acquisition_read_data[63:32]),
        .gamma      (acquisition_gamma)
    );

    branch_metric u_bm_bwd (
        .clk        (clk),
        .test_enable(test_enable),
        .step_valid (step_valid),
        .first_data (backward_read_data[31:0]),
        .second_data(backward_read_data[63:32]),
        .gamma      (backward_gamma)
    );

    // Forward start
    // The forward recursion starts from equal metrics at step 0 and then runs on across every
    // window boundary. start_metrics_next is the value that the metrics take at the restart tick.
    logic                     forward_restart_next;
    logic [4*METRIC_BITS-1:0] forward_start_metrics_next;

    assign forward_restart_next = forward_first_next;
    assign forward_start_metrics_next = '0;

    // Forward recursion
    // The ACS is the retimed form, as the backward one: the metric register takes the start
    // metrics at the restart, so the loop and the paths into the alpha normalization start at
    // that register and not at a restart flop and a select.
    logic [4*METRIC_BITS-1:0] alpha;

    acs_radix4 #(
        .BACKWARD     (1'b0),
        .RESTART_RESET(FORWARD_RESTART_RESET),
        .RETIMED      (1'b1)
    ) u_acs_fwd (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step_valid   (step_valid),
        .restart_next (forward_restart_next),
        .start_metrics('0),
        .start_metrics_next(forward_start_metrics_next),
        .gamma        (forward_gamma),
        .metric       (alpha),
        /* verilator lint_off PINCONNECTEMPTY */
        .metric_state ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // Acquisition
    logic [4*METRIC_BITS-1:0] acquisition_state;

    acs_radix4 #(
        .BACKWARD     (1'b1),
        .RESTART_RESET(ACQUISITION_RESTART_RESET)
    ) u_acs_acq (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step_valid   (step_valid),
        .restart_next (acquisition_restart_next),
        .start_metrics('0),
        .start_metrics_next('0),
        .gamma        (acquisition_gamma),
        /* verilator lint_off PINCONNECTEMPTY */
        .metric       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .metric_state (acquisition_state)
    );

    // Beta hand-off
    // The first register takes the acquisition's last metrics of a window in the tick where
    // acquisition restarts. The second stage is the backward ACS's own metric register, across
    // the 2 mm between them: the ACS is the retimed form, which loads handoff_first at its restart
    // tick, so the backward loop starts at that register and not at a restart flop and a select.
    logic                     handoff_clk;
    logic [4*METRIC_BITS-1:0] handoff_first;

    clock_gate u_handoff_gate (
        .clk        (clk),
        .enable     (step_valid & acquisition_restart),
        .test_enable(test_enable),
        .gated_clk  (handoff_clk)
    );

    always_ff @(posedge handoff_clk) begin
        handoff_first <= acquisition_state;
    end

    // Backward recursion
    logic [4*METRIC_BITS-1:0] beta;

    acs_radix4 #(
        .BACKWARD     (1'b1),
        .RESTART_RESET(BACKWARD_RESTART_RESET),
        .RETIMED      (1'b1)
    ) u_acs_bwd (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step_valid   (step_valid),
        .restart_next (backward_restart_next),
        .start_metrics('0),
        .start_metrics_next(handoff_first),
        .gamma        (backward_gamma),
        .metric       (beta),
        /* verilator lint_off PINCONNECTEMPTY */
        .metric_state ()
        /* verilator lint_on PINCONNECTEMPTY */
    );

    // LLRs
    logic [31:0] alpha_word;
    logic [31:0] alpha_read_data;
    logic [11:0] llr_word;

    sram_256x32 u_alpha (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(alpha_write_address),
        .write_data   (alpha_word),
        .read_enable  (step_valid),
        .read_address (alpha_read_address),
        .read_data    (alpha_read_data)
    );

    llr_unit u_llr_unit (
        .clk            (clk),
        .test_enable    (test_enable),
        .step_valid     (step_valid),
        .alpha          (alpha),
        .alpha_word     (alpha_word),
        .alpha_read_data(alpha_read_data),
        .gamma          (backward_gamma),
        .beta           (beta),
        .llr_shift      (llr_shift),
        .llr_word       (llr_word)
    );

    // Reorder and output
    logic [7:0]  reorder_write_address;
    logic [7:0]  reorder_read_address;
    logic [15:0] reorder_read_data;
    logic [11:0] ordered_word;

    reorder_buffer #(
        .REORDER_WRITE(REORDER_WRITE),
        .REORDER_READ (REORDER_READ)
    ) u_reorder_buffer (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step_valid   (step_valid),
        .write_address(reorder_write_address),
        .read_address (reorder_read_address),
        .read_data    (reorder_read_data),
        .llr_word     (ordered_word)
    );

    sram_256x16 u_reorder (
        .clk          (clk),
        .write_enable (step_valid),
        .write_address(reorder_write_address),
        .write_data   ({4'd0, llr_word}),
        .read_enable  (step_valid),
        .read_address (reorder_read_address),
        .read_data    (reorder_read_data)
    );

    output_stage u_output_stage (
        .clk          (clk),
        .rst_n        (rst_n),
        .test_enable  (test_enable),
        .step_valid   (step_valid),
        .output_enable(output_enable),
        .llr_word     (ordered_word),
        .llr_valid    (llr_valid),
        .llr_data     (llr_data)
    );

endmodule
