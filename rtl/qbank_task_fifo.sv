// ============================================================================
// qbank_task_fifo.sv: task SRAM, prefetch buffer and task register
// ============================================================================

module qbank_task_fifo
    import rqs_pkg::TASK_BITS;
    import rqs_pkg::PREFETCH_DEPTH;
#(
    parameter int DEPTH = PREFETCH_DEPTH
) (
    input  logic                 clk,
    input  logic                 reset,
    input  logic                 scan_en,

    input  logic                 push_valid,
    input  logic [TASK_BITS-1:0] push_task,

    input  logic                 grant,
    input  logic                 stall,
    output logic [TASK_BITS-1:0] task_data,
    output logic                 pop
);

    logic                 grant_q;

    logic [7:0]           sram_count;
    logic                 sram_empty;
    logic [6:0]           write_address;
    logic [6:0]           read_address;
    logic                 read_enable;
    logic                 read_landing;
    logic [TASK_BITS-1:0] read_data;
    logic                 read_in_flight;

    logic [2:0]           claims;
    logic                 claims_full;
    logic [2:0]           claims_next;
    logic                 room;
    logic                 bypass;
    logic                 to_sram;
    logic                 issue;

    logic                 prefetch_load;
    logic [TASK_BITS-1:0] prefetch_data;
    logic [DEPTH-1:0]     prefetch_valid;
    logic [TASK_BITS-1:0] prefetch_head;

    logic                 task_clk;

    // ------------------------------------------------------------------------
    // Grant register
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (reset) begin
            grant_q <= 1'b0;
        end else if (!stall) begin
            grant_q <= grant;
        end
    end

    assign pop = grant_q & ~stall;

    // ------------------------------------------------------------------------
    // Refill and bypass decision
    // ------------------------------------------------------------------------

    // Claims count the prefetch entries plus the reads in flight, so a room
    // check covers every task that will still land in the prefetch.
    assign sram_empty     = (sram_count == 8'd0);
    assign read_in_flight = read_enable | read_landing;
    assign room           = ~claims_full | pop;

    assign bypass  = push_valid & sram_empty & ~read_in_flight & room;
    assign to_sram = push_valid & ~bypass;
    assign issue   = room & (~sram_empty | (push_valid & read_in_flight));

    assign claims_next = claims - 3'(pop) + 3'(issue) + 3'(bypass);

    always_ff @(posedge clk) begin
        if (reset) begin
            claims      <= 3'd0;
            claims_full <= 1'b0;
        end else begin
            claims      <= claims_next;
            claims_full <= (claims_next == 3'(DEPTH));
        end
    end

    // ------------------------------------------------------------------------
    // SRAM pointers
    // ------------------------------------------------------------------------

    // The push register drives the write port directly, so every push is
    // written at the write address. The address advances only for a task kept
    // in the SRAM, and a bypassed task leaves a free word to be overwritten.
    always_ff @(posedge clk) begin
        if (reset) begin
            sram_count    <= 8'd0;
            write_address <= 7'd0;
        end else begin
            sram_count    <= sram_count + 8'(to_sram) - 8'(issue);
            if (to_sram) begin
                write_address <= write_address + 7'd1;
            end
        end
    end

    // Read address holds the word read in this cycle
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

    // ------------------------------------------------------------------------
    // Task SRAM
    // ------------------------------------------------------------------------

    for (genvar m = 0; m < TASK_BITS / 64; m++) begin : g_ram
        sram_128x64 u_ram (
            .clk          (clk),
            .read_enable  (read_enable),
            .read_addr    (read_address),
            .read_data    (read_data[m*64 +: 64]),
            .write_enable (push_valid),
            .write_addr   (write_address),
            .write_data   (push_task[m*64 +: 64])
        );
    end

    // ------------------------------------------------------------------------
    // Prefetch buffer
    // ------------------------------------------------------------------------

    assign prefetch_load = bypass | read_landing;
    assign prefetch_data = read_landing ? read_data : push_task;

    qbank_shift_buffer #(
        .WIDTH (TASK_BITS),
        .DEPTH (DEPTH)
    ) u_prefetch (
        .clk         (clk),
        .reset       (reset),
        .scan_en     (scan_en),
        .pop         (pop),
        .load        (prefetch_load),
        .load_data   (prefetch_data),
        .entry_valid (prefetch_valid),
        .head_data   (prefetch_head)
    );

    // ------------------------------------------------------------------------
    // Task register
    // ------------------------------------------------------------------------

    clock_gate u_task_gate (
        .clk       (clk),
        .enable    (pop),
        .scan_en   (scan_en),
        .gated_clk (task_clk)
    );

    always_ff @(posedge task_clk) begin
        task_data <= prefetch_head;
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

    grant_finds_head: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~pop | prefetch_valid[0]
    );

    sram_count_limit: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        sram_count <= 8'd128
    );

    claims_limit: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        claims <= 3'(DEPTH)
    );

    no_read_while_written: assert property (
        @(posedge clk) disable iff (reset || !checks_armed)
        ~(read_enable & push_valid) | (read_address != write_address)
    );

endmodule
