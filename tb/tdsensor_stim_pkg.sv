// ============================================================================
// tdsensor_stim_pkg.sv: sensor model stimulus and observations
// ============================================================================

package tdsensor_stim_pkg;

    // ------------------------------------------------------------------------
    // Set by the testbench
    // ------------------------------------------------------------------------
    logic       droop_request;
    logic [7:0] temperature;
    int         code_latency;

    // ------------------------------------------------------------------------
    // Recorded by the sensor model
    // ------------------------------------------------------------------------
    localparam int HISTORY = 64;

    int unsigned clock_count;
    int unsigned sample_count;
    int unsigned long_request_count;
    int unsigned sample_cycle [HISTORY];
    logic [5:0]  sample_trim  [HISTORY];
    int unsigned code_count;

endpackage
