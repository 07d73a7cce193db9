// ============================================================================
// tdsensor_model.sv: behavioural model of the thermal and droop sensor
// ============================================================================

module tdsensor (
    input  logic       clk,
    input  logic       sample_req,
    input  logic [5:0] trim,
    output logic [7:0] temp_code,
    output logic       code_valid,
    output logic       droop_alert
);

    logic request_seen;
    int   countdown;

    initial begin
        tdsensor_stim_pkg::clock_count         = 0;
        tdsensor_stim_pkg::sample_count        = 0;
        tdsensor_stim_pkg::long_request_count  = 0;
        tdsensor_stim_pkg::code_count          = 0;
        request_seen = 1'b0;
        countdown    = 0;
        temp_code    = 8'h00;
        code_valid   = 1'b0;
        droop_alert  = 1'b0;
    end

    always @(posedge clk) begin
        tdsensor_stim_pkg::clock_count = tdsensor_stim_pkg::clock_count + 1;

        // Droop alert leaves a register, like the code
        droop_alert <= tdsensor_stim_pkg::droop_request === 1'b1;

        // Code answer after the programmed latency
        code_valid <= 1'b0;
        if (countdown == 1) begin
            code_valid <= 1'b1;
            temp_code  <= tdsensor_stim_pkg::temperature;
            tdsensor_stim_pkg::code_count = tdsensor_stim_pkg::code_count + 1;
        end
        if (countdown > 0)
            countdown <= countdown - 1;

        // Sample request record
        if (sample_req === 1'b1) begin
            tdsensor_stim_pkg::sample_cycle[tdsensor_stim_pkg::sample_count % tdsensor_stim_pkg::HISTORY] = tdsensor_stim_pkg::clock_count;
            tdsensor_stim_pkg::sample_trim[tdsensor_stim_pkg::sample_count % tdsensor_stim_pkg::HISTORY]  = trim;
            tdsensor_stim_pkg::sample_count = tdsensor_stim_pkg::sample_count + 1;
            if (request_seen)
                tdsensor_stim_pkg::long_request_count = tdsensor_stim_pkg::long_request_count + 1;
            countdown <= (tdsensor_stim_pkg::code_latency < 1) ? 1 : tdsensor_stim_pkg::code_latency;
        end
        request_seen <= sample_req === 1'b1;
    end

endmodule
