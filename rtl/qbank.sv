// ============================================================================
// qbank.sv: queue bank partition
// ============================================================================

module qbank
    import rqs_pkg::TASK_BITS;
    import rqs_pkg::HIT_BITS;
    import rqs_pkg::FRAME_BITS;
#(
    parameter int PREFETCH_DEPTH = rqs_pkg::PREFETCH_DEPTH
) (
    input  logic                  clk,
    input  logic                  ring_clk,
    input  logic                  core_reset,
    input  logic                  ring_reset,
    input  logic                  core_reset_ring,
    input  logic                  ring_reset_core,
    input  logic [2:0]            bank_index,

    input  logic                  push_write,
    input  logic                  push_slot,
    input  logic [TASK_BITS-1:0]  push_task_a,
    input  logic [TASK_BITS-1:0]  push_task_b,

    input  logic                  grant,
    input  logic                  stall,
    output logic [TASK_BITS-1:0]  task_data,

    input  logic                  hit_valid,
    input  logic [HIT_BITS-1:0]   hit_data,
    output logic                  hit_free,
    output logic                  hit_stop,

    output logic                  drain_valid,
    input  logic                  drain_ready,
    output logic [HIT_BITS-1:0]   drain_hit,

    input  logic                  ring_in_valid,
    input  logic [FRAME_BITS-1:0] ring_in_frame,
    output logic                  ring_out_valid,
    output logic [FRAME_BITS-1:0] ring_out_frame,

    input  logic                  scan_en,
    input  logic [4:0]            scan_in,
    output logic [4:0]            scan_out
);

    logic                 reset;
    logic                 ring_reset_q;

    logic                 push_valid;
    logic [TASK_BITS-1:0] push_task;
    logic                 pop;

    logic                 hit_accepted;
    logic                 drain_pop;

    logic [63:0]          ring_status;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        reset <= core_reset;
    end

    always_ff @(posedge ring_clk) begin
        ring_reset_q <= ring_reset;
    end

    // ------------------------------------------------------------------------
    // Task path
    // ------------------------------------------------------------------------

    qbank_push_reg u_push_reg (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .push_write  (push_write),
        .push_slot   (push_slot),
        .push_task_a (push_task_a),
        .push_task_b (push_task_b),
        .push_valid  (push_valid),
        .push_task   (push_task)
    );

    qbank_task_fifo #(
        .DEPTH (PREFETCH_DEPTH)
    ) u_task_fifo (
        .clk        (clk),
        .reset      (reset),
        .scan_en    (scan_en),
        .push_valid (push_valid),
        .push_task  (push_task),
        .grant      (grant),
        .stall      (stall),
        .task_data  (task_data),
        .pop        (pop)
    );

    // ------------------------------------------------------------------------
    // Hit path
    // ------------------------------------------------------------------------

    qbank_hit_queue u_hit_queue (
        .clk          (clk),
        .reset        (reset),
        .scan_en      (scan_en),
        .hit_valid    (hit_valid),
        .hit_data     (hit_data),
        .hit_free     (hit_free),
        .hit_stop     (hit_stop),
        .drain_valid  (drain_valid),
        .drain_ready  (drain_ready),
        .drain_hit    (drain_hit),
        .hit_accepted (hit_accepted),
        .drain_pop    (drain_pop)
    );

    // ------------------------------------------------------------------------
    // Status and ring node
    // ------------------------------------------------------------------------

    qbank_status u_status (
        .clk          (clk),
        .reset        (reset),
        .core_clear   (reset | ring_reset_core),
        .task_pushed  (push_valid),
        .task_popped  (pop),
        .hit_accepted (hit_accepted),
        .hit_drained  (drain_pop),
        .ring_clk     (ring_clk),
        .ring_clear   (ring_reset_q | core_reset_ring),
        .ring_status  (ring_status)
    );

    qbank_ring_node u_ring_node (
        .ring_clk       (ring_clk),
        .ring_reset     (ring_reset_q),
        .bank_index     (bank_index),
        .ring_status    (ring_status),
        .ring_in_valid  (ring_in_valid),
        .ring_in_frame  (ring_in_frame),
        .ring_out_valid (ring_out_valid),
        .ring_out_frame (ring_out_frame)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    assign scan_out = '0;

endmodule
