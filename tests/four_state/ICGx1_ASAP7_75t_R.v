// ============================================================================
// ICGx1_ASAP7_75t_R.v: clock gate cell model for simulation
// ============================================================================

module ICGx1_ASAP7_75t_R (
    input  CLK,
    input  ENA,
    input  SE,
    output GCLK
);

    reg enable;

    always @*
        if (!CLK)
            enable = ENA | SE;

    assign GCLK = CLK & enable;

endmodule
