// ============================================================================
// rqs.sv: ray-task queue scheduler top level
// ============================================================================

module rqs
    import rqs_pkg::*;
(
    input  logic                            clk,
    input  logic                            rst_n,
    input  logic                            ring_clk,
    input  logic                            ring_rst_n,
    input  logic                            scan_en,
    input  logic [SCAN_CHAINS-1:0]          scan_in,
    output logic [SCAN_CHAINS-1:0]          scan_out,

    input  logic                            refill_req_valid,
    output logic                            refill_req_ready,
    input  logic [LANES-1:0]                refill_req_mask,
    output logic                            refill_beat_valid,
    output logic [BANKS-1:0]                refill_task_valid,
    output logic [BANKS*LANE_BITS-1:0]      refill_task_lane,
    output logic [BANKS*TASK_BITS-1:0]      refill_task_data,
    output logic                            refill_task_last,
    input  logic                            refill_task_ready,

    input  logic [PUSH_PORTS-1:0]           push_valid,
    output logic [PUSH_PORTS-1:0]           push_ready,
    input  logic [PUSH_PORTS*TASK_BITS-1:0] push_task,
    output logic [CLASSES-1:0]              drain_valid,
    input  logic [CLASSES-1:0]              drain_ready,
    output logic [CLASSES*HIT_BITS-1:0]     drain_hit,

    input  logic [TRAV_PORTS-1:0]           trav_valid,
    input  logic [TRAV_PORTS*3-1:0]         trav_class,
    input  logic [TRAV_PORTS*HIT_BITS-1:0]  trav_hit,
    output logic [TRAV_PORTS-1:0]           trav_credit,
    output logic [CLASSES-1:0]              trav_stop,

    input  logic                            ring_in_valid,
    input  logic [FRAME_BITS-1:0]           ring_in_frame,
    output logic                            ring_out_valid,
    output logic [FRAME_BITS-1:0]           ring_out_frame
);

    localparam int TOP_CHAINS = SCAN_CHAINS - BANKS * BANK_CHAINS;

    // Resets
    logic                            core_reset;
    logic [BANKS-1:0]                bank_core_reset;
    logic                            credit_init;
    logic                            core_reset_ring;
    logic                            ring_reset;
    logic                            ring_reset_core;

    // Refill
    logic [1:0]                      visible_add;
    logic                            stall;
    logic                            droop_block;
    logic                            reserved_valid;
    logic [BANKS-1:0]                grant;
    logic [BANKS*LANE_BITS-1:0]      reserved_position;
    logic [2:0]                      reserved_base;
    logic                            reserved_last;
    logic [3:0]                      reserved_size;
    logic                            beat_valid;
    logic [BANKS-1:0]                beat_task_valid;
    logic [BANKS*LANE_BITS-1:0]      beat_lane;
    logic                            beat_last;
    logic [3:0]                      pop_count;
    logic [BANKS*TASK_BITS-1:0]      task_data;

    // Push
    logic [BANKS-1:0]                push_write;
    logic [BANKS-1:0]                push_slot;
    logic [TASK_BITS-1:0]            push_task_a;
    logic [TASK_BITS-1:0]            push_task_b;

    // Hit return
    logic [TRAV_PORTS-1:0]           head_valid;
    logic [TRAV_PORTS*3-1:0]         head_class;
    logic [TRAV_PORTS*HIT_BITS-1:0]  head_hit;
    logic [TRAV_PORTS-1:0]           head_pop;
    logic [CLASSES-1:0]              hit_valid;
    logic [CLASSES*HIT_BITS-1:0]     hit_data;
    logic [CLASSES-1:0]              hit_free;
    logic [CLASSES-1:0]              hit_stop;
    logic [CLASSES-1:0]              bank_drain_valid;

    // Ring and sensor
    logic                            node_valid;
    logic [FRAME_BITS-1:0]           node_frame;
    logic [BANKS-1:0]                bank_ring_in_valid;
    logic [BANKS-1:0][FRAME_BITS-1:0] bank_ring_in_frame;
    logic [BANKS-1:0]                bank_ring_out_valid;
    logic [BANKS-1:0][FRAME_BITS-1:0] bank_ring_out_frame;
    logic [5:0]                      core_trim;
    logic [15:0]                     core_interval;
    logic                            core_droop_enable;
    logic [8:0]                      core_temp;
    logic                            core_temp_update;
    logic                            sample_req;
    logic [5:0]                      sensor_trim;
    logic [7:0]                      temp_code;
    logic                            code_valid;
    logic                            droop_alert;

    // ========================================================================
    // Resets
    // ========================================================================

    rqs_reset u_reset (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .rst_n           (rst_n),
        .ring_rst_n      (ring_rst_n),
        .core_reset      (core_reset),
        .bank_core_reset (bank_core_reset),
        .credit_init     (credit_init),
        .core_reset_ring (core_reset_ring),
        .ring_reset      (ring_reset),
        .ring_reset_core (ring_reset_core)
    );

    // ========================================================================
    // Refill
    // ========================================================================

    rqs_refill_alloc u_refill_alloc (
        .clk              (clk),
        .core_reset       (core_reset),
        .refill_req_valid (refill_req_valid),
        .refill_req_ready (refill_req_ready),
        .refill_req_mask  (refill_req_mask),
        .visible_add      (visible_add),
        .stall            (stall),
        .droop_block      (droop_block),
        .beat_valid       (reserved_valid),
        .grant            (grant),
        .beat_position    (reserved_position),
        .beat_base        (reserved_base),
        .beat_last        (reserved_last),
        .beat_size        (reserved_size)
    );

    rqs_refill_delay u_refill_delay (
        .clk               (clk),
        .core_reset        (core_reset),
        .stall             (stall),
        .reserved_valid    (reserved_valid),
        .reserved_grant    (grant),
        .reserved_position (reserved_position),
        .reserved_base     (reserved_base),
        .reserved_last     (reserved_last),
        .reserved_size     (reserved_size),
        .beat_valid        (beat_valid),
        .beat_task_valid   (beat_task_valid),
        .beat_lane         (beat_lane),
        .beat_last         (beat_last),
        .pop_count         (pop_count)
    );

    rqs_refill_out u_refill_out (
        .clk               (clk),
        .core_reset        (core_reset),
        .scan_en           (scan_en),
        .beat_valid        (beat_valid),
        .beat_task_valid   (beat_task_valid),
        .beat_lane         (beat_lane),
        .beat_last         (beat_last),
        .task_data         (task_data),
        .refill_beat_valid (refill_beat_valid),
        .refill_task_valid (refill_task_valid),
        .refill_task_lane  (refill_task_lane),
        .refill_task_data  (refill_task_data),
        .refill_task_last  (refill_task_last),
        .refill_task_ready (refill_task_ready),
        .stall             (stall)
    );

    // ========================================================================
    // Push
    // ========================================================================

    rqs_push u_push (
        .clk         (clk),
        .core_reset  (core_reset),
        .scan_en     (scan_en),
        .push_valid  (push_valid),
        .push_ready  (push_ready),
        .push_task   (push_task),
        .pop_count   (pop_count),
        .visible_add (visible_add),
        .push_write  (push_write),
        .push_slot   (push_slot),
        .push_task_a (push_task_a),
        .push_task_b (push_task_b)
    );

    // ========================================================================
    // Hit return
    // ========================================================================

    for (genvar p = 0; p < TRAV_PORTS; p++) begin : g_land
        rqs_hit_land u_hit_land (
            .clk         (clk),
            .core_reset  (core_reset),
            .scan_en     (scan_en),
            .credit_init (credit_init),
            .trav_valid  (trav_valid[p]),
            .trav_class  (trav_class[p*3 +: 3]),
            .trav_hit    (trav_hit[p*HIT_BITS +: HIT_BITS]),
            .trav_credit (trav_credit[p]),
            .head_valid  (head_valid[p]),
            .head_class  (head_class[p*3 +: 3]),
            .head_hit    (head_hit[p*HIT_BITS +: HIT_BITS]),
            .pop         (head_pop[p])
        );
    end

    rqs_hit_xbar u_hit_xbar (
        .clk        (clk),
        .core_reset (core_reset),
        .scan_en    (scan_en),
        .head_valid (head_valid),
        .head_class (head_class),
        .head_hit   (head_hit),
        .pop        (head_pop),
        .hit_valid  (hit_valid),
        .hit_data   (hit_data),
        .hit_free   (hit_free),
        .hit_stop   (hit_stop),
        .trav_stop  (trav_stop)
    );

    assign drain_valid = bank_drain_valid;

    // ========================================================================
    // Configuration ring and sensor
    // ========================================================================

    rqs_ring_top u_ring_top (
        .ring_clk          (ring_clk),
        .ring_reset        (ring_reset),
        .core_reset_ring   (core_reset_ring),
        .clk               (clk),
        .core_reset        (core_reset),
        .ring_reset_core   (ring_reset_core),
        .ring_in_valid     (ring_in_valid),
        .ring_in_frame     (ring_in_frame),
        .node_valid        (node_valid),
        .node_frame        (node_frame),
        .chain_valid       (bank_ring_out_valid[7]),
        .chain_frame       (bank_ring_out_frame[7]),
        .ring_out_valid    (ring_out_valid),
        .ring_out_frame    (ring_out_frame),
        .core_trim         (core_trim),
        .core_interval     (core_interval),
        .core_droop_enable (core_droop_enable),
        .core_temp         (core_temp),
        .core_temp_update  (core_temp_update)
    );

    // Ring order: top, 4, 0, 1, 5, 6, 2, 3, 7
    assign bank_ring_in_valid[4] = node_valid;
    assign bank_ring_in_frame[4] = node_frame;
    assign bank_ring_in_valid[0] = bank_ring_out_valid[4];
    assign bank_ring_in_frame[0] = bank_ring_out_frame[4];
    assign bank_ring_in_valid[1] = bank_ring_out_valid[0];
    assign bank_ring_in_frame[1] = bank_ring_out_frame[0];
    assign bank_ring_in_valid[5] = bank_ring_out_valid[1];
    assign bank_ring_in_frame[5] = bank_ring_out_frame[1];
    assign bank_ring_in_valid[6] = bank_ring_out_valid[5];
    assign bank_ring_in_frame[6] = bank_ring_out_frame[5];
    assign bank_ring_in_valid[2] = bank_ring_out_valid[6];
    assign bank_ring_in_frame[2] = bank_ring_out_frame[6];
    assign bank_ring_in_valid[3] = bank_ring_out_valid[2];
    assign bank_ring_in_frame[3] = bank_ring_out_frame[2];
    assign bank_ring_in_valid[7] = bank_ring_out_valid[3];
    assign bank_ring_in_frame[7] = bank_ring_out_frame[3];

    rqs_sensor_if u_sensor_if (
        .clk             (clk),
        .core_reset      (core_reset),
        .ring_reset_core (ring_reset_core),
        .trim            (core_trim),
        .interval        (core_interval),
        .droop_enable    (core_droop_enable),
        .sample_req      (sample_req),
        .sensor_trim     (sensor_trim),
        .temp_code       (temp_code),
        .code_valid      (code_valid),
        .droop_alert     (droop_alert),
        .droop_block     (droop_block),
        .temp            (core_temp),
        .temp_update     (core_temp_update)
    );

    tdsensor u_sensor (
        .clk         (clk),
        .sample_req  (sample_req),
        .trim        (sensor_trim),
        .temp_code   (temp_code),
        .code_valid  (code_valid),
        .droop_alert (droop_alert)
    );

    // ========================================================================
    // Queue banks
    // ========================================================================

    qbank u_bank0 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[0]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd0),
        .push_write      (push_write[0]),
        .push_slot       (push_slot[0]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[0]),
        .stall           (stall),
        .task_data       (task_data[0*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[0]),
        .hit_data        (hit_data[0*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[0]),
        .hit_stop        (hit_stop[0]),
        .drain_valid     (bank_drain_valid[0]),
        .drain_ready     (drain_ready[0]),
        .drain_hit       (drain_hit[0*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[0]),
        .ring_in_frame   (bank_ring_in_frame[0]),
        .ring_out_valid  (bank_ring_out_valid[0]),
        .ring_out_frame  (bank_ring_out_frame[0]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 0*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank1 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[1]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd1),
        .push_write      (push_write[1]),
        .push_slot       (push_slot[1]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[1]),
        .stall           (stall),
        .task_data       (task_data[1*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[1]),
        .hit_data        (hit_data[1*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[1]),
        .hit_stop        (hit_stop[1]),
        .drain_valid     (bank_drain_valid[1]),
        .drain_ready     (drain_ready[1]),
        .drain_hit       (drain_hit[1*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[1]),
        .ring_in_frame   (bank_ring_in_frame[1]),
        .ring_out_valid  (bank_ring_out_valid[1]),
        .ring_out_frame  (bank_ring_out_frame[1]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 1*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank2 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[2]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd2),
        .push_write      (push_write[2]),
        .push_slot       (push_slot[2]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[2]),
        .stall           (stall),
        .task_data       (task_data[2*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[2]),
        .hit_data        (hit_data[2*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[2]),
        .hit_stop        (hit_stop[2]),
        .drain_valid     (bank_drain_valid[2]),
        .drain_ready     (drain_ready[2]),
        .drain_hit       (drain_hit[2*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[2]),
        .ring_in_frame   (bank_ring_in_frame[2]),
        .ring_out_valid  (bank_ring_out_valid[2]),
        .ring_out_frame  (bank_ring_out_frame[2]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 2*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank3 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[3]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd3),
        .push_write      (push_write[3]),
        .push_slot       (push_slot[3]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[3]),
        .stall           (stall),
        .task_data       (task_data[3*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[3]),
        .hit_data        (hit_data[3*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[3]),
        .hit_stop        (hit_stop[3]),
        .drain_valid     (bank_drain_valid[3]),
        .drain_ready     (drain_ready[3]),
        .drain_hit       (drain_hit[3*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[3]),
        .ring_in_frame   (bank_ring_in_frame[3]),
        .ring_out_valid  (bank_ring_out_valid[3]),
        .ring_out_frame  (bank_ring_out_frame[3]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 3*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank4 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[4]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd4),
        .push_write      (push_write[4]),
        .push_slot       (push_slot[4]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[4]),
        .stall           (stall),
        .task_data       (task_data[4*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[4]),
        .hit_data        (hit_data[4*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[4]),
        .hit_stop        (hit_stop[4]),
        .drain_valid     (bank_drain_valid[4]),
        .drain_ready     (drain_ready[4]),
        .drain_hit       (drain_hit[4*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[4]),
        .ring_in_frame   (bank_ring_in_frame[4]),
        .ring_out_valid  (bank_ring_out_valid[4]),
        .ring_out_frame  (bank_ring_out_frame[4]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 4*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank5 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[5]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd5),
        .push_write      (push_write[5]),
        .push_slot       (push_slot[5]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[5]),
        .stall           (stall),
        .task_data       (task_data[5*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[5]),
        .hit_data        (hit_data[5*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[5]),
        .hit_stop        (hit_stop[5]),
        .drain_valid     (bank_drain_valid[5]),
        .drain_ready     (drain_ready[5]),
        .drain_hit       (drain_hit[5*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[5]),
        .ring_in_frame   (bank_ring_in_frame[5]),
        .ring_out_valid  (bank_ring_out_valid[5]),
        .ring_out_frame  (bank_ring_out_frame[5]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 5*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank6 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[6]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd6),
        .push_write      (push_write[6]),
        .push_slot       (push_slot[6]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[6]),
        .stall           (stall),
        .task_data       (task_data[6*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[6]),
        .hit_data        (hit_data[6*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[6]),
        .hit_stop        (hit_stop[6]),
        .drain_valid     (bank_drain_valid[6]),
        .drain_ready     (drain_ready[6]),
        .drain_hit       (drain_hit[6*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[6]),
        .ring_in_frame   (bank_ring_in_frame[6]),
        .ring_out_valid  (bank_ring_out_valid[6]),
        .ring_out_frame  (bank_ring_out_frame[6]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 6*BANK_CHAINS +: BANK_CHAINS])
    );

    qbank u_bank7 (
        .clk             (clk),
        .ring_clk        (ring_clk),
        .core_reset      (bank_core_reset[7]),
        .ring_reset      (ring_reset),
        .core_reset_ring (core_reset_ring),
        .ring_reset_core (ring_reset_core),
        .bank_index      (3'd7),
        .push_write      (push_write[7]),
        .push_slot       (push_slot[7]),
        .push_task_a     (push_task_a),
        .push_task_b     (push_task_b),
        .grant           (grant[7]),
        .stall           (stall),
        .task_data       (task_data[7*TASK_BITS +: TASK_BITS]),
        .hit_valid       (hit_valid[7]),
        .hit_data        (hit_data[7*HIT_BITS +: HIT_BITS]),
        .hit_free        (hit_free[7]),
        .hit_stop        (hit_stop[7]),
        .drain_valid     (bank_drain_valid[7]),
        .drain_ready     (drain_ready[7]),
        .drain_hit       (drain_hit[7*HIT_BITS +: HIT_BITS]),
        .ring_in_valid   (bank_ring_in_valid[7]),
        .ring_in_frame   (bank_ring_in_frame[7]),
        .ring_out_valid  (bank_ring_out_valid[7]),
        .ring_out_frame  (bank_ring_out_frame[7]),
        .scan_en         (scan_en),
        .scan_in         (scan_in[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS]),
        .scan_out        (scan_out[TOP_CHAINS + 7*BANK_CHAINS +: BANK_CHAINS])
    );

    // Top chains are stitched at scan insertion
    assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
