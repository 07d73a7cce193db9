// ============================================================================
// rqs_refill_delay.sv: beat lanes alongside the bank grant stages
// ============================================================================

module rqs_refill_delay
    import rqs_pkg::*;
(
    input  logic                       clk,
    input  logic                       core_reset,
    input  logic                       stall,

    input  logic                       reserved_valid,
    input  logic [BANKS-1:0]           reserved_grant,
    input  logic [BANKS*LANE_BITS-1:0] reserved_position,
    input  logic [2:0]                 reserved_base,
    input  logic                       reserved_last,
    input  logic [3:0]                 reserved_size,

    output logic                       beat_valid,
    output logic [BANKS-1:0]           beat_task_valid,
    output logic [BANKS*LANE_BITS-1:0] beat_lane,
    output logic                       beat_last,
    output logic [3:0]                 pop_count
);

    // Beside the bank grant register
    logic                       granted_valid;
    logic [BANKS-1:0]           granted_task_valid;
    logic [BANKS*LANE_BITS-1:0] granted_lane;
    logic                       granted_last;
    logic [3:0]                 granted_size;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            granted_valid      <= 1'b0;
            granted_task_valid <= '0;
            granted_last       <= 1'b0;
            granted_size       <= '0;
            beat_valid         <= 1'b0;
            beat_task_valid    <= '0;
            beat_last          <= 1'b0;
        end else if (!stall) begin
            granted_valid      <= reserved_valid;
            granted_task_valid <= reserved_grant;
            granted_last       <= reserved_last;
            granted_size       <= reserved_size;
            beat_valid         <= granted_valid;
            beat_task_valid    <= granted_task_valid;
            beat_last          <= granted_last;
        end
    end

    // Lanes in slot order: slot b holds the ((b - H) mod 8)-th lane
    always_ff @(posedge clk) begin
        if (!stall) begin
            for (int b = 0; b < BANKS; b++) begin
                granted_lane[b*LANE_BITS +: LANE_BITS] <= reserved_position[3'(3'(b) - reserved_base)*LANE_BITS +: LANE_BITS];
            end
            beat_lane <= granted_lane;
        end
    end

    // Tasks leave the banks as the task registers load
    assign pop_count = (granted_valid && !stall) ? granted_size : 4'd0;

endmodule
