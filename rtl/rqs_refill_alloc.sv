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

    localparam int COUNT_BITS = 6;
    localparam int RANK_BITS  = 4;
    localparam int LEVELS     = 5;

    // Request buffer, entry 0 is the head
    logic                      head_valid;
    logic [LANES-1:0]          head_mask;
    logic [COUNT_BITS-1:0]     head_lanes;
    logic                      next_valid;
    logic [LANES-1:0]          next_mask;
    logic [COUNT_BITS-1:0]     next_lanes;

    logic [OCCUPANCY_BITS-1:0] available;
    logic [2:0]                head_index;

    logic                      request_take;
    logic [COUNT_BITS-1:0]     request_lanes;
    logic                      request_to_head;
    logic                      request_to_next;
    logic                      next_valid_new;

    logic [3:0]                lane_limit;
    logic [3:0]                task_limit;
    logic [3:0]                size;
    logic                      last;
    logic                      reserve;
    logic                      head_done;
    logic                      head_free;

    logic [RANK_BITS-1:0]      rank [LEVELS+1][LANES];
    logic [LANES-1:0]          taken;
    logic [LANES-1:0]          mask_left;
    logic [LANE_BITS-1:0]      position [BANKS];
    logic [BANKS-1:0]          grant_new;
    logic [OCCUPANCY_BITS:0]   available_next;

    // ========================================================================
    // Lane count of an incoming mask
    // ========================================================================

    logic [COUNT_BITS-1:0] tree [LEVELS+1][LANES];

    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            tree[0][i] = COUNT_BITS'(refill_req_mask[i]);
        end
        for (int level = 1; level <= LEVELS; level++) begin
            for (int i = 0; i < LANES; i++) begin
                tree[level][i] = '0;
            end
            for (int i = 0; i < (LANES >> level); i++) begin
                tree[level][i] = tree[level-1][2*i] + tree[level-1][2*i+1];
            end
        end
    end

    assign request_lanes = tree[LEVELS][0];

    // ========================================================================
    // Reservation
    // ========================================================================

    function automatic logic [RANK_BITS-1:0] add_saturated(input logic [RANK_BITS-1:0] a, input logic [RANK_BITS-1:0] b);
        logic [RANK_BITS:0] sum;
        sum = a + b;
        if (sum > (RANK_BITS+1)'(BANKS + 1)) begin
            sum = (RANK_BITS+1)'(BANKS + 1);
        end
        return sum[RANK_BITS-1:0];
    endfunction

    assign lane_limit = (head_lanes >= COUNT_BITS'(BANKS)) ? 4'(BANKS) : head_lanes[3:0];
    assign task_limit = (available >= OCCUPANCY_BITS'(BANKS)) ? 4'(BANKS) : available[3:0];
    assign size       = (lane_limit < task_limit) ? lane_limit : task_limit;
    assign last       = (head_lanes <= COUNT_BITS'(BANKS)) || (available < OCCUPANCY_BITS'(BANKS));
    assign reserve    = head_valid && !stall && !droop_block;

    // Rank of every set lane, saturated at 9 (parallel prefix count)
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            rank[0][i] = RANK_BITS'(head_mask[i]);
        end
        for (int level = 0; level < LEVELS; level++) begin
            for (int i = 0; i < LANES; i++) begin
                if (i >= (1 << level)) begin
                    rank[level+1][i] = add_saturated(rank[level][i], rank[level][i - (1 << level)]);
                end else begin
                    rank[level+1][i] = rank[level][i];
                end
            end
        end
    end

    // Mask clear
    always_comb begin
        for (int i = 0; i < LANES; i++) begin
            taken[i] = head_mask[i] && (rank[LEVELS][i] <= size);
        end
    end

    assign mask_left = head_mask & ~taken;

    // Lane of the k-th set bit, rotated to the slots one stage later
    always_comb begin
        for (int k = 0; k < BANKS; k++) begin
            position[k] = '0;
            for (int i = 0; i < LANES; i++) begin
                if (head_mask[i] && (rank[LEVELS][i] == RANK_BITS'(k + 1))) begin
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
    assign request_to_head = request_take && head_free && !next_valid;
    assign request_to_next = request_take && !request_to_head;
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
        if (head_free && next_valid) begin
            head_mask  <= next_mask;
            head_lanes <= next_lanes;
        end else if (request_to_head) begin
            head_mask  <= refill_req_mask;
            head_lanes <= request_lanes;
        end else if (reserve) begin
            head_mask  <= mask_left;
            head_lanes <= head_lanes - COUNT_BITS'(size);
        end
    end

    always_ff @(posedge clk) begin
        if (request_to_next) begin
            next_mask  <= refill_req_mask;
            next_lanes <= request_lanes;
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

    available_never_negative: assert property (@(posedge clk) disable iff (core_reset) !available_next[OCCUPANCY_BITS]);
    available_within_capacity: assert property (@(posedge clk) disable iff (core_reset) available <= OCCUPANCY_BITS'(CAPACITY));

endmodule
