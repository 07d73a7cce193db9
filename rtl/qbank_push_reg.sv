// ============================================================================
// qbank_push_reg.sv: push register for the bank's task broadcast
// ============================================================================

module qbank_push_reg (
    input  logic         clk,
    input  logic         reset,
    input  logic         scan_en,

    input  logic         push_write,
    input  logic         push_slot,
    input  logic [255:0] push_task_a,
    input  logic [255:0] push_task_b,

    output logic         push_valid,
    output logic [255:0] push_task
);

    logic gated_clk;

    always_ff @(posedge clk) begin
        if (reset) begin
            push_valid <= 1'b0;
        end else begin
            push_valid <= push_write;
        end
    end

    clock_gate u_gate (
        .clk       (clk),
        .enable    (push_write),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        push_task <= push_slot ? push_task_b : push_task_a;
    end

endmodule
