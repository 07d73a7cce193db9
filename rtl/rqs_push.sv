// ============================================================================
// rqs_push.sv: push registers, tail index, broadcast and occupancy
// ============================================================================

module rqs_push
    import rqs_pkg::*;
(
    input  logic                            clk,
    input  logic                            core_reset,
    input  logic                            scan_en,

    input  logic [PUSH_PORTS-1:0]           push_valid,
    output logic [PUSH_PORTS-1:0]           push_ready,
    input  logic [PUSH_PORTS*TASK_BITS-1:0] push_task,

    input  logic [3:0]                      pop_count,
    output logic [1:0]                      visible_add,

    output logic [BANKS-1:0]                push_write,
    output logic [BANKS-1:0]                push_slot,
    output logic [TASK_BITS-1:0]            push_task_a,
    output logic [TASK_BITS-1:0]            push_task_b
);

    logic                            ready;
    logic [PUSH_PORTS-1:0]           take;
    logic [PUSH_PORTS-1:0]           held_valid;
    logic [PUSH_PORTS*TASK_BITS-1:0] held_task;
    logic [PUSH_PORTS-1:0]           held_clk;
    logic [PUSH_PORTS-1:0]           broadcast_clk;

    logic [2:0]                      tail;
    logic [2:0]                      index_a;
    logic [2:0]                      index_b;

    logic [OCCUPANCY_BITS-1:0]       occupancy;
    logic [OCCUPANCY_BITS:0]         remaining;
    logic [OCCUPANCY_BITS-1:0]       occupancy_next;
    logic [1:0]                      transfers;
    logic                            fits_none;
    logic                            fits_one;
    logic                            fits_two;
    logic                            ready_next;

    assign push_ready = {PUSH_PORTS{ready}};
    assign take       = push_valid & {PUSH_PORTS{ready}};

    // ========================================================================
    // Input registers at the spine centre
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            held_valid <= '0;
        end else begin
            held_valid <= take;
        end
    end

    for (genvar p = 0; p < PUSH_PORTS; p++) begin : g_port
        clock_gate u_held_gate (
            .clk       (clk),
            .enable    (take[p]),
            .scan_en   (scan_en),
            .gated_clk (held_clk[p])
        );

        always_ff @(posedge held_clk[p]) begin
            held_task[p*TASK_BITS +: TASK_BITS] <= push_task[p*TASK_BITS +: TASK_BITS];
        end

        clock_gate u_broadcast_gate (
            .clk       (clk),
            .enable    (held_valid[p]),
            .scan_en   (scan_en),
            .gated_clk (broadcast_clk[p])
        );
    end

    // ========================================================================
    // Index assignment and broadcast
    // ========================================================================

    assign index_a     = tail;
    assign index_b     = tail + 3'(held_valid[0]);
    assign visible_add = 2'(held_valid[0]) + 2'(held_valid[1]);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            tail       <= '0;
            push_write <= '0;
            push_slot  <= '0;
        end else begin
            tail <= tail + 3'(visible_add);
            for (int b = 0; b < BANKS; b++) begin
                push_write[b] <= (held_valid[0] && (index_a == 3'(b))) || (held_valid[1] && (index_b == 3'(b)));
                push_slot[b]  <= held_valid[1] && (index_b == 3'(b));
            end
        end
    end

    always_ff @(posedge broadcast_clk[0]) begin
        push_task_a <= held_task[0 +: TASK_BITS];
    end

    always_ff @(posedge broadcast_clk[1]) begin
        push_task_b <= held_task[TASK_BITS +: TASK_BITS];
    end

    // ========================================================================
    // Occupancy and push_ready
    // ========================================================================

    // Only the port count comes from the pins, so the three thresholds are
    // compared ahead of it
    assign remaining      = {1'b0, occupancy} - (OCCUPANCY_BITS+1)'(pop_count);
    assign transfers      = 2'(take[0]) + 2'(take[1]);
    assign occupancy_next = remaining[OCCUPANCY_BITS-1:0] + OCCUPANCY_BITS'(transfers);
    assign fits_none      = remaining <= (OCCUPANCY_BITS+1)'(CAPACITY - 2);
    assign fits_one       = remaining <= (OCCUPANCY_BITS+1)'(CAPACITY - 3);
    assign fits_two       = remaining <= (OCCUPANCY_BITS+1)'(CAPACITY - 4);

    always_comb begin
        case (transfers)
            2'd0:    ready_next = fits_none;
            2'd1:    ready_next = fits_one;
            default: ready_next = fits_two;
        endcase
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            occupancy <= '0;
            ready     <= 1'b0;
        end else begin
            occupancy <= occupancy_next;
            ready     <= ready_next;
        end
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

    occupancy_within_capacity: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) occupancy <= OCCUPANCY_BITS'(CAPACITY));
    pops_never_exceed_occupancy: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !remaining[OCCUPANCY_BITS]);

endmodule
