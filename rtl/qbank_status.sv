// ============================================================================
// qbank_status.sv: bank status counters and their ring copy
// ============================================================================

module qbank_status (
    input  logic        clk,
    input  logic        reset,
    input  logic        core_clear,

    input  logic        task_pushed,
    input  logic        task_popped,
    input  logic        hit_accepted,
    input  logic        hit_drained,

    input  logic        ring_clk,
    input  logic        ring_clear,
    output logic [63:0] ring_status
);

    logic        pushed_event;
    logic        popped_event;
    logic        hit_in_event;
    logic        hit_out_event;

    logic [15:0] pushed;
    logic [15:0] popped;
    logic [15:0] hits_in;
    logic [15:0] hits_out;

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // Events are registered first to keep the raw stall and drain_ready off
    // the 16-bit adders
    always_ff @(posedge clk) begin
        if (reset) begin
            pushed_event  <= 1'b0;
            popped_event  <= 1'b0;
            hit_in_event  <= 1'b0;
            hit_out_event <= 1'b0;
        end else begin
            pushed_event  <= task_pushed;
            popped_event  <= task_popped;
            hit_in_event  <= hit_accepted;
            hit_out_event <= hit_drained;
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            pushed   <= 16'd0;
            popped   <= 16'd0;
            hits_in  <= 16'd0;
            hits_out <= 16'd0;
        end else begin
            pushed   <= pushed + 16'(pushed_event);
            popped   <= popped + 16'(popped_event);
            hits_in  <= hits_in + 16'(hit_in_event);
            hits_out <= hits_out + 16'(hit_out_event);
        end
    end

    // ------------------------------------------------------------------------
    // Ring copy
    // ------------------------------------------------------------------------

    cdc_handshake #(
        .WIDTH (64)
    ) u_crossing (
        .src_clk    (clk),
        .src_clear  (core_clear),
        .src_send   (1'b1),
        .src_data   ({hits_out, hits_in, popped, pushed}),
        .src_idle   (),
        .dst_clk    (ring_clk),
        .dst_clear  (ring_clear),
        .dst_update (),
        .dst_data   (ring_status)
    );

endmodule
