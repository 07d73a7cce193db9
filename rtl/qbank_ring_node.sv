// ============================================================================
// qbank_ring_node.sv: bank node of the configuration ring
// ============================================================================

module qbank_ring_node
    import rqs_pkg::FRAME_BITS;
    import rqs_pkg::FRAME_WRITE;
    import rqs_pkg::FRAME_NODE_MSB;
    import rqs_pkg::FRAME_NODE_LSB;
    import rqs_pkg::FRAME_ADDR_MSB;
    import rqs_pkg::FRAME_ADDR_LSB;
(
    input  logic                  ring_clk,
    input  logic                  ring_reset,
    input  logic [2:0]            bank_index,
    input  logic [63:0]           ring_status,

    input  logic                  ring_in_valid,
    input  logic [FRAME_BITS-1:0] ring_in_frame,
    output logic                  ring_out_valid,
    output logic [FRAME_BITS-1:0] ring_out_frame
);

    logic [3:0]            node_number;
    logic                  node_read;
    logic [15:0]           read_value;
    logic [FRAME_BITS-1:0] frame_next;

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    // Every register is read only, so a write frame passes unchanged
    assign node_number = {1'b0, bank_index} + 4'd1;
    assign node_read   = ~ring_in_frame[FRAME_WRITE]
                       & (ring_in_frame[FRAME_NODE_MSB:FRAME_NODE_LSB] == node_number);

    always_comb begin
        case (ring_in_frame[FRAME_ADDR_MSB:FRAME_ADDR_LSB])
            4'd0:    read_value = ring_status[15:0];
            4'd1:    read_value = ring_status[31:16];
            4'd2:    read_value = ring_status[47:32];
            4'd3:    read_value = ring_status[63:48];
            4'd4:    read_value = {13'd0, bank_index};
            default: read_value = 16'd0;
        endcase
    end

    always_comb begin
        frame_next = ring_in_frame;
        if (node_read) begin
            frame_next[15:0] = read_value;
        end
    end

    // ------------------------------------------------------------------------
    // Node register
    // ------------------------------------------------------------------------

    always_ff @(posedge ring_clk) begin
        if (ring_reset) begin
            ring_out_valid <= 1'b0;
        end else begin
            ring_out_valid <= ring_in_valid;
        end
    end

    always_ff @(posedge ring_clk) begin
        ring_out_frame <= frame_next;
    end

endmodule
