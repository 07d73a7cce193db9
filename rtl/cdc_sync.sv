// ============================================================================
// cdc_sync.sv: two-stage synchroniser for one bit
// ============================================================================

module cdc_sync (
    input  logic clk,
    input  logic async_in,
    output logic sync_out
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk) begin
        stage1 <= async_in;
        stage2 <= stage1;
    end

    assign sync_out = stage2;

endmodule
