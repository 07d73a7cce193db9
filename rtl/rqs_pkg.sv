// ============================================================================
// rqs_pkg.sv: sizes and constants shared by rqs and qbank
// ============================================================================

package rqs_pkg;

    // Data widths
    localparam int TASK_BITS  = 256;
    localparam int HIT_BITS   = 128;
    localparam int LANE_BITS  = 5;
    localparam int LANES      = 32;
    localparam int FRAME_BITS = 25;

    // Queue geometry
    localparam int BANKS          = 8;
    localparam int PUSH_PORTS     = 2;
    localparam int TRAV_PORTS     = 4;
    localparam int CLASSES        = 8;
    localparam int SRAM_DEPTH     = 128;
    localparam int PREFETCH_DEPTH = 7;
    localparam int CAPACITY       = BANKS * (SRAM_DEPTH + PREFETCH_DEPTH);
    localparam int POINTER_BITS   = 16;
    localparam int OCCUPANCY_BITS = 11;

    // Hit return
    localparam int LANDING_DEPTH  = 6;
    localparam int SKID_CREDITS   = 4;
    localparam int HIT_STOP_LEVEL = 80;

    // Reset timing in core cycles
    localparam int RESET_STRETCH     = 48;
    localparam int SENDER_RESET_LAG  = 16;

    // Ring frame fields
    localparam int FRAME_WRITE    = 24;
    localparam int FRAME_NODE_MSB = 23;
    localparam int FRAME_NODE_LSB = 20;
    localparam int FRAME_ADDR_MSB = 19;
    localparam int FRAME_ADDR_LSB = 16;
    localparam int SCAN_CHAINS    = 45;
    localparam int BANK_CHAINS    = 5;

    // Top node register reset values
    localparam logic [5:0]  TRIM_RESET     = 6'h20;
    localparam logic [15:0] INTERVAL_RESET = 16'h0400;
    localparam logic        CONTROL_RESET  = 1'b1;

endpackage
