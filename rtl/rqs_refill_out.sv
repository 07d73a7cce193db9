// ============================================================================
// rqs_refill_out.sv: refill output register, skid and stall
// ============================================================================

module rqs_refill_out
    import rqs_pkg::*;
(
    input  logic                       clk,
    input  logic                       core_reset,
    input  logic                       scan_en,

    input  logic                       beat_valid,
    input  logic [BANKS-1:0]           beat_task_valid,
    input  logic [BANKS*LANE_BITS-1:0] beat_lane,
    input  logic                       beat_last,
    input  logic [BANKS*TASK_BITS-1:0] task_data,

    output logic                       refill_beat_valid,
    output logic [BANKS-1:0]           refill_task_valid,
    output logic [BANKS*LANE_BITS-1:0] refill_task_lane,
    output logic [BANKS*TASK_BITS-1:0] refill_task_data,
    output logic                       refill_task_last,
    input  logic                       refill_task_ready,

    output logic                       stall
);

    logic                       skid_valid;
    logic [BANKS-1:0]           skid_task_valid;
    logic [BANKS*LANE_BITS-1:0] skid_lane;
    logic                       skid_last;

    logic                       deliver;
    logic                       output_load;
    logic                       skid_load;
    logic [BANKS-1:0]           output_slot_enable;
    logic [BANKS-1:0]           skid_slot_enable;
    logic [BANKS-1:0]           output_clk;
    logic [BANKS-1:0]           skid_clk;

    // The task registers hold while stall is high, so a beat arrives only
    // in a cycle without stall
    assign deliver     = beat_valid && !stall;
    assign output_load = !refill_beat_valid || refill_task_ready;
    assign skid_load   = deliver && (!output_load || skid_valid);

    // ========================================================================
    // Control
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            refill_beat_valid <= 1'b0;
            refill_task_valid <= '0;
            refill_task_last  <= 1'b0;
            skid_valid        <= 1'b0;
            skid_task_valid   <= '0;
            skid_last         <= 1'b0;
            stall             <= 1'b0;
        end else begin
            if (output_load) begin
                if (skid_valid) begin
                    refill_beat_valid <= 1'b1;
                    refill_task_valid <= skid_task_valid;
                    refill_task_last  <= skid_last;
                end else begin
                    refill_beat_valid <= deliver;
                    refill_task_valid <= deliver ? beat_task_valid : '0;
                    refill_task_last  <= deliver && beat_last;
                end
            end

            if (skid_load) begin
                skid_valid      <= 1'b1;
                skid_task_valid <= beat_task_valid;
                skid_last       <= beat_last;
            end else if (output_load) begin
                skid_valid      <= 1'b0;
            end

            stall <= refill_beat_valid && !refill_task_ready;
        end
    end

    always_ff @(posedge clk) begin
        if (output_load) begin
            refill_task_lane <= skid_valid ? skid_lane : beat_lane;
        end
        if (skid_load) begin
            skid_lane <= beat_lane;
        end
    end

    // ========================================================================
    // Task slots
    // ========================================================================

    for (genvar b = 0; b < BANKS; b++) begin : g_slot
        logic [TASK_BITS-1:0] output_word;
        logic [TASK_BITS-1:0] skid_word;

        assign output_slot_enable[b] = output_load && (skid_valid ? skid_task_valid[b] : (deliver && beat_task_valid[b]));
        assign skid_slot_enable[b]   = skid_load && beat_task_valid[b];

        clock_gate u_output_gate (
            .clk       (clk),
            .enable    (output_slot_enable[b]),
            .scan_en   (scan_en),
            .gated_clk (output_clk[b])
        );

        clock_gate u_skid_gate (
            .clk       (clk),
            .enable    (skid_slot_enable[b]),
            .scan_en   (scan_en),
            .gated_clk (skid_clk[b])
        );

        always_ff @(posedge output_clk[b]) begin
            output_word <= skid_valid ? skid_word : task_data[b*TASK_BITS +: TASK_BITS];
        end

        always_ff @(posedge skid_clk[b]) begin
            skid_word <= task_data[b*TASK_BITS +: TASK_BITS];
        end

        assign refill_task_data[b*TASK_BITS +: TASK_BITS] = output_word;
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .reset (core_reset),
        .armed (checks_armed)
    );

    skid_never_overflows: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !(skid_valid && deliver && !output_load));

endmodule
