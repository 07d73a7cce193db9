// ============================================================================
// rqs_reset.sv: reset synchronisers, stretch and distribution
// ============================================================================

module rqs_reset
    import rqs_pkg::*;
(
    input  logic             clk,
    input  logic             ring_clk,
    input  logic             rst_n,
    input  logic             ring_rst_n,

    output logic             core_reset,
    output logic [BANKS-1:0] bank_core_reset,
    output logic             credit_init,
    output logic             core_reset_ring,
    output logic             ring_reset,
    output logic             ring_reset_core
);

    localparam int COUNT_BITS    = 7;
    localparam int RELEASE_COUNT = RESET_STRETCH + 1;
    localparam int CREDIT_FIRST  = RESET_STRETCH + SENDER_RESET_LAG;
    localparam int CREDIT_END    = CREDIT_FIRST + LANDING_DEPTH;

    logic                  core_released;
    logic [COUNT_BITS-1:0] release_count;
    logic                  stretch;
    logic                  core_reset_q;
    logic                  ring_released;

    // ========================================================================
    // Core reset
    // ========================================================================

    cdc_sync u_core_sync (
        .clk      (clk),
        .async_in (rst_n),
        .sync_out (core_released)
    );

    always_ff @(posedge clk) begin
        if (!core_released) begin
            release_count <= '0;
        end else if (release_count != COUNT_BITS'(CREDIT_END)) begin
            release_count <= release_count + 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        stretch <= !core_released || (release_count < COUNT_BITS'(RELEASE_COUNT - 1));
    end

    // The synchroniser output drives the reset without a register stage, so
    // the reset acts at the third edge after rst_n falls
    assign core_reset = !core_released || stretch;

    // Distribution
    always_ff @(posedge clk) begin
        core_reset_q    <= core_reset;
        bank_core_reset <= {BANKS{core_reset}};
    end

    // Initial credits
    always_ff @(posedge clk) begin
        credit_init <= (release_count >= COUNT_BITS'(CREDIT_FIRST)) && (release_count < COUNT_BITS'(CREDIT_END));
    end

    // ========================================================================
    // Ring reset
    // ========================================================================

    cdc_sync u_ring_sync (
        .clk      (ring_clk),
        .async_in (ring_rst_n),
        .sync_out (ring_released)
    );

    always_ff @(posedge ring_clk) begin
        ring_reset <= !ring_released;
    end

    // ========================================================================
    // Cross-domain copies
    // ========================================================================

    cdc_sync u_core_to_ring (
        .clk      (ring_clk),
        .async_in (core_reset_q),
        .sync_out (core_reset_ring)
    );

    cdc_sync u_ring_to_core (
        .clk      (clk),
        .async_in (ring_reset),
        .sync_out (ring_reset_core)
    );

endmodule
