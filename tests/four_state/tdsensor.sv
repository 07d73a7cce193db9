// ============================================================================
// tdsensor.sv: minimal sensor model for the four-state run
// ============================================================================

module tdsensor (
    input  logic       clk,
    input  logic       sample_req,
    input  logic [5:0] trim,
    output logic [7:0] temp_code,
    output logic       code_valid,
    output logic       droop_alert
);

    logic [3:0] countdown;

    // The sensor's outputs are defined from power-up, so only the unit's
    // own registers can bring X to the ports.
    initial begin
        countdown   = 4'd0;
        temp_code   = 8'h5a;
        code_valid  = 1'b0;
        droop_alert = 1'b0;
    end

    always @(posedge clk) begin
        code_valid <= countdown == 4'd1;
        if (sample_req === 1'b1)
            countdown <= 4'd8;
        else if (countdown != 4'd0)
            countdown <= countdown - 4'd1;
    end

endmodule
