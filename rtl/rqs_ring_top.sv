// ============================================================================
// rqs_ring_top.sv: top ring node and its core crossings
// ============================================================================

module rqs_ring_top
    import rqs_pkg::*;
(
    input  logic                  ring_clk,
    input  logic                  ring_reset,
    input  logic                  core_reset_ring,
    input  logic                  clk,
    input  logic                  core_reset,
    input  logic                  ring_reset_core,

    input  logic                  ring_in_valid,
    input  logic [FRAME_BITS-1:0] ring_in_frame,
    output logic                  node_valid,
    output logic [FRAME_BITS-1:0] node_frame,
    input  logic                  chain_valid,
    input  logic [FRAME_BITS-1:0] chain_frame,
    output logic                  ring_out_valid,
    output logic [FRAME_BITS-1:0] ring_out_frame,

    output logic [5:0]            core_trim,
    output logic [15:0]           core_interval,
    output logic                  core_droop_enable,
    input  logic [8:0]            core_temp,
    input  logic                  core_temp_update
);

    localparam int CONFIG_BITS = 6 + 16 + 1;

    logic                  frame_valid;
    logic [FRAME_BITS-1:0] frame;
    logic                  frame_here;
    logic                  frame_write;
    logic [3:0]            frame_addr;
    logic [15:0]           read_data;

    logic [5:0]            trim;
    logic [15:0]           interval;
    logic                  droop_enable;
    logic [8:0]            temp;

    logic                  ring_clear;
    logic                  core_clear;
    logic                  config_pending;
    logic                  config_idle;
    logic                  temp_pending;
    logic                  temp_idle;
    logic [8:0]            temp_crossed;

    assign ring_clear = ring_reset || core_reset_ring;
    assign core_clear = core_reset || ring_reset_core;

    // ========================================================================
    // Node register and register access
    // ========================================================================

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            frame_valid <= 1'b0;
        end else begin
            frame_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        frame <= ring_in_frame;
    end

    assign frame_addr  = frame[FRAME_ADDR_MSB:FRAME_ADDR_LSB];
    assign frame_here  = frame_valid && (frame[FRAME_NODE_MSB:FRAME_NODE_LSB] == 4'd0);
    assign frame_write = frame_here && frame[FRAME_WRITE];

    always_comb begin
        case (frame_addr)
            4'd0:    read_data = 16'(trim);
            4'd1:    read_data = interval;
            4'd2:    read_data = 16'(droop_enable);
            4'd3:    read_data = 16'(temp);
            default: read_data = '0;
        endcase
    end

    assign node_valid = frame_valid;
    assign node_frame = (frame_here && !frame[FRAME_WRITE]) ? {frame[FRAME_BITS-1:16], read_data} : frame;

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            trim         <= TRIM_RESET;
            interval     <= INTERVAL_RESET;
            droop_enable <= CONTROL_RESET;
        end else if (frame_write) begin
            case (frame_addr)
                4'd0:    trim         <= frame[5:0];
                4'd1:    interval     <= frame[15:0];
                4'd2:    droop_enable <= frame[0];
                default: ;
            endcase
        end
    end

    // Codes only, so the status resent after a reset keeps TEMP
    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            temp <= '0;
        end else if (temp_crossed[8]) begin
            temp <= temp_crossed;
        end
    end

    // ========================================================================
    // Ring output register after the last bank
    // ========================================================================

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
            ring_out_frame <= '0;
        end else begin
            ring_out_valid <= chain_valid;
            ring_out_frame <= chain_frame;
        end
    end

    // ========================================================================
    // Settings to the core
    // ========================================================================

    // A write during a transfer sets the request again, since the transfer
    // holds the value from before the write
    always_ff @(posedge ring_clk) begin
        if (ring_clear) begin
            config_pending <= 1'b1;
        end else begin
            config_pending <= (config_pending && !config_idle) || frame_write;
        end
    end

    cdc_handshake #(
        .WIDTH       (CONFIG_BITS),
        .RESET_VALUE ({TRIM_RESET, INTERVAL_RESET, CONTROL_RESET})
    ) u_config_crossing (
        .src_clk    (ring_clk),
        .src_clear  (ring_clear),
        .src_send   (config_pending),
        .src_data   ({trim, interval, droop_enable}),
        .src_idle   (config_idle),
        .dst_clk    (clk),
        .dst_clear  (core_clear),
        .dst_update (),
        .dst_data   ({core_trim, core_interval, core_droop_enable})
    );

    // ========================================================================
    // Temperature to the ring
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_clear) begin
            temp_pending <= 1'b1;
        end else begin
            temp_pending <= (temp_pending || core_temp_update) && !(temp_pending && temp_idle);
        end
    end

    cdc_handshake #(
        .WIDTH       (9),
        .RESET_VALUE (9'd0)
    ) u_temp_crossing (
        .src_clk    (clk),
        .src_clear  (core_clear),
        .src_send   (temp_pending),
        .src_data   (core_temp),
        .src_idle   (temp_idle),
        .dst_clk    (ring_clk),
        .dst_clear  (ring_clear),
        .dst_update (),
        .dst_data   (temp_crossed)
    );

endmodule
