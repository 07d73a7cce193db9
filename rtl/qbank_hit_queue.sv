// ============================================================================
// qbank_hit_queue.sv: hit skid, hit SRAM and drain stage
// ============================================================================

module qbank_hit_queue
    import rqs_pkg::HIT_BITS;
    import rqs_pkg::SKID_CREDITS;
    import rqs_pkg::HIT_STOP_LEVEL;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                hit_valid,
    input  logic [HIT_BITS-1:0] hit_data,
    output logic                hit_free,
    output logic                hit_stop,

    output logic                drain_valid,
    input  logic                drain_ready,
    output logic [HIT_BITS-1:0] drain_hit,

    output logic                hit_accepted,
    output logic                drain_pop
);

    localparam int DRAIN_DEPTH = 4;

    logic                    input_valid;
    logic [HIT_BITS-1:0]     input_data;
    logic                    input_clk;

    logic                    room;
    logic                    move;
    logic                    skid_pop;
    logic                    skid_load;
    logic [SKID_CREDITS-1:0] skid_valid;
    logic [HIT_BITS-1:0]     skid_head;

    logic                    write_enable;
    logic [6:0]              write_address;
    logic [HIT_BITS-1:0]     write_data;
    logic                    write_clk;

    logic [7:0]              sram_count;
    logic                    sram_empty;
    logic                    issue;
    logic                    read_enable;
    logic [6:0]              read_address;
    logic                    read_landing;
    logic [HIT_BITS-1:0]     read_data;

    logic [2:0]              claims;
    logic                    claims_full;
    logic [2:0]              claims_next;
    logic [DRAIN_DEPTH-1:0]  drain_entry_valid;

    logic [7:0]              held;
    logic                    held_up;
    logic                    held_down;

    // ------------------------------------------------------------------------
    // Hit input register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            input_valid <= 1'b0;
        end else begin
            input_valid <= hit_valid;
        end
    end

    clock_gate u_input_gate (
        .clk       (clk),
        .enable    (hit_valid),
        .scan_en   (scan_en),
        .gated_clk (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= hit_data;
    end

    assign hit_accepted = input_valid;

    // ------------------------------------------------------------------------
    // Hit skid
    // ------------------------------------------------------------------------

    // A record goes straight to the write stage while the skid is empty and
    // the SRAM has room. Its credit returns when it reaches the write stage.
    assign room      = ~sram_count[7];
    assign move      = room & (skid_valid[0] | input_valid);
    assign skid_pop  = room & skid_valid[0];
    assign skid_load = input_valid & ~(room & ~skid_valid[0]);

    qbank_shift_buffer #(
        .WIDTH (HIT_BITS),
        .DEPTH (SKID_CREDITS)
    ) u_skid (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .pop         (skid_pop),
        .load        (skid_load),
        .load_data   (input_data),
        .entry_valid (skid_valid),
        .head_data   (skid_head)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            hit_free <= 1'b0;
        end else begin
            hit_free <= move;
        end
    end

    // ------------------------------------------------------------------------
    // SRAM write stage
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            write_enable  <= 1'b0;
            write_address <= 7'h7f;
        end else begin
            write_enable <= move;
            if (move) begin
                write_address <= write_address + 7'd1;
            end
        end
    end

    clock_gate u_write_gate (
        .clk       (clk),
        .enable    (move),
        .scan_en   (scan_en),
        .gated_clk (write_clk)
    );

    always_ff @(posedge write_clk) begin
        write_data <= skid_valid[0] ? skid_head : input_data;
    end

    // ------------------------------------------------------------------------
    // SRAM read stage
    // ------------------------------------------------------------------------

    // A word counts from the edge that loads its write stage, so its read is
    // issued one cycle after the write at the earliest.
    assign sram_empty = (sram_count == 8'd0);
    assign issue      = ~sram_empty & ~claims_full;

    always_ff @(posedge clk) begin
        if (reset) begin
            sram_count <= 8'd0;
        end else begin
            sram_count <= sram_count + 8'(move) - 8'(issue);
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            read_address <= 7'h7f;
            read_enable  <= 1'b0;
            read_landing <= 1'b0;
        end else begin
            if (issue) begin
                read_address <= read_address + 7'd1;
            end
            read_enable  <= issue;
            read_landing <= read_enable;
        end
    end

    for (genvar m = 0; m < HIT_BITS / 64; m++) begin : g_ram
        sram_128x64 u_ram (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_addr    (read_address),
            .read_data    (read_data[m*64 +: 64]),
            .write_enable (write_enable),
            .write_addr   (write_address),
            .write_data   (write_data[m*64 +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Drain stage
    // ------------------------------------------------------------------------

    // Reads are issued on registered claims only, never on drain_ready. A
    // claim is held for four cycles, so four drain entries keep one record a
    // cycle flowing.
    assign drain_pop   = drain_valid & drain_ready;
    assign claims_next = claims + 3'(issue) - 3'(drain_pop);

    always_ff @(posedge clk) begin
        if (reset) begin
            claims      <= 3'd0;
            claims_full <= 1'b0;
        end else begin
            claims      <= claims_next;
            claims_full <= (claims_next == 3'(DRAIN_DEPTH));
        end
    end

    qbank_shift_buffer #(
        .WIDTH (HIT_BITS),
        .DEPTH (DRAIN_DEPTH)
    ) u_drain (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .pop         (drain_pop),
        .load        (read_landing),
        .load_data   (read_data),
        .entry_valid (drain_entry_valid),
        .head_data   (drain_hit)
    );

    assign drain_valid = drain_entry_valid[0];

    // ------------------------------------------------------------------------
    // Hit stop
    // ------------------------------------------------------------------------

    // Records held from the input register to the drain output. The stop
    // compares are taken on the held count so the raw inputs only select one.
    assign held_up   = hit_valid & ~drain_pop;
    assign held_down = drain_pop & ~hit_valid;

    always_ff @(posedge clk) begin
        if (reset) begin
            held     <= 8'd0;
            hit_stop <= 1'b0;
        end else begin
            held <= held + 8'(held_up) - 8'(held_down);
            if (held_up) begin
                hit_stop <= (held >= 8'(HIT_STOP_LEVEL - 1));
            end else if (held_down) begin
                hit_stop <= (held >= 8'(HIT_STOP_LEVEL + 1));
            end else begin
                hit_stop <= (held >= 8'(HIT_STOP_LEVEL));
            end
        end
    end

    // ------------------------------------------------------------------------
    // Checks
    // ------------------------------------------------------------------------

    logic checks_armed;

    check_arm u_check_arm (
        .clk   (clk),
        .reset (reset),
        .armed (checks_armed)
    );

    sram_count_limit: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        sram_count <= 8'd128
    );

    skid_no_overflow: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~skid_load | skid_pop | ~skid_valid[SKID_CREDITS-1]
    );

    drain_no_overflow: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~read_landing | drain_pop | ~drain_entry_valid[DRAIN_DEPTH-1]
    );

    no_read_while_written: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~(read_enable & write_enable) | (read_address != write_address)
    );

endmodule
