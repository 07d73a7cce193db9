// ============================================================================
// tdsensor.v: port stub of the thermal and droop sensor
// ============================================================================

(* blackbox *)
module tdsensor (
    input  wire       clk,
    input  wire       sample_req,
    input  wire [5:0] trim,
    output wire [7:0] temp_code,
    output wire       code_valid,
    output wire       droop_alert
);
endmodule
