// ============================================================================
// rqs_hit_xbar.sv: landing FIFO heads to the bank hit inputs
// ============================================================================

module rqs_hit_xbar
    import rqs_pkg::*;
(
    input  logic                           clk,
    input  logic                           core_reset,
    input  logic                           scan_en,

    input  logic [TRAV_PORTS-1:0]          head_valid,
    input  logic [TRAV_PORTS*3-1:0]        head_class,
    input  logic [TRAV_PORTS*HIT_BITS-1:0] head_hit,
    output logic [TRAV_PORTS-1:0]          pop,

    output logic [CLASSES-1:0]             hit_valid,
    output logic [CLASSES*HIT_BITS-1:0]    hit_data,
    input  logic [CLASSES-1:0]             hit_free,
    input  logic [CLASSES-1:0]             hit_stop,
    output logic [CLASSES-1:0]             trav_stop
);

    localparam int CREDIT_BITS = 3;

    logic [TRAV_PORTS-1:0]  request     [CLASSES];
    logic [TRAV_PORTS-1:0]  winner      [CLASSES];
    logic [CLASSES-1:0][1:0]             last_winner;
    logic [CLASSES-1:0][CREDIT_BITS-1:0] credits;
    logic [CLASSES-1:0]     send;
    logic [CLASSES-1:0]     bank_clk;

    // ========================================================================
    // Round-robin pick per bank
    // ========================================================================

    always_comb begin
        for (int c = 0; c < CLASSES; c++) begin
            for (int p = 0; p < TRAV_PORTS; p++) begin
                request[c][p] = head_valid[p] && (head_class[p*3 +: 3] == 3'(c)) && (credits[c] != '0);
            end
        end
    end

    always_comb begin
        for (int c = 0; c < CLASSES; c++) begin
            logic       found;
            logic [1:0] port;
            found     = 1'b0;
            winner[c] = '0;
            for (int step = 1; step <= TRAV_PORTS; step++) begin
                port = last_winner[c] + 2'(step);
                if (!found && request[c][port]) begin
                    winner[c][port] = 1'b1;
                    found           = 1'b1;
                end
            end
            send[c] = found;
        end
    end

    always_comb begin
        pop = '0;
        for (int c = 0; c < CLASSES; c++) begin
            pop = pop | winner[c];
        end
    end

    // ========================================================================
    // Bank hit registers
    // ========================================================================

    for (genvar c = 0; c < CLASSES; c++) begin : g_bank
        logic [HIT_BITS-1:0] selected;
        logic [HIT_BITS-1:0] bank_word;

        always_comb begin
            selected = '0;
            for (int p = 0; p < TRAV_PORTS; p++) begin
                selected = selected | ({HIT_BITS{winner[c][p]}} & head_hit[p*HIT_BITS +: HIT_BITS]);
            end
        end

        clock_gate u_bank_gate (
            .clk       (clk),
            .enable    (send[c]),
            .scan_en   (scan_en),
            .gated_clk (bank_clk[c])
        );

        always_ff @(posedge bank_clk[c]) begin
            bank_word <= selected;
        end

        assign hit_data[c*HIT_BITS +: HIT_BITS] = bank_word;
    end

    // ========================================================================
    // Skid credits, winners and stops
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            hit_valid <= '0;
            trav_stop <= '0;
            for (int c = 0; c < CLASSES; c++) begin
                credits[c]     <= CREDIT_BITS'(SKID_CREDITS);
                last_winner[c] <= 2'(TRAV_PORTS - 1);
            end
        end else begin
            hit_valid <= send;
            trav_stop <= hit_stop;
            for (int c = 0; c < CLASSES; c++) begin
                credits[c] <= credits[c] - CREDIT_BITS'(send[c]) + CREDIT_BITS'(hit_free[c]);
                for (int p = 0; p < TRAV_PORTS; p++) begin
                    if (winner[c][p]) begin
                        last_winner[c] <= 2'(p);
                    end
                end
            end
        end
    end

    // ========================================================================
    // Assertions
    // ========================================================================

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .reset (core_reset),
        .armed (checks_armed)
    );

    for (genvar c = 0; c < CLASSES; c++) begin : g_check
        skid_credits_within_range: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) credits[c] <= CREDIT_BITS'(SKID_CREDITS));
    end

endmodule
