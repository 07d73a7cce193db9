// ============================================================================
// check_arm.sv: enables assertions once a reset has been seen
// ============================================================================

module check_arm (
    input  logic clk,
    input  logic reset,
    output logic armed
);

    // A random start can hold any state until the first reset, and the
    // top's reset registers can pulse the reset for up to three cycles
    // before the synchronised reset arrives. The flag is therefore set only
    // after four reset cycles in a row. It feeds assertions only, and
    // synthesis drops it.
    localparam int ARM_CYCLES = 4;

    logic [2:0] reset_cycles = 3'd0;
    logic       reset_seen   = 1'b0;

    always_ff @(posedge clk) begin
        if (!reset) begin
            reset_cycles <= 3'd0;
        end else if (reset_cycles != 3'(ARM_CYCLES)) begin
            reset_cycles <= reset_cycles + 3'd1;
        end
    end

    always_ff @(posedge clk) begin
        if (reset_cycles == 3'(ARM_CYCLES)) begin
            reset_seen <= 1'b1;
        end
    end

    assign armed = reset_seen;

endmodule
