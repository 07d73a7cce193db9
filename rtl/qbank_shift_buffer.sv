// ============================================================================
// qbank_shift_buffer.sv: fixed-head buffer that shifts on a pop
// ============================================================================

module qbank_shift_buffer #(
    parameter int WIDTH = 256,
    parameter int DEPTH = 4
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,

    input  logic             pop,
    input  logic             load,
    input  logic [WIDTH-1:0] load_data,

    output logic [DEPTH-1:0] entry_valid,
    output logic [WIDTH-1:0] head_data
);

    logic [DEPTH:0]   valid_above;
    logic [DEPTH-1:0] shifted_valid;
    logic [DEPTH-1:0] shift_in;
    logic [DEPTH-1:0] load_here;
    logic [WIDTH-1:0] entry_data [DEPTH];

    // ------------------------------------------------------------------------
    // Occupancy
    // ------------------------------------------------------------------------

    assign valid_above = {1'b0, entry_valid};

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            shift_in[i]      = pop & valid_above[i+1];
            shifted_valid[i] = pop ? valid_above[i+1] : valid_above[i];
        end
    end

    // Clock-gate enables, worked out for both values of pop from registered
    // state, so that pop (from the receiver's ready at the drain) selects
    // between them last. The gates take their enable within the cycle and
    // are clocked ahead of their registers; with pop deep in the logic, the
    // drain's gates met setup only by delaying their clocks. Equal to
    // shift_in | load_here.
    logic [DEPTH-1:0] enable_pop;
    logic [DEPTH-1:0] enable_hold;
    logic [DEPTH-1:0] gate_enable;

    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                enable_pop[i]  = valid_above[i+1] | load;
                enable_hold[i] = load & ~valid_above[i];
            end else begin
                enable_pop[i]  = valid_above[i+1] | (load & valid_above[i]);
                enable_hold[i] = load & ~valid_above[i] & valid_above[i-1];
            end
        end
    end

    assign gate_enable = pop ? enable_pop : enable_hold;

    // First free entry after the shift
    always_comb begin
        for (int i = 0; i < DEPTH; i++) begin
            if (i == 0) begin
                load_here[i] = load & ~shifted_valid[i];
            end else begin
                load_here[i] = load & ~shifted_valid[i] & shifted_valid[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            entry_valid <= '0;
        end else begin
            entry_valid <= shifted_valid | load_here;
        end
    end

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
        logic             gated_clk;
        logic [WIDTH-1:0] data;

        clock_gate u_gate (
            .clk       (clk),
            .enable    (gate_enable[i]),
            .scan_en   (scan_en),
            .gated_clk (gated_clk)
        );

        if (i < DEPTH - 1) begin : g_shift
            always_ff @(posedge gated_clk) begin
                data <= shift_in[i] ? entry_data[i+1] : load_data;
            end
        end else begin : g_top
            always_ff @(posedge gated_clk) begin
                data <= load_data;
            end
        end

        assign entry_data[i] = data;
    end

    assign head_data = entry_data[0];

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .reset (reset),
        .armed (checks_armed)
    );

    no_overflow: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~load | ~shifted_valid[DEPTH-1]
    );

    gate_enable_exact: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        gate_enable == (shift_in | load_here)
    );

    no_underflow: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~pop | entry_valid[0]
    );

endmodule
