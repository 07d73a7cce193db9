// ============================================================================
// four_state_tb.sv: X and Z watch on the rqs control outputs
// ============================================================================

`timescale 1ps/1ps

module four_state_tb;

    // ========================================================================
    // Ports
    // ========================================================================

    logic           clk;
    logic           rst_n;
    logic           ring_clk;
    logic           ring_rst_n;
    logic           scan_en;
    logic [44:0]    scan_in;
    logic [44:0]    scan_out;
    logic           refill_req_valid;
    logic           refill_req_ready;
    logic [31:0]    refill_req_mask;
    logic           refill_beat_valid;
    logic [7:0]     refill_task_valid;
    logic [39:0]    refill_task_lane;
    logic [2047:0]  refill_task_data;
    logic           refill_task_last;
    logic           refill_task_ready;
    logic [1:0]     push_valid;
    logic [1:0]     push_ready;
    logic [511:0]   push_task;
    logic [7:0]     drain_valid;
    logic [7:0]     drain_ready;
    logic [1023:0]  drain_hit;
    logic [3:0]     trav_valid;
    logic [11:0]    trav_class;
    logic [511:0]   trav_hit;
    logic [3:0]     trav_credit;
    logic [7:0]     trav_stop;
    logic           ring_in_valid;
    logic [24:0]    ring_in_frame;
    logic           ring_out_valid;
    logic [24:0]    ring_out_frame;

    rqs dut (.*);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    localparam int TOP_CLEAR   = 3;
    localparam int BANK_CLEAR  = 5;
    localparam int OPEN_CYCLE  = 52;
    localparam int LAST_CYCLE  = OPEN_CYCLE + 400;
    localparam int PUSHES      = 6;
    localparam int HITS        = 5;
    localparam int FRAMES      = 3;

    initial begin
        clk = 1'b0;
        forever begin
            #556 clk = 1'b1;
            #555 clk = 1'b0;
        end
    end

    initial begin
        ring_clk = 1'b0;
        forever #5000 ring_clk = ~ring_clk;
    end

    // +skip_core_reset or +skip_ring_reset leaves that reset unapplied
    bit skip_core_reset;
    bit skip_ring_reset;

    initial begin
        skip_core_reset = $test$plusargs("skip_core_reset");
        skip_ring_reset = $test$plusargs("skip_ring_reset");
        rst_n      = skip_core_reset;
        ring_rst_n = skip_ring_reset;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
    end

    initial begin
        repeat (20) @(negedge clk);
        rst_n = 1'b1;
    end

    // ========================================================================
    // Cycle count and transfers
    // ========================================================================

    // Cycle n follows edge n, and edge 1 is the first to sample rst_n high.
    // Reset cycles count the same way from the first edge to sample it low.
    int cycle;
    int reset_cycle;
    int pushes;
    int requests;
    int beats;
    int tasks;
    int drains;
    int frames;
    int credits [4];
    int hits_left [4];

    initial begin
        cycle       = 0;
        reset_cycle = 0;
        pushes      = 0;
        requests    = 0;
        beats       = 0;
        tasks       = 0;
        drains      = 0;
        frames      = 0;
        credits     = '{0, 0, 0, 0};
        hits_left   = '{3, 2, 0, 0};
    end

    always @(posedge clk) begin
        if (rst_n === 1'b1)
            cycle = cycle + 1;
        else if (rst_n === 1'b0)
            reset_cycle = reset_cycle + 1;
        for (int p = 0; p < 2; p++)
            if (push_valid[p] && push_ready[p] === 1'b1)
                pushes = pushes + 1;
        if (refill_req_valid && refill_req_ready === 1'b1)
            requests = requests + 1;
        if (refill_beat_valid === 1'b1 && refill_task_ready) begin
            beats = beats + 1;
            for (int b = 0; b < 8; b++)
                tasks = tasks + (refill_task_valid[b] === 1'b1);
        end
        for (int c = 0; c < 8; c++)
            drains = drains + (drain_valid[c] === 1'b1 && drain_ready[c]);
        for (int p = 0; p < 4; p++) begin
            if (cycle >= OPEN_CYCLE && trav_credit[p] === 1'b1)
                credits[p] = credits[p] + 1;
            if (trav_valid[p]) begin
                credits[p]   = credits[p] - 1;
                hits_left[p] = hits_left[p] - 1;
            end
        end
    end

    always @(posedge ring_clk)
        frames = frames + (ring_out_valid === 1'b1);

    // ========================================================================
    // Stimulus
    // ========================================================================

    initial begin
        scan_en           = 1'b0;
        scan_in           = '0;
        refill_req_valid  = 1'b0;
        refill_req_mask   = '0;
        refill_task_ready = 1'b1;
        push_valid        = '0;
        push_task         = '0;
        drain_ready       = '1;
        trav_valid        = '0;
        trav_class        = '0;
        trav_hit          = '0;
        ring_in_valid     = 1'b0;
        ring_in_frame     = '0;
    end

    // Three pushes a port, a request of eight lanes and an empty request
    always @(negedge clk) begin
        push_valid = (cycle >= 60 && pushes < PUSHES) ? 2'b11 : 2'b00;
        push_task  = {16{32'ha5000000 + pushes}};

        refill_req_valid = (cycle >= 80 && requests < 1) || (cycle >= 150 && requests < 2);
        refill_req_mask  = requests == 0 ? 32'h000000ff : 32'h00000003;

        // Records of class 1 on port 0 and class 2 on port 1, within credit
        for (int p = 0; p < 4; p++)
            trav_valid[p] = cycle >= 90 && hits_left[p] > 0 && credits[p] > 0;
        trav_class = 12'b000_000_010_001;
        trav_hit   = {16{32'hc3000000 + cycle}};
    end

    // A write of INTERVAL and reads of TRIM and TEMP on the ring
    int ring_cycle;

    initial
        ring_cycle = 0;

    always @(negedge ring_clk) begin
        if (ring_rst_n === 1'b1)
            ring_cycle = ring_cycle + 1;
        ring_in_valid = ring_cycle >= 6 && ring_cycle < 6 + FRAMES;
        case (ring_cycle)
            6:       ring_in_frame = {1'b1, 4'd0, 4'd1, 16'h0040};
            7:       ring_in_frame = {1'b0, 4'd0, 4'd0, 16'h0000};
            default: ring_in_frame = {1'b0, 4'd0, 4'd3, 16'h0000};
        endcase
    end

    // ========================================================================
    // Checks
    // ========================================================================

    int errors;
    int reset_samples;

    initial begin
        errors        = 0;
        reset_samples = 0;
    end

    task automatic check(input string name, input logic [63:0] value);
        if (^value === 1'bx) begin
            errors = errors + 1;
            if (errors <= 20 && cycle == 0)
                $display("reset cycle %0d: %s is %b", reset_cycle, name, value);
            else if (errors <= 20)
                $display("cycle %0d: %s is %b", cycle, name, value);
        end
    endtask

    // Outputs of the core reset table, each from the cycle the reset clears it
    always @(negedge clk)
        if (reset_cycle >= TOP_CLEAR && cycle < OPEN_CYCLE) begin
            reset_samples = reset_samples + 1;
            check("refill_req_ready",  refill_req_ready);
            check("push_ready",        push_ready);
            check("refill_beat_valid", refill_beat_valid);
            check("trav_credit",       trav_credit);
            check("trav_stop",         trav_stop);
            if (reset_cycle >= BANK_CLEAR)
                check("drain_valid",   drain_valid);
        end

    always @(negedge clk)
        if (cycle >= OPEN_CYCLE) begin
            check("refill_req_ready",  refill_req_ready);
            check("refill_beat_valid", refill_beat_valid);
            check("refill_task_valid", refill_task_valid);
            check("refill_task_last",  refill_task_last);
            check("push_ready",        push_ready);
            check("drain_valid",       drain_valid);
            check("trav_credit",       trav_credit);
            check("trav_stop",         trav_stop);
            check("ring_out_valid",    ring_out_valid);
            check("scan_out",          scan_out);
        end

    initial begin
        wait (cycle == LAST_CYCLE);
        @(negedge clk);
        $display("%0d cycles checked in the core reset and cycles %0d to %0d after it, %0d X or Z samples",
                 reset_samples, OPEN_CYCLE, LAST_CYCLE, errors);
        $display("pushes %0d, requests %0d, beats %0d, tasks %0d, drains %0d, frames %0d",
                 pushes, requests, beats, tasks, drains, frames);
        if (errors == 0 && reset_samples > 0 && pushes == PUSHES && requests == 2 && beats >= 2 && tasks == PUSHES
                && drains == HITS && frames == FRAMES)
            $display("four_state: PASS");
        else
            $display("four_state: FAIL");
        $finish;
    end

    // A stuck run ends here rather than hanging
    initial begin
        #2000000;
        $display("four_state: FAIL, time-out at cycle %0d", cycle);
        $finish;
    end

endmodule
