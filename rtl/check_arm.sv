// ============================================================================
// check_arm.sv: enables assertions once a reset has been seen
// ============================================================================

module check_arm (
    input  logic clk,
    input  logic reset,
    output logic armed
);

    // A random start can hold any state until the first reset, so the flag
    // starts low; it feeds assertions only and synthesis drops it
    logic reset_seen = 1'b0;

    always_ff @(posedge clk) begin
        if (reset) begin
            reset_seen <= 1'b1;
        end
    end

    assign armed = reset_seen;

endmodule
