// ============================================================================
// cdc_handshake.sv: held-data crossing with request and acknowledge toggles
// ============================================================================

module cdc_handshake #(
    parameter int               WIDTH       = 16,
    parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
    input  logic             src_clk,
    input  logic             src_clear,
    input  logic             src_send,
    input  logic [WIDTH-1:0] src_data,
    output logic             src_idle,

    input  logic             dst_clk,
    input  logic             dst_clear,
    output logic             dst_update,
    output logic [WIDTH-1:0] dst_data
);

    logic             request_toggle;
    logic [WIDTH-1:0] held_data;
    logic             acknowledge_seen;
    logic             request_seen;
    logic             acknowledge_toggle;

    // Source side
    cdc_sync u_acknowledge_sync (
        .clk      (src_clk),
        .async_in (acknowledge_toggle),
        .sync_out (acknowledge_seen)
    );

    assign src_idle = (acknowledge_seen == request_toggle);

    // The clear leaves the held data alone, because the destination may be
    // capturing it until its own clear arrives a few of its cycles later
    always_ff @(posedge src_clk) begin
        if (src_clear) begin
            request_toggle <= 1'b0;
        end else if (src_send && src_idle) begin
            request_toggle <= ~request_toggle;
        end
    end

    always_ff @(posedge src_clk) begin
        if (!src_clear && src_send && src_idle) begin
            held_data <= src_data;
        end
    end

    // Destination side
    cdc_sync u_request_sync (
        .clk      (dst_clk),
        .async_in (request_toggle),
        .sync_out (request_seen)
    );

    assign dst_update = (request_seen != acknowledge_toggle);

    // The held data is stable for at least two destination cycles before
    // the synchronised toggle shows it, so it is captured without a synchroniser
    always_ff @(posedge dst_clk) begin
        if (dst_clear) begin
            acknowledge_toggle <= 1'b0;
            dst_data           <= RESET_VALUE;
        end else if (dst_update) begin
            acknowledge_toggle <= request_seen;
            dst_data           <= held_data;
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (src_clk),
        .reset (src_clear),
        .armed (checks_armed)
    );

    logic             request_was_open;
    logic [WIDTH-1:0] held_data_before;

    always_ff @(posedge src_clk) begin
        request_was_open <= !src_idle;
        held_data_before <= held_data;
    end

    held_data_steady: assert property (@(posedge src_clk) disable iff (!checks_armed) !request_was_open || held_data == held_data_before);

endmodule
