// ============================================================================
// rqs_refill_alloc.sv: refill request buffer and head reservation
// ============================================================================

module rqs_refill_alloc
    import rqs_pkg::*;
(
    input  logic                           clk,
    input  logic                           core_reset,

    input  logic                           refill_req_valid,
    output logic                           refill_req_ready,
    input  logic [LANES-1:0]               refill_req_mask,

    input  logic [1:0]                     visible_add,
    input  logic                           stall,
    input  logic                           droop_block,

    output logic                           beat_valid,
    output logic [BANKS-1:0]               grant,
    output logic [BANKS*LANE_BITS-1:0]     beat_position,
    output logic [2:0]                     beat_base,
    output logic                           beat_last,
    output logic [3:0]                     beat_size
);

    // Lanes are ranked within groups of eight
    localparam int GROUP        = 8;
    localparam int GROUP_LEVELS = 3;
    localparam int GROUPS       = LANES / GROUP;
    localparam int RANK_BITS    = 4;
    localparam int OFFSET_BITS  = 5;
    localparam int COUNT_BITS   = 6;

    // Request buffer, entry 0 is the head
    logic                      head_valid;
    logic [RANK_BITS-1:0]      head_rank [LANES];
    logic                      next_valid;
    logic [LANES-1:0]          next_mask;

    logic [OCCUPANCY_BITS-1:0] available;
    logic [2:0]                head_index;

    logic                      request_take;
    logic                      request_to_next;
    logic                      next_valid_new;
    logic                      head_load;
    logic [LANES-1:0]          entry_mask;
    logic [RANK_BITS-1:0]      entry_rank [LANES];

    logic [RANK_BITS-1:0]      group_count [GROUPS];
    logic [OFFSET_BITS-1:0]    group_offset [GROUPS];
    logic [COUNT_BITS-1:0]     head_lanes;
    logic [3:0]                lane_limit;
    logic [3:0]                task_limit;
    logic [3:0]                size;
    logic [RANK_BITS-1:0]      group_take [GROUPS];
    logic                      last;
    logic                      reserve;
    logic                      head_done;
    logic                      head_free;

    logic [RANK_BITS-1:0]      rank_left [LANES];
    logic [LANES-1:0]          head_mask;
    logic [LANE_BITS-1:0]      position [BANKS];
    logic [BANKS-1:0]          grant_new;
    logic [OCCUPANCY_BITS:0]   available_next;

    // ========================================================================
    // Group ranks of an entering mask
    // ========================================================================

    // No request is taken while the next entry is full, so the next entry
    // and the port share one prefix tree.
    assign entry_mask = next_valid ? next_mask : refill_req_mask;

    // Inclusive prefix count within each group
    always_comb begin
        logic [RANK_BITS-1:0] sum [GROUP_LEVELS+1][LANES];
        for (int i = 0; i < LANES; i++) begin
            sum[0][i] = RANK_BITS'(entry_mask[i]);
        end
        for (int level = 0; level < GROUP_LEVELS; level++) begin
            for (int i = 0; i < LANES; i++) begin
                if ((i % GROUP) >= (1 << level)) begin
                    sum[level+1][i] = sum[level][i] + sum[level][i - (1 << level)];
                end else begin
                    sum[level+1][i] = sum[level][i];
                end
            end
        end
        for (int i = 0; i < LANES; i++) begin
            entry_rank[i] = sum[GROUP_LEVELS][i];
        end
    end

    // ========================================================================
    // Reservation
    // ========================================================================

    // Lanes before each group
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            group_count[g] = head_rank[g*GROUP + GROUP-1];
        end
        group_offset[0] = '0;
        group_offset[1] = OFFSET_BITS'(group_count[0]);
        group_offset[2] = OFFSET_BITS'(group_count[0]) + OFFSET_BITS'(group_count[1]);
        group_offset[3] = group_offset[2] + OFFSET_BITS'(group_count[2]);
        head_lanes      = COUNT_BITS'(group_offset[2]) + (COUNT_BITS'(group_count[2]) + COUNT_BITS'(group_count[3]));
    end

    assign lane_limit = (head_lanes >= COUNT_BITS'(BANKS)) ? 4'(BANKS) : head_lanes[3:0];
    assign task_limit = (available >= OCCUPANCY_BITS'(BANKS)) ? 4'(BANKS) : available[3:0];
    assign size       = (lane_limit < task_limit) ? lane_limit : task_limit;
    assign last       = (head_lanes <= COUNT_BITS'(BANKS)) || (available < OCCUPANCY_BITS'(BANKS));
    assign reserve    = head_valid && !stall && !droop_block;

    // Group g gives up its lanes ranked up to size - offset, and the ranks
    // left drop by as much
    always_comb begin
        for (int g = 0; g < GROUPS; g++) begin
            if (OFFSET_BITS'(size) > group_offset[g]) begin
                group_take[g] = RANK_BITS'(OFFSET_BITS'(size) - group_offset[g]);
            end else begin
                group_take[g] = '0;
            end
        end
        for (int i = 0; i < LANES; i++) begin
            if (head_rank[i] > group_take[i / GROUP]) begin
                rank_left[i] = head_rank[i] - group_take[i / GROUP];
            end else begin
                rank_left[i] = '0;
            end
        end
    end

    // A lane's bit is set where the rank steps up, and a step changes the
    // rank's parity, so the mask itself is not stored.
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            if ((i % GROUP) == 0) begin
                head_mask[i] = head_rank[i][0];
            end else begin
                head_mask[i] = head_rank[i][0] ^ head_rank[i-1][0];
            end
        end
    end

    // Lane of the k-th set bit, rotated to the slots one stage later
    always_comb begin
        for (int k = 0; k < BANKS; k++) begin
            position[k] = '0;
            for (int i = 0; i < LANES; i++) begin
                if (head_mask[i] && (COUNT_BITS'(head_rank[i]) + COUNT_BITS'(group_offset[i / GROUP]) == COUNT_BITS'(k + 1))) begin
                    position[k] = position[k] | LANE_BITS'(i);
                end
            end
        end
    end

    // Slot b takes queue index H + ((b - H) mod 8)
    always_comb begin
        for (int b = 0; b < BANKS; b++) begin
            logic [2:0] offset;
            offset = 3'(b) - head_index;
            grant_new[b] = {1'b0, offset} < size;
        end
    end

    // ========================================================================
    // Request buffer
    // ========================================================================

    assign request_take    = refill_req_valid && refill_req_ready;
    assign head_done       = reserve && last;
    assign head_free       = !head_valid || head_done;
    assign head_load       = head_free && (next_valid || request_take);
    assign request_to_next = request_take && (!head_free || next_valid);
    assign next_valid_new  = request_to_next || (next_valid && !head_free);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            head_valid       <= 1'b0;
            next_valid       <= 1'b0;
            refill_req_ready <= 1'b0;
        end else begin
            head_valid       <= (head_valid && !head_done) || next_valid || request_take;
            next_valid       <= next_valid_new;
            refill_req_ready <= !next_valid_new;
        end
    end

    always_ff @(posedge clk) begin
        for (int i = 0; i < LANES; i++) begin
            if (head_load) begin
                head_rank[i] <= entry_rank[i];
            end else if (reserve) begin
                head_rank[i] <= rank_left[i];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (request_to_next) begin
            next_mask <= refill_req_mask;
        end
    end

    // ========================================================================
    // Visible tasks and head index
    // ========================================================================

    assign available_next = {1'b0, available} + (OCCUPANCY_BITS+1)'(visible_add) - (OCCUPANCY_BITS+1)'(reserve ? size : 4'd0);

    always_ff @(posedge clk) begin
        if (core_reset) begin
            available  <= '0;
            head_index <= '0;
        end else begin
            available <= available_next[OCCUPANCY_BITS-1:0];
            if (reserve) begin
                head_index <= head_index + size[2:0];
            end
        end
    end

    // ========================================================================
    // Reservation register, held with the bank grant registers
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            beat_valid <= 1'b0;
            grant      <= '0;
            beat_last  <= 1'b0;
            beat_size  <= '0;
        end else if (!stall) begin
            beat_valid <= reserve;
            grant      <= reserve ? grant_new : '0;
            beat_last  <= last;
            beat_size  <= reserve ? size : 4'd0;
        end
    end

    always_ff @(posedge clk) begin
        if (!stall) begin
            beat_base <= head_index;
            for (int k = 0; k < BANKS; k++) begin
                beat_position[k*LANE_BITS +: LANE_BITS] <= position[k];
            end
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

    available_never_negative: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !available_next[OCCUPANCY_BITS]);
    available_within_capacity: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) available <= OCCUPANCY_BITS'(CAPACITY));

    // The mask is read from these steps
    for (genvar i = 0; i < LANES; i++) begin : g_rank_step
        if ((i % GROUP) != 0) begin : g_inside
            rank_steps_by_one: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !head_valid || (head_rank[i] == head_rank[i-1]) || (head_rank[i] == head_rank[i-1] + RANK_BITS'(1)));
        end
    end

endmodule
