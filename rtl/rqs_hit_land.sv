// ============================================================================
// rqs_hit_land.sv: landing FIFO and credit return of one traversal port
// ============================================================================

module rqs_hit_land
    import rqs_pkg::*;
(
    input  logic                clk,
    input  logic                core_reset,
    input  logic                scan_en,
    input  logic                credit_init,

    input  logic                trav_valid,
    input  logic [2:0]          trav_class,
    input  logic [HIT_BITS-1:0] trav_hit,
    output logic                trav_credit,

    output logic                head_valid,
    output logic [2:0]          head_class,
    output logic [HIT_BITS-1:0] head_hit,
    input  logic                pop
);

    localparam int COUNT_BITS = 3;

    logic [2:0]                 entry_class [LANDING_DEPTH];
    logic [HIT_BITS-1:0]        entry_hit   [LANDING_DEPTH];
    logic [LANDING_DEPTH-1:0]   entry_clk;
    logic [LANDING_DEPTH-1:0]   write_select;
    logic [LANDING_DEPTH-1:0]   read_select;
    logic [COUNT_BITS-1:0]      count;
    logic                       full;
    logic                       write;
    logic [COUNT_BITS-1:0]      owed;
    logic [COUNT_BITS-1:0]      owed_total;

    // A record sent without a credit finds the FIFO full and is dropped
    assign full  = count == COUNT_BITS'(LANDING_DEPTH);
    assign write = trav_valid && !full;

    // ========================================================================
    // Entries
    // ========================================================================

    for (genvar i = 0; i < LANDING_DEPTH; i++) begin : g_entry
        logic [2:0]          class_word;
        logic [HIT_BITS-1:0] hit_word;

        // The gate opens on the free entry that the next record will take,
        // whether a record arrives or not, so trav_valid never reaches a
        // clock gate enable. Arriving 722 ps into the cycle, it missed the
        // gate's setup by 129 ps at SS.
        clock_gate u_entry_gate (
            .clk       (clk),
            .enable    (write_select[i] && !full),
            .scan_en   (scan_en),
            .gated_clk (entry_clk[i])
        );

        always_ff @(posedge entry_clk[i]) begin
            class_word <= trav_class;
            hit_word   <= trav_hit;
        end

        assign entry_class[i] = class_word;
        assign entry_hit[i]   = hit_word;
    end

    // Head, one-hot select
    always_comb begin
        head_class = '0;
        head_hit   = '0;
        for (int i = 0; i < LANDING_DEPTH; i++) begin
            head_class = head_class | ({3{read_select[i]}} & entry_class[i]);
            head_hit   = head_hit | ({HIT_BITS{read_select[i]}} & entry_hit[i]);
        end
    end

    assign head_valid = count != '0;

    // ========================================================================
    // Pointers, count and credit
    // ========================================================================

    always_ff @(posedge clk) begin
        if (core_reset) begin
            write_select <= LANDING_DEPTH'(1);
            read_select  <= LANDING_DEPTH'(1);
            count        <= '0;
            trav_credit  <= 1'b0;
            owed         <= '0;
        end else begin
            if (write) begin
                write_select <= {write_select[LANDING_DEPTH-2:0], write_select[LANDING_DEPTH-1]};
            end
            if (pop) begin
                read_select <= {read_select[LANDING_DEPTH-2:0], read_select[LANDING_DEPTH-1]};
            end
            count       <= count + COUNT_BITS'(write) - COUNT_BITS'(pop);
            trav_credit <= owed_total != '0;
            owed        <= owed_total - COUNT_BITS'(owed_total != '0);
        end
    end

    // An initial credit and a freed entry can fall due in one cycle, so the
    // credits owed are counted and returned one a cycle
    assign owed_total = owed + COUNT_BITS'(pop) + COUNT_BITS'(credit_init);

    // ========================================================================
    // Assertions
    // ========================================================================

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .reset (core_reset),
        .armed (checks_armed)
    );

    // Credit rule model: credits the sender holds as the unit returned them
    logic [COUNT_BITS-1:0] sender_credits;
    logic                  send_allowed;
    logic                  rule_broken;

    assign send_allowed = (sender_credits != '0) || trav_credit;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            sender_credits <= '0;
            rule_broken    <= 1'b0;
        end else begin
            sender_credits <= sender_credits + COUNT_BITS'(trav_credit) - COUNT_BITS'(trav_valid && send_allowed);
            rule_broken    <= rule_broken || (trav_valid && !send_allowed);
        end
    end

    count_within_depth: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) count <= COUNT_BITS'(LANDING_DEPTH));
    pop_only_from_head: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !pop || head_valid);
    overflow_only_on_broken_rule: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) !(trav_valid && full) || !send_allowed || rule_broken);
    credits_conserved: assert property (@(posedge clk) disable iff (core_reset || !checks_armed) rule_broken || ((4'(count) + 4'(sender_credits) + 4'(trav_credit) + 4'(owed)) <= 4'(LANDING_DEPTH)));

endmodule
