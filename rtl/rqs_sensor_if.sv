// ============================================================================
// rqs_sensor_if.sv: sample timer, sensor pins and droop register
// ============================================================================

module rqs_sensor_if
    import rqs_pkg::*;
(
    input  logic        clk,
    input  logic        core_reset,
    input  logic        ring_reset_core,

    input  logic [5:0]  trim,
    input  logic [15:0] interval,
    input  logic        droop_enable,

    output logic        sample_req,
    output logic [5:0]  sensor_trim,
    input  logic [7:0]  temp_code,
    input  logic        code_valid,
    input  logic        droop_alert,

    output logic        droop_block,
    output logic [8:0]  temp,
    output logic        temp_update
);

    logic [15:0] timer;
    logic        timer_expired;
    logic        droop;

    // ========================================================================
    // Sample timer and sensor inputs
    // ========================================================================

    assign timer_expired = (17'(timer) + 17'd1) >= 17'(interval);

    always_ff @(posedge clk) begin
        if (core_reset || (interval == '0)) begin
            timer      <= '0;
            sample_req <= 1'b0;
        end else if (timer_expired) begin
            timer      <= '0;
            sample_req <= 1'b1;
        end else begin
            timer      <= timer + 16'd1;
            sample_req <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sensor_trim <= TRIM_RESET;
        end else begin
            sensor_trim <= trim;
        end
    end

    // ========================================================================
    // Droop alert
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            droop <= 1'b0;
        end else begin
            droop <= droop_alert;
        end
    end

    assign droop_block = droop && droop_enable;

    // ========================================================================
    // Temperature code
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset || ring_reset_core) begin
            temp        <= '0;
            temp_update <= 1'b0;
        end else begin
            if (code_valid) begin
                temp <= {1'b1, temp_code};
            end
            temp_update <= code_valid;
        end
    end

endmodule
