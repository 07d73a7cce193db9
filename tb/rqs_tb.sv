// ============================================================================
// rqs_tb.sv: self-checking top-level testbench of rqs
// ============================================================================

module rqs_tb;

    timeunit 1ns;
    timeprecision 1ps;

    // ========================================================================
    // Constants
    // ========================================================================
    localparam int CAPACITY      = 1080;
    localparam int POPPED_SPAN   = 24;
    localparam int STOP_LEVEL    = 80;
    localparam int LANDING_DEPTH = 6;
    localparam int RING_LATENCY  = 10;
    localparam int NEVER         = 32'h7fff_ffff;
    localparam int MAX_ERRORS    = 20;

    localparam int MASK_FULL   = 0;
    localparam int MASK_EIGHT  = 1;
    localparam int MASK_RANDOM = 2;
    localparam int MASK_SMALL  = 3;
    localparam int MASK_MIXED  = 4;
    localparam int MASK_FIXED  = 5;

    localparam int CLASS_RANDOM   = 0;
    localparam int CLASS_DISTINCT = 1;
    localparam int CLASS_PAIR     = 2;

    localparam logic [5:0]  TRIM_DEFAULT     = 6'h20;
    localparam logic [15:0] INTERVAL_DEFAULT = 16'h0400;

    // ========================================================================
    // Design under test
    // ========================================================================
    logic          clk;
    logic          rst_n;
    logic          ring_clk;
    logic          ring_rst_n;
    logic          scan_en;
    logic [44:0]   scan_in;
    logic [44:0]   scan_out;
    logic          refill_req_valid;
    logic          refill_req_ready;
    logic [31:0]   refill_req_mask;
    logic          refill_beat_valid;
    logic [7:0]    refill_task_valid;
    logic [39:0]   refill_task_lane;
    logic [2047:0] refill_task_data;
    logic          refill_task_last;
    logic          refill_task_ready;
    logic [1:0]    push_valid;
    logic [1:0]    push_ready;
    logic [511:0]  push_task;
    logic [7:0]    drain_valid;
    logic [7:0]    drain_ready;
    logic [1023:0] drain_hit;
    logic [3:0]    trav_valid;
    logic [11:0]   trav_class;
    logic [511:0]  trav_hit;
    logic [3:0]    trav_credit;
    logic [7:0]    trav_stop;
    logic          ring_in_valid;
    logic [24:0]   ring_in_frame;
    logic          ring_out_valid;
    logic [24:0]   ring_out_frame;

    rqs dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_rst_n),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out),
        .refill_req_valid  (refill_req_valid),
        .refill_req_ready  (refill_req_ready),
        .refill_req_mask   (refill_req_mask),
        .refill_beat_valid (refill_beat_valid),
        .refill_task_valid (refill_task_valid),
        .refill_task_lane  (refill_task_lane),
        .refill_task_data  (refill_task_data),
        .refill_task_last  (refill_task_last),
        .refill_task_ready (refill_task_ready),
        .push_valid        (push_valid),
        .push_ready        (push_ready),
        .push_task         (push_task),
        .drain_valid       (drain_valid),
        .drain_ready       (drain_ready),
        .drain_hit         (drain_hit),
        .trav_valid        (trav_valid),
        .trav_class        (trav_class),
        .trav_hit          (trav_hit),
        .trav_credit       (trav_credit),
        .trav_stop         (trav_stop),
        .ring_in_valid     (ring_in_valid),
        .ring_in_frame     (ring_in_frame),
        .ring_out_valid    (ring_out_valid),
        .ring_out_frame    (ring_out_frame)
    );

    // ========================================================================
    // Run settings and reporting
    // ========================================================================
    string       test_name;
    int          seed;
    int          max_cycles;
    int          error_count;
    int          error_limit;
    bit          run_over;
    int unsigned random_state;

    function automatic int unsigned random_word();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 17);
        random_state = random_state ^ (random_state << 5);
        return random_state;
    endfunction

    function automatic bit chance(int percent);
        return (random_word() % 100) < percent;
    endfunction

    function automatic int random_below(int limit);
        return int'(random_word() % limit);
    endfunction

    // Inside an expression the simulator rounds $realtime to whole
    // nanoseconds, so it is read into a real first
    function automatic longint now_ps();
        real now_ns;
        now_ns = $realtime;
        return longint'(now_ns * 1000.0);
    endfunction

    task automatic finish_run();
        if (run_over)
            return;
        run_over = 1'b1;
        $display("checked %0d beats (%0d with an exact task count), %0d tasks, %0d records, %0d sample requests",
                 beats_returned, exact_beats, tasks_returned, drained_total, tdsensor_stim_pkg::sample_count);
        $display("FIGURE cycles %0d", cycle);
        if (error_count == 0)
            $display("BENCH PASS");
        else
            $display("BENCH FAIL");
        $finish;
    endtask

    task automatic fail(string message);
        if (run_over)
            return;
        error_count = error_count + 1;
        $display("ERROR cycle %0d (%0t): %s", cycle, $time, message);
        if (error_count >= error_limit) begin
            $display("too many errors, run stopped");
            finish_run();
        end
    endtask

    // ========================================================================
    // Clocks
    // ========================================================================
    real period_ns;
    real high_ns;
    real low_ns;
    real drive_ns;
    real sample_ns;
    real ring_phase_ns;

    initial begin
        if (!$value$plusargs("period_ns=%f", period_ns))
            period_ns = 1.111;
        high_ns   = $floor(period_ns * 500.0 + 0.5) / 1000.0;
        low_ns    = period_ns - high_ns;
        drive_ns  = period_ns * 0.1;
        sample_ns = period_ns * 0.7;
        clk = 1'b0;
        forever begin
            #(low_ns);
            clk = 1'b1;
            #(high_ns);
            clk = 1'b0;
        end
    end

    // Ring clock of exactly 10 ns on a phase drawn from the seed
    initial begin
        int phase_seed;
        if (!$value$plusargs("seed=%d", phase_seed))
            phase_seed = 1;
        ring_phase_ns = 1.0 + real'((phase_seed * 2749) % 7919) / 1000.0;
        ring_clk = 1'b0;
        #(ring_phase_ns);
        forever begin
            #5.0;
            ring_clk = 1'b1;
            #5.0;
            ring_clk = 1'b0;
        end
    end

    // ========================================================================
    // Bench state
    // ========================================================================
    int   cycle;
    event core_sampled;
    bit   checks_live;

    // Edge times, to place a reset against ring_clk
    longint core_edge_ps;
    longint core_period_ps;
    longint ring_edge_ps;

    // Codes presented by the sensor model
    int unsigned codes_recorded;
    logic [7:0]  code_given [$];
    int          code_edge [$];

    // Reset control, edges in bench numbering
    logic       rst_n_next;
    int         fall_edge;
    int         rise_edge;
    int         late_port;
    logic [7:0] stop_at_fall;

    // Traffic knobs
    int   push_percent [2];
    int   push_budget;
    int   request_percent;
    int   request_budget;
    int   request_mode;
    logic [31:0] request_fixed_mask;
    int   ready_percent;
    int   drain_percent [8];
    int   trav_percent [4];
    int   class_mode;
    bit   exact_count_enable;

    // A sender that ignores the stop of one class
    int   rogue_port;
    int   rogue_class;
    int   rogue_percent;

    // Push drivers
    logic [255:0] push_offer [2];
    bit           push_fire [2];
    int unsigned  task_serial;

    // Queue scoreboard
    logic [255:0] task_data [$];
    int           task_edge [$];
    int           head_index;
    int           pushed_bank [8];
    int           popped_bank [8];
    longint       tasks_returned;
    longint       exact_beats;
    bit           overfill_seen;
    longint       beats_returned;

    // Requests
    typedef struct packed {
        logic [31:0] mask;
        logic [31:0] remaining;
        int          accept_edge;
        int          first_edge;
        int          last_edge;
        int          beats;
        int          tasks;
    } request_t;

    request_t    request_queue [$];
    request_t    last_request;
    bit          request_fire;
    int          ready_run;
    int          idle_run;

    // Output beat
    bit            beat_held;
    logic [7:0]    held_valid;
    logic [39:0]   held_lane;
    logic [2047:0] held_data;
    logic          held_last;
    bit            beat_seen [256];
    int            last_beat_edge;

    // Traversal senders
    int          credits [4];
    int          owed_initial [4];
    int          count_from [4];
    bit          sender_reset [4];
    int          outstanding [4][$];
    int unsigned hit_serial [4];
    int          starve_count [4];
    logic [7:0]  stop_seen;
    longint      sent_class [8];
    longint      landed_class [8];
    longint      drained_class [8];
    longint      drained_total;
    longint      drained_port [4];
    int          credit_cycle [4];
    longint      landed_history [8][16];
    longint      drained_history [8][16];
    int          hits_in_bank [8];
    int          hits_out_bank [8];

    // Hit scoreboard, one queue a class and port
    logic [127:0] hit_expect [32][$];

    // Drain holds
    bit           drain_held [8];
    logic [127:0] drain_held_data [8];

    // Replay of a generated case
    bit           replay_active;
    bit           replay_release;
    logic [319:0] case_beats [$];
    logic [256:0] replay_push [$];
    logic [31:0]  replay_mask [$];
    logic [130:0] replay_record [4][$];

    // Droop
    logic droop_next;
    int   droop_rise_cycle;
    int   droop_fall_cycle;

    // ========================================================================
    // Task and record data
    // ========================================================================
    function automatic logic [255:0] new_task(int port);
        logic [255:0] value;
        for (int i = 0; i < 8; i++)
            value[i*32 +: 32] = random_word();
        task_serial = task_serial + 1;
        value[23:0]  = task_serial[23:0];
        value[33:32] = port[1:0];
        return value;
    endfunction

    function automatic logic [127:0] new_record(int port, int hit_class);
        logic [127:0] value;
        for (int i = 0; i < 4; i++)
            value[i*32 +: 32] = random_word();
        hit_serial[port] = hit_serial[port] + 1;
        value[23:0]  = hit_serial[port][23:0];
        value[25:24] = port[1:0];
        value[28:26] = hit_class[2:0];
        return value;
    endfunction

    function automatic logic [31:0] new_mask();
        logic [31:0] mask;
        int          lanes;
        int          mode;
        mode = request_mode;
        if (mode == MASK_MIXED)
            mode = random_below(4);
        case (mode)
            MASK_FULL:   mask = 32'hffff_ffff;
            MASK_FIXED:  mask = request_fixed_mask;
            MASK_RANDOM: begin
                mask = random_word();
                if (chance(5))
                    mask = 32'h0;
            end
            MASK_EIGHT, MASK_SMALL: begin
                lanes = (mode == MASK_EIGHT) ? 8 : 1 + random_below(8);
                mask  = 32'h0;
                while ($countones(mask) < lanes)
                    mask[random_below(32)] = 1'b1;
            end
            default:     mask = 32'hffff_ffff;
        endcase
        return mask;
    endfunction

    // ========================================================================
    // Source tasks
    // ========================================================================
    task automatic offer_task(int port, logic [255:0] value);
        push_offer[port]              = value;
        push_valid[port]              = 1'b1;
        push_task[port*256 +: 256]    = value;
    endtask

    task automatic send_record(int port, int hit_class, logic [127:0] record);
        credits[port]              = credits[port] - 1;
        trav_valid[port]           = 1'b1;
        trav_class[port*3 +: 3]    = hit_class[2:0];
        trav_hit[port*128 +: 128]  = record;
        outstanding[port].push_back(hit_class);
        hit_expect[hit_class*4 + port].push_back(record);
        sent_class[hit_class]      = sent_class[hit_class] + 1;
        hits_in_bank[hit_class]    = hits_in_bank[hit_class] + 1;
    endtask

    // Replay sources follow the case file in order
    task automatic replay_drive();
        logic [256:0] first;
        logic [256:0] second;
        logic [130:0] entry;
        int           hit_class;

        if ((!push_valid[0] || push_fire[0]) && (!push_valid[1] || push_fire[1])) begin
            push_valid = 2'b00;
            if (replay_push.size() > 0) begin
                first = replay_push.pop_front();
                offer_task(first[256], first[255:0]);
                if (!first[256] && replay_push.size() > 0 && replay_push[0][256]) begin
                    second = replay_push.pop_front();
                    offer_task(1, second[255:0]);
                end
            end
        end

        if ((!refill_req_valid || request_fire) && replay_mask.size() > 0 && replay_release) begin
            refill_req_valid = 1'b1;
            refill_req_mask  = replay_mask.pop_front();
        end

        for (int p = 0; p < 4; p++) begin
            if (replay_record[p].size() == 0 || sender_reset[p] || credits[p] == 0)
                continue;
            entry     = replay_record[p][0];
            hit_class = entry[130:128];
            if (stop_seen[hit_class])
                continue;
            void'(replay_record[p].pop_front());
            send_record(p, hit_class, entry[127:0]);
        end
    endtask

    // ========================================================================
    // Core-domain reset of the bench's own state
    // ========================================================================
    task automatic flush_core_state();
        task_data.delete();
        task_edge.delete();
        request_queue.delete();
        head_index    = 0;
        beat_held     = 1'b0;
        for (int b = 0; b < 8; b++) begin
            pushed_bank[b]   = 0;
            popped_bank[b]   = 0;
            hits_in_bank[b]  = 0;
            hits_out_bank[b] = 0;
            drain_held[b]    = 1'b0;
        end
        for (int i = 0; i < 32; i++)
            hit_expect[i].delete();
        for (int c = 0; c < 8; c++) begin
            sent_class[c]    = 0;
            landed_class[c]  = 0;
            drained_class[c] = 0;
            for (int i = 0; i < 16; i++) begin
                landed_history[c][i]  = 0;
                drained_history[c][i] = 0;
            end
        end
    endtask

    task automatic reset_sender(int port);
        sender_reset[port] = 1'b1;
        credits[port]      = 0;
        owed_initial[port] = LANDING_DEPTH;
        outstanding[port].delete();
    endtask

    // ========================================================================
    // Core drive, 10% into the cycle
    // ========================================================================
    task automatic core_drive();
        int         hit_class;
        int         tries;

        // Resets
        if (rst_n !== rst_n_next) begin
            rst_n = rst_n_next;
            if (!rst_n_next) begin
                fall_edge = cycle + 1;
                rise_edge = NEVER;
                for (int p = 0; p < 4; p++)
                    reset_sender(p);
            end else begin
                rise_edge = cycle + 1;
                // Credits of a one-edge pulse's first cycle are still those of
                // the run before the reset, which reaches the ports in cycle 3
                for (int p = 0; p < 4; p++) begin
                    sender_reset[p] = 1'b0;
                    count_from[p]   = (p == late_port) ? rise_edge + 67 : (rise_edge > fall_edge + 2 ? rise_edge : fall_edge + 2);
                end
            end
        end
        if (cycle == fall_edge + 2)
            flush_core_state();

        // Droop request to the sensor model
        if (tdsensor_stim_pkg::droop_request !== droop_next) begin
            if (droop_next)
                droop_rise_cycle = cycle + 1;
            else
                droop_fall_cycle = cycle + 1;
        end
        tdsensor_stim_pkg::droop_request = droop_next;

        // Push ports hold their task until it transfers
        for (int p = 0; p < 2; p++) begin
            if (!push_valid[p] || push_fire[p]) begin
                if (push_budget > 0 && chance(push_percent[p])) begin
                    push_budget   = push_budget - 1;
                    offer_task(p, new_task(p));
                end else begin
                    push_valid[p] = 1'b0;
                end
            end
        end

        // Refill requests
        if (!refill_req_valid || request_fire) begin
            if (request_budget > 0 && chance(request_percent)) begin
                request_budget   = request_budget - 1;
                refill_req_valid = 1'b1;
                refill_req_mask  = new_mask();
            end else begin
                refill_req_valid = 1'b0;
            end
        end
        refill_task_ready = chance(ready_percent);

        // Drain readies
        for (int c = 0; c < 8; c++)
            drain_ready[c] = chance(drain_percent[c]);

        // Traversal senders, one record a port, never without a credit or against a stop
        for (int p = 0; p < 4; p++) begin
            trav_valid[p] = 1'b0;
            if (sender_reset[p] || !rst_n_next || !chance(trav_percent[p]))
                continue;
            if (p == rogue_port && chance(rogue_percent)) begin
                if (credits[p] == 0)
                    starve_count[p] = starve_count[p] + 1;
                else
                    send_record(p, rogue_class, new_record(p, rogue_class));
                continue;
            end
            case (class_mode)
                CLASS_DISTINCT: hit_class = 2 * p + 1;
                CLASS_PAIR:     hit_class = chance(50) ? 3 : 5;
                default:        hit_class = random_below(8);
            endcase
            tries = 0;
            while (stop_seen[hit_class] && tries < 8) begin
                if (class_mode == CLASS_PAIR)
                    hit_class = (hit_class == 3) ? 5 : 3;
                else if (class_mode == CLASS_RANDOM)
                    hit_class = random_below(8);
                tries = tries + 1;
            end
            if (stop_seen[hit_class])
                continue;
            if (credits[p] == 0) begin
                starve_count[p] = starve_count[p] + 1;
                continue;
            end
            send_record(p, hit_class, new_record(p, hit_class));
        end

        if (replay_active)
            replay_drive();
    endtask

    // ========================================================================
    // Refill beat checks
    // ========================================================================
    task automatic check_beat_content();
        request_t    request;
        int          lanes_left;
        int          count;
        int          lane;
        int          slot;
        int          index;
        int          visible;
        int          expected_count;
        logic [7:0]  expected_valid;
        logic        expected_last;
        logic [31:0] remaining;

        if (request_queue.size() == 0) begin
            fail("refill beat presented with no request outstanding");
            return;
        end
        request    = request_queue[0];
        remaining  = request.remaining;
        lanes_left = $countones(remaining);
        count      = $countones(refill_task_valid);

        if (count > lanes_left)
            fail($sformatf("beat carries %0d tasks for %0d remaining lanes", count, lanes_left));

        expected_valid = 8'h00;
        for (int k = 0; k < count; k++)
            expected_valid[(head_index + k) % 8] = 1'b1;
        if (refill_task_valid !== expected_valid)
            fail($sformatf("beat slots %b, expected %b for head %0d", refill_task_valid, expected_valid, head_index));

        lane = 0;
        for (int k = 0; k < count && k < lanes_left; k++) begin
            while (!remaining[lane])
                lane = lane + 1;
            slot  = (head_index + k) % 8;
            index = head_index + k;
            if (refill_task_lane[slot*5 +: 5] !== lane[4:0])
                fail($sformatf("slot %0d lane %0d, expected %0d", slot, refill_task_lane[slot*5 +: 5], lane));
            if (index >= task_data.size()) begin
                fail($sformatf("slot %0d returns index %0d, never pushed", slot, index));
            end else begin
                if (refill_task_data[slot*256 +: 256] !== task_data[index])
                    fail($sformatf("slot %0d task mismatch at index %0d (got serial %0d, expected %0d)", slot, index,
                                   refill_task_data[slot*256 +: 24], task_data[index][23:0]));
                if (task_edge[index] > cycle - 5)
                    fail($sformatf("task %0d pushed at edge %0d returned in cycle %0d, before it was visible", index, task_edge[index], cycle));
            end
            lane = lane + 1;
        end

        expected_last = (lanes_left <= 8) || (count < 8);
        if (refill_task_last !== expected_last)
            fail($sformatf("beat last %b, expected %b (%0d lanes left, %0d tasks)", refill_task_last, expected_last, lanes_left, count));

        // Reserved at edge cycle-3 when the pipeline has run freely
        if (exact_count_enable && ready_run >= 10) begin
            visible = 0;
            for (int i = head_index; i < task_edge.size() && task_edge[i] <= cycle - 5; i++)
                visible = visible + 1;
            expected_count = (lanes_left < 8) ? lanes_left : 8;
            if (visible < expected_count)
                expected_count = visible;
            exact_beats = exact_beats + 1;
            if (count != expected_count)
                fail($sformatf("beat carries %0d tasks, expected %0d (lanes %0d, visible %0d)", count, expected_count, lanes_left, visible));
        end
    endtask

    task automatic commit_beat();
        int          count;
        int          lane;
        request_t    request;

        count   = $countones(refill_task_valid);
        request = request_queue[0];
        lane    = 0;
        for (int k = 0; k < count; k++) begin
            while (lane < 32 && !request.remaining[lane])
                lane = lane + 1;
            if (lane < 32)
                request.remaining[lane] = 1'b0;
            popped_bank[(head_index + k) % 8] = popped_bank[(head_index + k) % 8] + 1;
        end
        head_index     = head_index + count;
        tasks_returned = tasks_returned + count;
        beats_returned = beats_returned + 1;
        last_beat_edge = cycle + 1;
        if (request.beats == 0)
            request.first_edge = cycle + 1;
        request.beats = request.beats + 1;
        request.tasks = request.tasks + count;
        if (refill_task_last) begin
            request.last_edge = cycle + 1;
            last_request      = request;
            void'(request_queue.pop_front());
        end else begin
            request_queue[0] = request;
        end
    endtask

    // ========================================================================
    // Drain checks
    // ========================================================================
    task automatic check_drain(int hit_class);
        logic [127:0] record;
        int           port;
        int           slot;
        bit           found;

        record = drain_hit[hit_class*128 +: 128];
        port   = record[25:24];
        slot   = hit_class * 4 + port;
        if (record[28:26] != hit_class[2:0]) begin
            fail($sformatf("class %0d drained a record of class %0d (port %0d serial %0d)", hit_class, record[28:26], port, record[23:0]));
            return;
        end
        if (hit_expect[slot].size() > 0 && hit_expect[slot][0] === record) begin
            void'(hit_expect[slot].pop_front());
        end else begin
            found = 1'b0;
            for (int i = 0; i < hit_expect[slot].size(); i++)
                if (hit_expect[slot][i] === record)
                    found = 1'b1;
            if (found)
                fail($sformatf("class %0d record of port %0d serial %0d out of order", hit_class, port, record[23:0]));
            else
                fail($sformatf("class %0d record of port %0d serial %0d never sent or duplicated", hit_class, port, record[23:0]));
        end
        drained_class[hit_class] = drained_class[hit_class] + 1;
        hits_out_bank[hit_class] = hits_out_bank[hit_class] + 1;
        drained_total            = drained_total + 1;
        drained_port[port]       = drained_port[port] + 1;
    endtask

    // ========================================================================
    // Core sample, 80% into the cycle
    // ========================================================================
    task automatic core_sample();
        bit     reset_window;
        int     hit_class;
        longint upper;
        longint lower;

        if (cycle >= 3)
            checks_live = 1'b1;
        beat_seen[cycle % 256] = refill_beat_valid === 1'b1;

        // Sensor codes
        while (codes_recorded != tdsensor_stim_pkg::code_count) begin
            codes_recorded = codes_recorded + 1;
            code_given.push_back(tdsensor_stim_pkg::temperature);
            code_edge.push_back(cycle);
        end

        if (!checks_live)
            return;

        // Port timing of the core reset
        if (cycle == fall_edge - 1)
            stop_at_fall = trav_stop;
        reset_window = (cycle >= fall_edge + 2) && (rise_edge == NEVER || cycle <= rise_edge + 50);
        if (reset_window) begin
            if (refill_req_ready !== 1'b0 || push_ready !== 2'b00 || refill_beat_valid !== 1'b0 ||
                trav_credit !== 4'h0 || trav_stop !== 8'h00)
                fail($sformatf("outputs active in reset cycle %0d: req_ready %b push_ready %b beat %b credit %h stop %h",
                               cycle - fall_edge + 1, refill_req_ready, push_ready, refill_beat_valid, trav_credit, trav_stop));
        end

        // The banks' drain outputs fall two cycles later
        if (reset_window && cycle >= fall_edge + 4 && drain_valid !== 8'h00)
            fail($sformatf("drain_valid %h in reset cycle %0d", drain_valid, cycle - fall_edge + 1));
        if (rise_edge != NEVER && cycle == rise_edge + 51) begin
            if (refill_req_ready !== 1'b1 || push_ready !== 2'b11)
                fail($sformatf("ports not open in cycle 52 after reset: req_ready %b push_ready %b", refill_req_ready, push_ready));
        end
        if (rise_edge != NEVER && cycle >= rise_edge + 51 && cycle <= rise_edge + 66 && trav_credit !== 4'h0)
            fail($sformatf("credit %b returned in cycle %0d after reset, before cycle 68", trav_credit, cycle - rise_edge + 1));
        if (rise_edge != NEVER && cycle >= rise_edge + 67 && cycle <= rise_edge + 72 && trav_credit !== 4'hf)
            fail($sformatf("initial credit missing in cycle %0d after reset: %b", cycle - rise_edge + 1, trav_credit));

        // Push ports
        if (push_ready[0] !== push_ready[1])
            fail($sformatf("push_ready bits differ: %b", push_ready));
        if (!reset_window && !(rise_edge != NEVER && cycle <= rise_edge + 51)) begin
            if (task_data.size() - head_index <= CAPACITY - 2 && push_ready !== 2'b11)
                fail($sformatf("push_ready low with %0d tasks not yet returned", task_data.size() - head_index));
        end
        if (task_data.size() - head_index > CAPACITY + POPPED_SPAN && !overfill_seen)
            fail($sformatf("queue holds %0d tasks not yet returned, above %0d", task_data.size() - head_index, CAPACITY + POPPED_SPAN));
        overfill_seen = task_data.size() - head_index > CAPACITY + POPPED_SPAN;
        for (int p = 0; p < 2; p++) begin
            push_fire[p] = push_valid[p] && push_ready[p] === 1'b1;
            if (push_fire[p]) begin
                pushed_bank[task_data.size() % 8] = pushed_bank[task_data.size() % 8] + 1;
                task_data.push_back(push_offer[p]);
                task_edge.push_back(cycle + 1);
            end
        end

        // Refill requests, with the buffer surely free once every request has ended
        if (request_queue.size() == 0 && idle_run >= 2 && refill_req_ready !== 1'b1 &&
            !reset_window && !(rise_edge != NEVER && cycle <= rise_edge + 51))
            fail("refill_req_ready low with no request outstanding");
        idle_run     = (request_queue.size() == 0) ? idle_run + 1 : 0;
        request_fire = refill_req_valid && refill_req_ready === 1'b1;
        if (request_fire) begin
            request_t request;
            request.mask        = refill_req_mask;
            request.remaining   = refill_req_mask;
            request.accept_edge = cycle + 1;
            request.first_edge  = 0;
            request.last_edge   = 0;
            request.beats       = 0;
            request.tasks       = 0;
            request_queue.push_back(request);
        end

        // Refill beats
        if (refill_beat_valid === 1'b1) begin
            if (beat_held) begin
                if (refill_task_valid !== held_valid || refill_task_last !== held_last)
                    fail("held beat changed its valid or last bits before it transferred");
                for (int b = 0; b < 8; b++)
                    if (held_valid[b] && (refill_task_lane[b*5 +: 5] !== held_lane[b*5 +: 5] ||
                                          refill_task_data[b*256 +: 256] !== held_data[b*256 +: 256]))
                        fail($sformatf("held beat changed slot %0d before it transferred", b));
            end else begin
                check_beat_content();
            end
            if (refill_task_ready && request_queue.size() > 0) begin
                commit_beat();
                beat_held = 1'b0;
            end else begin
                beat_held  = 1'b1;
                held_valid = refill_task_valid;
                held_lane  = refill_task_lane;
                held_data  = refill_task_data;
                held_last  = refill_task_last;
            end
        end else if (refill_beat_valid === 1'b0) begin
            if (beat_held)
                fail("beat withdrawn before it transferred");
            beat_held = 1'b0;
        end else begin
            fail("refill_beat_valid unknown");
        end
        ready_run = refill_task_ready ? ready_run + 1 : 0;

        // Credits return to the senders in landing order
        for (int p = 0; p < 4; p++) begin
            if (trav_credit[p] !== 1'b1 || sender_reset[p] || cycle < count_from[p])
                continue;
            if (owed_initial[p] > 0) begin
                owed_initial[p] = owed_initial[p] - 1;
            end else if (outstanding[p].size() > 0) begin
                hit_class = outstanding[p].pop_front();
                landed_class[hit_class] = landed_class[hit_class] + 1;
            end else begin
                fail($sformatf("port %0d credit with no record outstanding", p));
            end
            credits[p]      = credits[p] + 1;
            credit_cycle[p] = cycle;
            if (credits[p] > LANDING_DEPTH)
                fail($sformatf("port %0d holds %0d credits", p, credits[p]));
        end

        // The bench's own senders obey the stops, all but the rogue class
        for (int p = 0; p < 4; p++) begin
            hit_class = trav_class[p*3 +: 3];
            if (trav_valid[p] && stop_seen[hit_class] && !(p == rogue_port && hit_class == rogue_class))
                fail($sformatf("bench sent class %0d on port %0d after its stop", hit_class, p));
        end
        stop_seen = trav_stop;

        // Drains, already reported above while the reset is on
        for (int c = 0; c < 8; c++) begin
            if (reset_window) begin
                drain_held[c] = 1'b0;
            end else if (drain_valid[c] === 1'b1) begin
                if (drain_held[c] && drain_hit[c*128 +: 128] !== drain_held_data[c])
                    fail($sformatf("class %0d drain record changed before it transferred", c));
                if (drain_ready[c]) begin
                    check_drain(c);
                    drain_held[c] = 1'b0;
                end else begin
                    drain_held[c]      = 1'b1;
                    drain_held_data[c] = drain_hit[c*128 +: 128];
                end
            end else begin
                if (drain_held[c])
                    fail($sformatf("class %0d drain withdrawn before it transferred", c));
                drain_held[c] = 1'b0;
            end
        end

        // Stop bounds per class, with room for the flight of the stop
        for (int c = 0; c < 8; c++) begin
            landed_history[c][cycle % 16]  = landed_class[c];
            drained_history[c][cycle % 16] = drained_class[c];
            if (reset_window || cycle < fall_edge + 24 || (rise_edge != NEVER && cycle < rise_edge + 60))
                continue;
            upper = sent_class[c] - drained_history[c][(cycle - 6) % 16];
            lower = landed_history[c][(cycle - 7) % 16] - drained_class[c];
            if (trav_stop[c] === 1'b1 && upper < STOP_LEVEL)
                fail($sformatf("trav_stop[%0d] high with at most %0d records in its queue", c, upper));
            if (trav_stop[c] !== 1'b1 && lower >= STOP_LEVEL)
                fail($sformatf("trav_stop[%0d] low with at least %0d records in its queue", c, lower));
        end
    endtask

    // ========================================================================
    // Core cycle loop
    // ========================================================================
    initial begin
        cycle = 0;
        forever begin
            @(posedge clk);
            cycle          = cycle + 1;
            core_period_ps = now_ps() - core_edge_ps;
            core_edge_ps   = now_ps();
            #(drive_ns);
            core_drive();
            #(sample_ns);
            core_sample();
            -> core_sampled;
        end
    end

    // ========================================================================
    // Configuration ring
    // ========================================================================
    typedef struct packed {
        logic        valid;
        logic [24:0] frame;
        logic [24:0] care;
        int          sample_edge;
        int          id;
    } ring_expect_t;

    int           ring_cycle;
    event         ring_sampled;
    logic         ring_rst_n_next;
    int           ring_fall_edge;
    int           ring_rise_edge;
    logic [24:0]  ring_tx_frame [$];
    int           ring_tx_id [$];
    int           ring_next_id;
    ring_expect_t ring_expect [32];
    logic [24:0]  ring_result [256];
    bit           ring_done [256];
    bit           ring_live;

    // Bench copy of the top node registers
    logic [5:0]   model_trim;
    logic [15:0]  model_interval;
    logic         model_control;

    task automatic ring_model_defaults();
        model_trim     = TRIM_DEFAULT;
        model_interval = INTERVAL_DEFAULT;
        model_control  = 1'b1;
    endtask

    function automatic logic [49:0] ring_expected(logic [24:0] frame);
        logic [24:0] expected;
        logic [24:0] care;
        int          node;
        int          address;
        expected = frame;
        care     = '1;
        node     = frame[23:20];
        address  = frame[19:16];
        if (node == 0) begin
            if (frame[24]) begin
                case (address)
                    0:       model_trim     = frame[5:0];
                    1:       model_interval = frame[15:0];
                    2:       model_control  = frame[0];
                    default: ;
                endcase
            end else begin
                case (address)
                    0:       expected[15:0] = {10'h0, model_trim};
                    1:       expected[15:0] = model_interval;
                    2:       expected[15:0] = {15'h0, model_control};
                    3:       care[15:0]     = 16'h0;
                    default: expected[15:0] = 16'h0;
                endcase
            end
        end else if (node <= 8 && !frame[24]) begin
            if (address <= 3)
                care[15:0] = 16'h0;
            else if (address == 4)
                expected[15:0] = 16'(node - 1);
            else
                expected[15:0] = 16'h0;
        end
        return {expected, care};
    endfunction

    task automatic ring_drive();
        logic [49:0] result;
        int          sample_edge;
        int          slot;

        if (ring_rst_n !== ring_rst_n_next) begin
            ring_rst_n = ring_rst_n_next;
            if (!ring_rst_n_next) begin
                ring_fall_edge = ring_cycle + 1;
                ring_rise_edge = NEVER;
                ring_model_defaults();
            end else begin
                ring_rise_edge = ring_cycle + 1;
            end
        end

        ring_in_valid = 1'b0;
        if (ring_tx_frame.size() > 0) begin
            ring_in_valid = 1'b1;
            ring_in_frame = ring_tx_frame.pop_front();
            sample_edge   = ring_cycle + 1;
            slot          = ring_tx_id.pop_front();
            if (sample_edge >= ring_fall_edge && (ring_rise_edge == NEVER || sample_edge <= ring_rise_edge + 2)) begin
                ring_done[slot % 256]   = 1'b1;
                ring_result[slot % 256] = '0;
            end else begin
                result = ring_expected(ring_in_frame);
                // Driven in cycle s+9, so the next device samples it at edge s+10
                ring_expect[(sample_edge + RING_LATENCY - 1) % 32] = {1'b1, result[49:25], result[24:0], sample_edge, slot};
            end
        end
    endtask

    task automatic ring_sample();
        ring_expect_t expected;
        bit           dropped;
        bit           loose;

        if (ring_cycle >= 3)
            ring_live = 1'b1;
        expected = ring_expect[ring_cycle % 32];
        ring_expect[ring_cycle % 32].valid = 1'b0;
        if (!ring_live)
            return;
        loose   = ring_fall_edge != NEVER && ring_cycle >= ring_fall_edge && ring_cycle <= ring_fall_edge + 2;
        dropped = expected.valid && expected.sample_edge < ring_fall_edge && ring_cycle >= ring_fall_edge;
        if (expected.valid && (dropped || loose)) begin
            ring_done[expected.id % 256]   = 1'b1;
            ring_result[expected.id % 256] = ring_out_valid ? ring_out_frame : '0;
        end
        if (loose)
            return;
        if (expected.valid && !dropped) begin
            if (ring_out_valid !== 1'b1) begin
                fail($sformatf("ring frame sampled at ring edge %0d did not leave in ring cycle %0d", expected.sample_edge, ring_cycle));
            end else if ((ring_out_frame & expected.care) !== (expected.frame & expected.care)) begin
                fail($sformatf("ring frame left as %h, expected %h (care %h)", ring_out_frame, expected.frame, expected.care));
            end
            ring_done[expected.id % 256]   = 1'b1;
            ring_result[expected.id % 256] = ring_out_frame;
        end else if (ring_out_valid !== 1'b0) begin
            fail($sformatf("ring_out_valid high in ring cycle %0d with no frame due", ring_cycle));
        end
    endtask

    initial begin
        ring_cycle = 0;
        forever begin
            @(posedge ring_clk);
            ring_cycle   = ring_cycle + 1;
            ring_edge_ps = now_ps();
            #1.0;
            ring_drive();
            #6.0;
            ring_sample();
            -> ring_sampled;
        end
    end

    // ========================================================================
    // Scenario tasks
    // ========================================================================
    task automatic wait_cycles(int count);
        repeat (count) @(core_sampled);
    endtask

    task automatic wait_ring_cycles(int count);
        repeat (count) @(ring_sampled);
    endtask

    task automatic traffic_off();
        push_percent[0] = 0;
        push_percent[1] = 0;
        push_budget     = 0;
        request_percent = 0;
        request_budget  = 0;
        for (int p = 0; p < 4; p++)
            trav_percent[p] = 0;
    endtask

    task automatic outputs_open();
        ready_percent = 100;
        for (int c = 0; c < 8; c++)
            drain_percent[c] = 100;
    endtask

    task automatic hits_on(int percent, int mode);
        class_mode = mode;
        for (int p = 0; p < 4; p++)
            trav_percent[p] = percent;
    endtask

    task automatic push_tasks(int count, int percent);
        push_budget     = count;
        push_percent[0] = percent;
        push_percent[1] = percent;
    endtask

    task automatic send_requests(int count, int mode, int percent);
        request_mode    = mode;
        request_budget  = count;
        request_percent = percent;
    endtask

    // Wait for pushes and requests already offered to transfer
    task automatic wait_sources_idle(int limit);
        int start;
        start = cycle;
        while ((push_budget > 0 || push_valid != 2'b00 || request_budget > 0 || refill_req_valid) && cycle - start < limit)
            wait_cycles(1);
        if (cycle - start >= limit)
            fail("pushes or requests did not transfer in time");
    endtask

    task automatic wait_requests_done(int limit);
        int start;
        start = cycle;
        while ((request_budget > 0 || refill_req_valid || request_queue.size() > 0) && cycle - start < limit)
            wait_cycles(1);
        if (cycle - start >= limit)
            fail($sformatf("%0d refill requests still open", request_queue.size()));
    endtask

    task automatic wait_pushed(int total, int limit);
        int start;
        start = cycle;
        while (task_data.size() < total && cycle - start < limit)
            wait_cycles(1);
        if (cycle - start >= limit)
            fail($sformatf("only %0d of %0d tasks pushed", task_data.size(), total));
    endtask

    // Return every task and record, then check that nothing is missing
    task automatic quiesce();
        int start;
        int waiting;
        traffic_off();
        outputs_open();
        droop_next = 1'b0;
        wait_sources_idle(4000);
        wait_cycles(8);
        start = cycle;
        while ((task_data.size() > head_index || request_queue.size() > 0) && cycle - start < 6000) begin
            if (request_queue.size() == 0 && !refill_req_valid && request_budget == 0)
                send_requests(1, MASK_FULL, 100);
            wait_cycles(1);
        end
        request_budget = 0;
        wait_requests_done(200);
        if (task_data.size() != head_index)
            fail($sformatf("%0d tasks pushed, %0d returned", task_data.size(), head_index));
        start = cycle;
        forever begin
            waiting = 0;
            for (int i = 0; i < 32; i++)
                waiting = waiting + hit_expect[i].size();
            for (int p = 0; p < 4; p++)
                waiting = waiting + outstanding[p].size() + ((credits[p] + owed_initial[p] == LANDING_DEPTH) ? 0 : 1);
            if (waiting == 0 || cycle - start > 3000)
                break;
            wait_cycles(1);
        end
        for (int c = 0; c < 8; c++)
            for (int p = 0; p < 4; p++)
                if (hit_expect[c*4 + p].size() > 0)
                    fail($sformatf("%0d records of class %0d from port %0d never drained", hit_expect[c*4 + p].size(), c, p));
        for (int p = 0; p < 4; p++)
            if (credits[p] + owed_initial[p] != LANDING_DEPTH || outstanding[p].size() > 0)
                fail($sformatf("port %0d: credits of %0d delivered records never returned", p, outstanding[p].size()));
        wait_cycles(4);
        if (refill_beat_valid !== 1'b0 || drain_valid !== 8'h00)
            fail("outputs still valid after all work returned");
    endtask

    // Ring access tasks
    task automatic ring_queue_frame(logic [24:0] frame, output int id);
        id           = ring_next_id;
        ring_next_id = ring_next_id + 1;
        ring_done[id % 256] = 1'b0;
        ring_tx_frame.push_back(frame);
        ring_tx_id.push_back(id);
    endtask

    task automatic ring_wait(int id);
        int start;
        start = ring_cycle;
        while (!ring_done[id % 256] && ring_cycle - start < 40)
            wait_ring_cycles(1);
        if (!ring_done[id % 256])
            fail($sformatf("ring frame %0d never returned", id));
    endtask

    task automatic ring_write(int node, int address, int data);
        int id;
        ring_queue_frame({1'b1, 4'(node), 4'(address), 16'(data)}, id);
        ring_wait(id);
    endtask

    task automatic ring_read(int node, int address, output logic [15:0] data);
        int id;
        ring_queue_frame({1'b0, 4'(node), 4'(address), 16'h5a5a}, id);
        ring_wait(id);
        data = ring_result[id % 256][15:0];
    endtask

    // Read every bank counter once traffic has stopped
    task automatic check_counters();
        logic [15:0] value;
        wait_ring_cycles(12);
        for (int b = 0; b < 8; b++) begin
            ring_read(1 + b, 0, value);
            if (value !== 16'(pushed_bank[b]))
                fail($sformatf("bank %0d PUSHED %0d, expected %0d", b, value, 16'(pushed_bank[b])));
            ring_read(1 + b, 1, value);
            if (value !== 16'(popped_bank[b]))
                fail($sformatf("bank %0d POPPED %0d, expected %0d", b, value, 16'(popped_bank[b])));
            ring_read(1 + b, 2, value);
            if (value !== 16'(hits_in_bank[b]))
                fail($sformatf("bank %0d HITS_IN %0d, expected %0d", b, value, 16'(hits_in_bank[b])));
            ring_read(1 + b, 3, value);
            if (value !== 16'(hits_out_bank[b]))
                fail($sformatf("bank %0d HITS_OUT %0d, expected %0d", b, value, 16'(hits_out_bank[b])));
        end
    endtask

    // Sensor request history, as edges counted by the sensor model
    function automatic int sample_edge_of(int number);
        return tdsensor_stim_pkg::sample_cycle[number % tdsensor_stim_pkg::HISTORY];
    endfunction

    function automatic logic [5:0] sample_trim_of(int number);
        return tdsensor_stim_pkg::sample_trim[number % tdsensor_stim_pkg::HISTORY];
    endfunction

    // Wait for a number of new sample requests and check their trim and spacing
    task automatic check_samples(int count, logic [5:0] trim, int interval, int limit);
        int first;
        int start;
        first = tdsensor_stim_pkg::sample_count;
        start = cycle;
        while (tdsensor_stim_pkg::sample_count < first + count && cycle - start < limit)
            wait_cycles(1);
        if (tdsensor_stim_pkg::sample_count < first + count) begin
            fail($sformatf("%0d of %0d sample requests seen in %0d cycles", tdsensor_stim_pkg::sample_count - first, count, limit));
            return;
        end
        for (int i = first; i < first + count; i++) begin
            if (sample_trim_of(i) !== trim)
                fail($sformatf("sample request %0d carried trim %h, expected %h", i, sample_trim_of(i), trim));
            if (i > first && sample_edge_of(i) - sample_edge_of(i - 1) != interval)
                fail($sformatf("sample requests %0d cycles apart, INTERVAL %0d", sample_edge_of(i) - sample_edge_of(i - 1), interval));
        end
        if (tdsensor_stim_pkg::long_request_count != 0)
            fail("sample request held for more than one cycle");
    endtask

    // ========================================================================
    // Resets
    // ========================================================================
    task automatic core_reset(int low_cycles);
        rst_n_next = 1'b0;
        wait_cycles(low_cycles);
        rst_n_next = 1'b1;
        wait_cycles(1);
    endtask

    // Wait for the ports to open and the initial credits to return
    task automatic wait_reset_done();
        while (rise_edge == NEVER || cycle < rise_edge + 74)
            wait_cycles(1);
    endtask

    task automatic ring_reset(int low_cycles);
        @(ring_sampled);
        ring_rst_n_next = 1'b0;
        wait_ring_cycles(low_cycles);
        ring_rst_n_next = 1'b1;
        wait_ring_cycles(1);
    endtask

    // ========================================================================
    // Measurements
    // ========================================================================
    function automatic string rate_text(longint amount, int cycles);
        return $sformatf("%0d.%02d", amount / cycles, ((amount * 100) / cycles) % 100);
    endfunction

    // Refill throughput over a window with requests and ready held high
    task automatic measure_refill(int window, output longint tasks, output longint beats, output int bubbles);
        longint task_start;
        longint beat_start;
        while (last_beat_edge != cycle + 1)
            wait_cycles(1);
        task_start = tasks_returned;
        beat_start = beats_returned;
        bubbles    = 0;
        repeat (window) begin
            wait_cycles(1);
            if (last_beat_edge != cycle + 1)
                bubbles = bubbles + 1;
        end
        tasks = tasks_returned - task_start;
        beats = beats_returned - beat_start;
    endtask

    // ========================================================================
    // Runs
    // ========================================================================
    task automatic run_workload();
        longint tasks;
        longint beats;
        longint hits;
        int     bubbles;
        int     starved;

        // Refill rate while the queue holds work
        hits_on(100, CLASS_RANDOM);
        push_tasks(1000, 100);
        wait_pushed(1000, 2000);
        push_tasks(100000, 100);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(20);
        hits = drained_total;
        measure_refill(120, tasks, beats, bubbles);
        hits = drained_total - hits;
        $display("FIGURE refill_tasks_per_cycle %s", rate_text(tasks, 120));
        $display("FIGURE hit_records_per_cycle_random %s", rate_text(hits, 120));
        if (tasks != 8 * 120 || beats != 120 || bubbles != 0)
            fail($sformatf("refill moved %0d tasks in %0d beats in 120 cycles, expected 960 in 120", tasks, beats));
        if (hits < 3 * 120)
            fail($sformatf("hit writeback moved %0d records in 120 cycles with random classes", hits));

        // Sustained rate from an empty queue, pushes at two a cycle
        traffic_off();
        quiesce();
        hits_on(100, CLASS_DISTINCT);
        push_tasks(100000, 100);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(60);
        for (int p = 0; p < 4; p++)
            starve_count[p] = 0;
        hits  = drained_total;
        tasks = tasks_returned;
        wait_cycles(600);
        tasks = tasks_returned - tasks;
        hits  = drained_total - hits;
        $display("FIGURE sustained_tasks_per_cycle %s", rate_text(tasks, 600));
        $display("FIGURE hit_records_per_cycle_distinct %s", rate_text(hits, 600));
        if (tasks < 1188)
            fail($sformatf("sustained refill returned %0d tasks in 600 cycles, expected at least 1188", tasks));
        if (hits < 2400)
            fail($sformatf("distinct classes moved %0d records in 600 cycles, expected 2400", hits));
        starved = starve_count[0] + starve_count[1] + starve_count[2] + starve_count[3];
        if (starved != 0)
            fail($sformatf("senders waited %0d times for a credit at one record a cycle", starved));

        // Every interface busy with random work
        traffic_off();
        quiesce();
        hits_on(80, CLASS_RANDOM);
        push_tasks(100000, 70);
        send_requests(100000, MASK_RANDOM, 60);
        ready_percent = 85;
        for (int c = 0; c < 8; c++)
            drain_percent[c] = 70 + 4 * c;
        wait_cycles(2500);
        quiesce();
        check_counters();
    endtask

    task automatic run_refill();
        int     latency;
        int     worst;
        longint tasks;
        longint beats;
        int     bubbles;
        logic [31:0] masks [6];

        masks = '{32'h0000_00ff, 32'h0000_0001, 32'hffff_ffff, 32'h8000_0001, 32'h0f0f_0f0f, 32'h0000_ff00};
        push_tasks(400, 100);
        wait_pushed(400, 1000);
        wait_cycles(10);

        // Latency from an idle unit
        worst = 0;
        foreach (masks[i]) begin
            request_fixed_mask = masks[i];
            send_requests(1, MASK_FIXED, 100);
            wait_requests_done(100);
            latency = last_request.first_edge - last_request.accept_edge;
            if (latency > worst)
                worst = latency;
            if (latency != 5)
                fail($sformatf("refill latency %0d cycles for mask %h, expected 5", latency, masks[i]));
            if ($countones(masks[i]) == 32 && last_request.last_edge - last_request.first_edge != 3)
                fail($sformatf("last beat of a full warp %0d cycles after the first, expected 3",
                               last_request.last_edge - last_request.first_edge));
            wait_cycles(8);
        end
        $display("FIGURE refill_latency_cycles %0d", worst);

        // Back-to-back requests of every size from a well-filled queue
        for (int mode = MASK_FULL; mode <= MASK_MIXED; mode++) begin
            push_tasks(CAPACITY - 80 - (task_data.size() - head_index), 100);
            wait_sources_idle(1000);
            push_tasks(100000, 100);
            send_requests(100000, mode, 100);
            measure_refill(64, tasks, beats, bubbles);
            $display("back-to-back mask mode %0d: %0d beats in 64 cycles, %s tasks a cycle", mode, beats, rate_text(tasks, 64));
            if (bubbles != 0)
                fail($sformatf("back-to-back requests of mask mode %0d left %0d cycles without a beat", mode, bubbles));
            if (mode == MASK_FULL && tasks != 8 * 64)
                fail($sformatf("full masks moved %0d tasks in 64 cycles", tasks));
            request_budget = 0;
            wait_requests_done(200);
        end

        // Requests that find few or no tasks
        traffic_off();
        quiesce();
        request_fixed_mask = 32'hffff_ffff;
        send_requests(2, MASK_FIXED, 100);
        wait_requests_done(100);
        request_fixed_mask = 32'h0;
        send_requests(2, MASK_FIXED, 100);
        wait_requests_done(100);
        push_tasks(20, 100);
        wait_sources_idle(100);
        wait_cycles(6);
        request_fixed_mask = 32'hffff_ffff;
        send_requests(1, MASK_FIXED, 100);
        wait_requests_done(100);
        if (last_request.beats != 3 || last_request.tasks != 20)
            fail($sformatf("20 tasks for 32 lanes came in %0d beats, %0d tasks", last_request.beats, last_request.tasks));
        push_tasks(3, 100);
        wait_sources_idle(100);
        wait_cycles(6);
        request_fixed_mask = 32'h0000_0fff;
        send_requests(1, MASK_FIXED, 100);
        wait_requests_done(100);

        // Pushes and requests together, at random
        push_tasks(100000, 60);
        send_requests(100000, MASK_MIXED, 80);
        wait_cycles(800);
        quiesce();
    endtask

    task automatic run_droop();
        int gap;
        int rise;
        int fall;

        push_tasks(800, 100);
        wait_pushed(800, 1000);
        push_tasks(100000, 50);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(40);

        // Block delay
        droop_next = 1'b1;
        wait_cycles(30);
        rise = droop_rise_cycle;
        gap  = NEVER;
        for (int c = rise - 6; c <= rise + 12; c++)
            if (gap == NEVER && !beat_seen[c % 256])
                gap = c;
        if (gap == NEVER) begin
            fail("droop alert never blocked the refill");
        end else begin
            $display("FIGURE droop_block_cycles %0d", gap - 3 - rise);
            if (gap - 3 - rise != 2)
                fail($sformatf("droop alert in cycle %0d blocked the reservation of edge %0d, expected edge %0d", rise, gap - 3, rise + 2));
        end
        for (int c = gap; c <= cycle; c++)
            if (beat_seen[c % 256])
                fail($sformatf("beat in cycle %0d while the droop alert was high", c));

        // Resume
        droop_next = 1'b0;
        wait_cycles(12);
        fall = droop_fall_cycle;
        for (int c = fall; c < fall + 5; c++)
            if (beat_seen[c % 256])
                fail($sformatf("beat in cycle %0d, before the reservations resumed", c));
        if (!beat_seen[(fall + 5) % 256])
            fail($sformatf("no beat in cycle %0d, five cycles after the alert fell", fall + 5));

        // Block disabled in CONTROL
        ring_write(0, 2, 0);
        wait_ring_cycles(5);
        droop_next = 1'b1;
        wait_cycles(40);
        for (int c = droop_rise_cycle; c < cycle; c++)
            if (!beat_seen[c % 256])
                fail($sformatf("no beat in cycle %0d with the droop block disabled", c));
        droop_next = 1'b0;
        ring_write(0, 2, 1);
        wait_ring_cycles(5);
        droop_next = 1'b1;
        wait_cycles(30);
        for (int c = droop_rise_cycle + 5; c < cycle; c++)
            if (beat_seen[c % 256])
                fail($sformatf("beat in cycle %0d after the droop block was enabled again", c));

        // Short alerts of one and two cycles
        droop_next = 1'b0;
        wait_cycles(20);
        for (int width = 1; width <= 3; width++) begin
            droop_next = 1'b1;
            wait_cycles(width);
            droop_next = 1'b0;
            wait_cycles(20);
        end
        quiesce();
    endtask

    task automatic run_stalls();
        hits_on(60, CLASS_RANDOM);
        for (int round = 0; round < 4; round++) begin
            push_tasks(100000, 30 + 20 * round);
            send_requests(100000, MASK_MIXED, 40 + 15 * round);
            ready_percent = 30 + 20 * round;
            for (int c = 0; c < 8; c++)
                drain_percent[c] = 20 + random_below(70);
            for (int p = 0; p < 4; p++)
                trav_percent[p] = 30 + random_below(70);
            wait_cycles(900);
        end
        quiesce();
        check_counters();
    endtask

    task automatic run_hitstop();
        longint held;
        longint other;
        bit     stop_rose;

        // Class 3 held while class 5 keeps flowing
        push_tasks(100000, 40);
        send_requests(100000, MASK_RANDOM, 50);
        ready_percent = 90;
        hits_on(100, CLASS_PAIR);
        drain_percent[3] = 0;
        stop_rose = 1'b0;
        for (int i = 0; i < 400 && !stop_rose; i++) begin
            wait_cycles(1);
            stop_rose = trav_stop[3];
        end
        if (!stop_rose)
            fail("trav_stop[3] never rose while class 3 was held");
        wait_cycles(20);
        other = drained_class[5];
        for (int i = 0; i < 100; i++) begin
            wait_cycles(1);
            if (!trav_stop[3])
                fail("trav_stop[3] fell while class 3 was held");
            if (trav_stop[5])
                fail("class 5 stopped while it drained freely");
        end
        other = drained_class[5] - other;
        $display("class 5 drained %0d records in 100 cycles with class 3 held", other);
        if (other < 98)
            fail($sformatf("class 5 drained %0d records in 100 cycles, expected one a cycle", other));
        held = sent_class[3] - drained_class[3];
        $display("class 3 holds %0d records", held);
        drain_percent[3] = 100;
        wait_cycles(300);

        // Two classes held under random classes
        hits_on(100, CLASS_RANDOM);
        drain_percent[2] = 0;
        drain_percent[6] = 0;
        wait_cycles(100);
        other = drained_total;
        wait_cycles(200);
        other = drained_total - other;
        $display("six free classes drained %0d records in 200 cycles", other);
        if (other < 400)
            fail($sformatf("free classes drained only %0d records in 200 cycles with two classes held", other));
        drain_percent[2] = 100;
        drain_percent[6] = 100;
        wait_cycles(100);

        // Drains at random, stop rising and falling often
        for (int c = 0; c < 8; c++)
            drain_percent[c] = 15 + 10 * c;
        wait_cycles(1200);
        quiesce();
        check_counters();

        // One sender ignores the stop of a held class, in every bank
        for (int c = 0; c < 8; c++)
            stop_ignored(c % 4, c);
        quiesce();
        check_counters();
    endtask

    // Class c is held until its queue, its skid and the sender's landing FIFO
    // are full. Records of the other ports must keep draining, those of the
    // rogue port must wait behind class c, and every record returns once.
    task automatic stop_ignored(int port, int hit_class);
        longint held;
        longint others;
        longint own;
        int     start;

        outputs_open();
        hits_on(100, CLASS_RANDOM);
        drain_percent[hit_class] = 0;
        rogue_class   = hit_class;
        rogue_port    = port;
        rogue_percent = 75;
        start = cycle;
        credit_cycle[port] = cycle;
        while (cycle - credit_cycle[port] < 40 && cycle - start < 1000)
            wait_cycles(1);
        held = sent_class[hit_class] - drained_class[hit_class];
        $display("class %0d held by port %0d: %0d records in the unit after %0d cycles", hit_class, port, held, cycle - start);
        if (cycle - start >= 1000)
            fail($sformatf("port %0d never blocked behind held class %0d", port, hit_class));
        if (held < 133 + 1)
            fail($sformatf("port %0d blocked with only %0d records of held class %0d in the unit", port, held, hit_class));
        if (trav_stop[hit_class] !== 1'b1)
            fail($sformatf("trav_stop[%0d] low with class %0d full", hit_class, hit_class));

        // Hold: only the other ports move
        others = drained_total - drained_port[port];
        own    = drained_port[port];
        wait_cycles(80);
        others = drained_total - drained_port[port] - others;
        own    = drained_port[port] - own;
        $display("while class %0d was full: %0d records of other ports drained, %0d of port %0d", hit_class, others, own, port);
        if (own != 0)
            fail($sformatf("%0d records of port %0d passed its held class %0d record", own, port, hit_class));
        if (others < 160)
            fail($sformatf("other ports drained %0d records in 80 cycles while class %0d was full", others, hit_class));
        if (sent_class[hit_class] - drained_class[hit_class] != held)
            fail($sformatf("class %0d moved while held", hit_class));

        // Drain, at random first
        drain_percent[hit_class] = 50;
        wait_cycles(150);
        rogue_port = -1;
        drain_percent[hit_class] = 100;
        wait_cycles(150);
    endtask

    task automatic run_fullqueue();
        int held;

        // Pushes alone until the queue is full
        push_tasks(100000, 100);
        wait_cycles(700);
        if (push_ready !== 2'b00)
            fail("push_ready still high with no refill for 700 cycles");
        if (task_data.size() != CAPACITY && task_data.size() != CAPACITY - 1)
            fail($sformatf("queue stopped pushes at %0d tasks, expected %0d", task_data.size(), CAPACITY));
        $display("queue full at %0d tasks", task_data.size());

        // Long refill stall with requests pending and pushes at two a cycle
        for (int round = 0; round < 2; round++) begin
            ready_percent = 0;
            send_requests(100000, MASK_FULL, 100);
            push_tasks(100000, 100);
            wait_cycles(20);
            for (int i = 0; i < 1000 && push_ready !== 2'b00; i++)
                wait_cycles(1);
            wait_cycles(200);
            held = task_data.size() - head_index;
            $display("refill stalled for 200 cycles: %0d tasks accepted and not returned", held);
            if (held < CAPACITY - 1 || held > CAPACITY + POPPED_SPAN)
                fail($sformatf("%0d tasks held under a refill stall, expected %0d to %0d", held, CAPACITY - 1, CAPACITY + POPPED_SPAN));
            ready_percent = (round == 0) ? 100 : 25;
            wait_cycles(150);
            request_budget = 0;
        end
        quiesce();
        check_counters();
    endtask

    task automatic run_bypass();
        int fill;
        int offset;
        int count;
        for (int trial = 0; trial < 48; trial++) begin
            fill   = 48 + (trial % 24);
            offset = trial % 11;
            count  = 1 + (trial % 4);
            push_tasks(fill, 100);
            wait_sources_idle(200);
            wait_cycles(8);
            send_requests(8, MASK_FULL, 100);
            wait_cycles(offset);
            push_budget     = count;
            push_percent[0] = (trial % 3 == 1) ? 0 : 100;
            push_percent[1] = (trial % 3 == 0) ? 0 : 100;
            wait_sources_idle(200);
            wait_requests_done(300);
            quiesce();
        end
        check_counters();
    endtask

    task automatic run_corereset();
        logic [15:0] value;
        int          held [2];
        int          start;

        ring_write(0, 0, 6'h11);
        ring_write(0, 1, 300);

        // Reset in mid-traffic, port 2 counting credits late
        for (int round = 0; round < 2; round++) begin
            late_port = (round == 0) ? 2 : 0;
            hits_on(90, CLASS_RANDOM);
            push_tasks(100000, 80);
            send_requests(100000, MASK_RANDOM, 70);
            ready_percent = 70;
            for (int c = 0; c < 8; c++)
                drain_percent[c] = 60;
            wait_cycles(500 + 37 * round);
            core_reset(6 + 20 * round);

            // Sources stay valid, so the first transfers are at edge 53
            push_percent[0] = 100;
            push_percent[1] = 100;
            request_percent = 100;
            while (cycle < rise_edge + 51)
                wait_cycles(1);
            if (push_valid !== 2'b11 || refill_req_valid !== 1'b1)
                fail("bench sources not valid in cycle 52");
            wait_cycles(1);
            if (task_edge.size() < 2 || task_edge[0] != rise_edge + 52 || task_edge[1] != rise_edge + 52)
                fail("no push transferred at edge 53 after the reset");
            if (request_queue.size() == 0 || request_queue[0].accept_edge != rise_edge + 52)
                fail("no refill request transferred at edge 53 after the reset");
            wait_reset_done();
            wait_cycles(2);
            for (int p = 0; p < 4; p++)
                if (outstanding[p].size() + credits[p] != LANDING_DEPTH)
                    fail($sformatf("port %0d has %0d of six credits after the reset", p, outstanding[p].size() + credits[p]));
            wait_cycles(400);
            quiesce();
            check_counters();
        end
        late_port = -1;

        // Reset in mid-traffic with two classes stopped
        held[0] = random_below(8);
        held[1] = (held[0] + 1 + random_below(7)) % 8;
        hits_on(90, CLASS_RANDOM);
        push_tasks(100000, 80);
        send_requests(100000, MASK_RANDOM, 70);
        ready_percent = 70;
        for (int c = 0; c < 8; c++)
            drain_percent[c] = (c == held[0] || c == held[1]) ? 0 : 60;
        start = cycle;
        while ((trav_stop[held[0]] !== 1'b1 || trav_stop[held[1]] !== 1'b1) && cycle - start < 1000)
            wait_cycles(1);
        wait_cycles(5 + random_below(20));
        core_reset(4);
        $display("core reset with trav_stop %h as rst_n fell, classes %0d and %0d held", stop_at_fall, held[0], held[1]);
        foreach (held[i])
            if (stop_at_fall[held[i]] !== 1'b1)
                fail($sformatf("trav_stop[%0d] low as rst_n fell, class %0d held for %0d cycles", held[i], held[i], fall_edge - 1 - start));

        // Both queues restart empty and stay held until their stops rise again
        while (cycle < rise_edge + 51)
            wait_cycles(1);
        start = cycle;
        forever begin
            foreach (held[i])
                if (trav_stop[held[i]] !== 1'b0 && sent_class[held[i]] < STOP_LEVEL)
                    fail($sformatf("trav_stop[%0d] %b in cycle %0d after the reset, with %0d records of class %0d sent since",
                                   held[i], trav_stop[held[i]], cycle - rise_edge + 1, sent_class[held[i]], held[i]));
            if ((trav_stop[held[0]] === 1'b1 && trav_stop[held[1]] === 1'b1) || cycle - start >= 1500)
                break;
            wait_cycles(1);
        end
        if (cycle - start >= 1500)
            fail($sformatf("stops of held classes %0d and %0d did not rise again after the reset", held[0], held[1]));
        else
            $display("trav_stop of classes %0d and %0d high again in cycle %0d after the reset", held[0], held[1], cycle - rise_edge + 1);

        // Held classes released
        drain_percent[held[0]] = 60;
        drain_percent[held[1]] = 60;
        wait_cycles(300);
        quiesce();
        check_counters();

        // Ring registers kept their values
        ring_read(0, 0, value);
        if (value !== 16'h11)
            fail($sformatf("TRIM %h after a core reset, expected 11", value));
        ring_read(0, 1, value);
        if (value !== 16'd300)
            fail($sformatf("INTERVAL %0d after a core reset, expected 300", value));
        check_samples(3, 6'h11, 300, 1500);
    endtask

    task automatic run_shortreset();
        logic [15:0] value;

        tdsensor_stim_pkg::temperature  = 8'h5c;
        tdsensor_stim_pkg::code_latency = 4;
        ring_write(0, 0, 6'h15);
        ring_write(0, 1, 40);
        ring_write(0, 2, 0);
        wait_ring_cycles(6);
        check_samples(3, 6'h15, 40, 300);
        ring_read(0, 3, value);
        if (value !== 16'h15c)
            fail($sformatf("TEMP %h, expected 15c", value));

        // Two-cycle pulse in the middle of traffic
        hits_on(80, CLASS_RANDOM);
        push_tasks(100000, 60);
        send_requests(100000, MASK_MIXED, 60);
        wait_cycles(200);
        core_reset(2);
        wait_reset_done();
        wait_cycles(60);
        check_samples(4, 6'h15, 40, 2000);
        ring_read(0, 0, value);
        if (value !== 16'h15)
            fail($sformatf("TRIM %h after a short core reset, expected 15", value));
        ring_read(0, 3, value);
        if (value !== 16'h15c)
            fail($sformatf("TEMP %h after a short core reset, expected 15c", value));

        // CONTROL came back too: droop must not block
        push_tasks(100000, 100);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(30);
        droop_next = 1'b1;
        wait_cycles(30);
        for (int c = droop_rise_cycle; c < cycle; c++)
            if (!beat_seen[c % 256])
                fail($sformatf("droop blocked in cycle %0d with the block disabled before the reset", c));
        droop_next = 1'b0;

        // A second pulse with ring frames in flight
        for (int i = 0; i < 6; i++) begin
            int id;
            ring_queue_frame({1'b0, 4'd0, 4'd0, 16'h0}, id);
        end
        core_reset(2);
        wait_reset_done();
        wait_ring_cycles(20);
        quiesce();
        check_counters();
        check_samples(2, 6'h15, 40, 500);

        // One-cycle pulse across a single edge gives the full reset
        hits_on(80, CLASS_RANDOM);
        push_tasks(100000, 60);
        send_requests(100000, MASK_MIXED, 60);
        wait_cycles(300);
        core_reset(1);
        if (rise_edge != fall_edge + 1)
            fail($sformatf("rst_n pulse sampled low at edges %0d to %0d, expected one edge", fall_edge, rise_edge - 1));
        wait_reset_done();
        wait_cycles(100);
        quiesce();
        check_counters();
        check_samples(2, 6'h15, 40, 500);
    endtask

    task automatic run_ringreset();
        logic [15:0] value;
        logic [15:0] expected;
        int          ids [8];
        int          counter_ids [32];

        ring_write(0, 0, 6'h0a);
        ring_write(0, 1, 30);
        ring_write(0, 2, 0);
        wait_ring_cycles(6);
        check_samples(3, 6'h0a, 30, 300);

        // Ring reset alone while the queues work
        hits_on(80, CLASS_RANDOM);
        push_tasks(100000, 60);
        send_requests(100000, MASK_MIXED, 60);
        ready_percent = 80;
        for (int i = 0; i < 8; i++)
            ring_queue_frame({1'b0, 4'(i % 10), 4'd0, 16'h0}, ids[i]);
        wait_ring_cycles(5);
        ring_reset(4);

        // Frames from the first rising edge on, accepted from edge 4
        wait_ring_cycles(20);
        ring_rst_n_next = 1'b0;
        wait_ring_cycles(5);
        for (int i = 0; i < 7; i++)
            ring_queue_frame({1'b0, 4'd0, 4'(i % 4), 16'h0}, ids[i]);
        ring_rst_n_next = 1'b1;
        ring_wait(ids[6]);
        wait_cycles(20);

        ring_read(0, 0, value);
        if (value !== 16'(TRIM_DEFAULT))
            fail($sformatf("TRIM %h after a ring reset", value));
        ring_read(0, 1, value);
        if (value !== INTERVAL_DEFAULT)
            fail($sformatf("INTERVAL %h after a ring reset", value));
        ring_read(0, 2, value);
        if (value !== 16'h1)
            fail($sformatf("CONTROL %h after a ring reset", value));

        // The core runs on the defaults again
        check_samples(2, TRIM_DEFAULT, 1024, 2500);
        traffic_off();
        quiesce();
        push_tasks(400, 100);
        wait_pushed(400, 1000);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(30);
        droop_next = 1'b1;
        wait_cycles(20);
        for (int c = droop_rise_cycle + 5; c < cycle; c++)
            if (beat_seen[c % 256])
                fail($sformatf("beat in cycle %0d: droop block not back to its default", c));
        droop_next = 1'b0;
        quiesce();
        check_counters();

        // Counter copies are refreshed within 8 ring cycles of the reset's end
        wait_ring_cycles(10);
        ring_rst_n_next = 1'b0;
        wait_ring_cycles(5);
        for (int i = 0; i < 7; i++)
            ring_queue_frame({1'b0, 4'd0, 4'd0, 16'h0}, ids[i % 8]);
        for (int i = 0; i < 32; i++)
            ring_queue_frame({1'b0, 4'(1 + i / 4), 4'(i % 4), 16'h0}, counter_ids[i]);
        ring_rst_n_next = 1'b1;
        ring_wait(counter_ids[15]);
        ring_wait(counter_ids[31]);
        for (int i = 0; i < 32; i++) begin
            case (i % 4)
                0:       expected = 16'(pushed_bank[i / 4]);
                1:       expected = 16'(popped_bank[i / 4]);
                2:       expected = 16'(hits_in_bank[i / 4]);
                default: expected = 16'(hits_out_bank[i / 4]);
            endcase
            value = ring_result[counter_ids[i] % 256][15:0];
            if (value !== expected)
                fail($sformatf("bank %0d register %0d reads %0d in a frame sampled at ring edge %0d after the ring reset, expected %0d",
                               i / 4, i % 4, value, 8 + i, expected));
        end
    endtask

    // Nine writes to TRIM, INTERVAL and CONTROL in consecutive ring cycles,
    // rotated so that each burst starts with another register
    task automatic ring_burst(logic [5:0] trims [3], logic [15:0] intervals [3], logic controls [3], int rotate);
        int ids [9];
        int order [3];
        for (int r = 0; r < 3; r++)
            order[r] = (r + rotate) % 3;
        for (int i = 0; i < 3; i++) begin
            for (int r = 0; r < 3; r++) begin
                case (order[r])
                    0:       ring_queue_frame({1'b1, 4'd0, 4'd0, 10'h0, trims[i]}, ids[i*3 + r]);
                    1:       ring_queue_frame({1'b1, 4'd0, 4'd1, intervals[i]}, ids[i*3 + r]);
                    default: ring_queue_frame({1'b1, 4'd0, 4'd2, 15'h0, controls[i]}, ids[i*3 + r]);
                endcase
            end
        end
        ring_wait(ids[8]);
    endtask

    // Beats go on under a droop alert only when the block is disabled
    task automatic droop_check(bit enabled);
        push_tasks(600, 100);
        wait_pushed(task_data.size() + 600, 1000);
        push_tasks(100000, 100);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(30);
        droop_next = 1'b1;
        wait_cycles(30);
        for (int c = droop_rise_cycle + 5; c < cycle; c++)
            if (beat_seen[c % 256] == enabled)
                fail($sformatf("beat %0d in cycle %0d of a droop alert with the block %s", beat_seen[c % 256], c,
                               enabled ? "enabled" : "disabled"));
        droop_next = 1'b0;
        quiesce();
    endtask

    task automatic run_ringregs();
        logic [15:0] value;
        logic [15:0] data;
        int          ids [16];

        // Defaults
        ring_read(0, 0, value);
        if (value !== 16'(TRIM_DEFAULT))
            fail($sformatf("TRIM reset value %h", value));
        ring_read(0, 1, value);
        if (value !== INTERVAL_DEFAULT)
            fail($sformatf("INTERVAL reset value %h", value));
        ring_read(0, 2, value);
        if (value !== 16'h1)
            fail($sformatf("CONTROL reset value %h", value));
        ring_read(0, 3, value);
        if (value !== 16'h0 && value !== {8'h01, tdsensor_stim_pkg::temperature})
            fail($sformatf("TEMP reset value %h", value));

        // Writes and reads of each register, checked in the frame model
        for (int i = 0; i < 6; i++) begin
            data = 16'(random_word());
            ring_write(0, 0, data);
            ring_read(0, 0, value);
            ring_write(0, 1, data ^ 16'h5555);
            ring_read(0, 1, value);
            ring_write(0, 2, data);
            ring_read(0, 2, value);
        end

        // Read-only and absent registers, other nodes
        ring_write(0, 3, 16'hffff);
        ring_read(0, 3, value);
        if (value !== 16'h0 && value !== {8'h01, tdsensor_stim_pkg::temperature})
            fail($sformatf("TEMP %h after a write to it", value));
        for (int a = 4; a < 16; a++) begin
            ring_write(0, a, 16'hffff);
            ring_read(0, a, value);
        end
        for (int b = 0; b < 8; b++) begin
            for (int a = 0; a < 16; a++) begin
                ring_write(1 + b, a, 16'hbeef);
                ring_read(1 + b, a, value);
                if (a <= 3 && value !== 16'h0)
                    fail($sformatf("bank %0d register %0d reads %h before traffic", b, a, value));
            end
        end
        for (int node = 9; node < 16; node++) begin
            ring_write(node, random_below(16), random_word());
            ring_read(node, random_below(16), value);
        end

        // Frames in consecutive ring cycles
        for (int i = 0; i < 16; i++) begin
            data = 16'(random_word());
            ring_queue_frame({1'(i % 2), 4'(random_below(10)), 4'(random_below(5)), data}, ids[i]);
        end
        ring_wait(ids[15]);

        // Settings at the sensor, in force before the frame leaves the ring
        ring_write(0, 1, 25);
        ring_write(0, 0, 6'h2b);
        check_samples(4, 6'h2b, 25, 300);
        ring_write(0, 1, 57);
        ring_write(0, 0, 6'h1d);
        check_samples(3, 6'h1d, 57, 400);

        // Writes in consecutive ring cycles are merged, the newest value wins
        ring_burst('{6'h05, 6'h31, 6'h0e}, '{16'd33, 16'd45, 16'd28}, '{1'b1, 1'b0, 1'b0}, 0);
        check_samples(1, 6'h0e, 28, 300);
        check_samples(3, 6'h0e, 28, 300);
        droop_check(1'b0);
        ring_burst('{6'h2a, 6'h17, 6'h3c}, '{16'd70, 16'd19, 16'd36}, '{1'b0, 1'b0, 1'b1}, 1);
        check_samples(1, 6'h3c, 36, 300);
        check_samples(3, 6'h3c, 36, 300);
        droop_check(1'b1);

        ring_write(0, 1, 0);
        wait_ring_cycles(10);
        value = 16'(tdsensor_stim_pkg::sample_count);
        wait_cycles(600);
        if (tdsensor_stim_pkg::sample_count != value)
            fail("sample requests with INTERVAL 0");

        // Temperature codes reach TEMP
        tdsensor_stim_pkg::code_latency = 2;
        foreach (ids[i]) ids[i] = 0;
        for (int i = 0; i < 3; i++) begin
            tdsensor_stim_pkg::temperature = 8'(8'h3c + 8'h61 * i);
            ring_write(0, 1, 20);
            wait_ring_cycles(12);
            ring_write(0, 1, 0);
            wait_ring_cycles(10);
            ring_read(0, 3, value);
            if (value !== {7'h0, 1'b1, tdsensor_stim_pkg::temperature})
                fail($sformatf("TEMP %h, expected code %h", value, tdsensor_stim_pkg::temperature));
        end

        // Status counters after traffic
        hits_on(80, CLASS_RANDOM);
        push_tasks(700, 80);
        send_requests(100000, MASK_RANDOM, 50);
        ready_percent = 80;
        wait_cycles(700);
        quiesce();
        check_counters();
        for (int b = 0; b < 8; b++) begin
            ring_read(1 + b, 4, value);
            if (value !== 16'(b))
                fail($sformatf("BANK_ID of bank %0d reads %0d", b, value));
        end

        // Absent bank registers read 0 with the counters nonzero
        for (int b = 0; b < 8; b++) begin
            for (int a = 5; a < 16; a++)
                ring_queue_frame({1'b0, 4'(1 + b), 4'(a), 16'h5a5a}, ids[a]);
            ring_wait(ids[15]);
            for (int a = 5; a < 16; a++) begin
                value = ring_result[ids[a] % 256][15:0];
                if (value !== 16'h0)
                    fail($sformatf("bank %0d register %0d reads %h after traffic", b, a, value));
            end
        end
    endtask

    // ========================================================================
    // Core reset against the crossings
    // ========================================================================
    localparam longint RING_PERIOD_PS = 10000;

    logic [15:0] count_before [8][4];
    logic [15:0] temp_before;

    function automatic longint ring_edge_time(int number);
        return ring_edge_ps + longint'(number - ring_cycle) * RING_PERIOD_PS;
    endfunction

    function automatic int core_edge_before(longint time_ps);
        return cycle + int'((time_ps - core_edge_ps - 1) / core_period_ps);
    endfunction

    // Last core edge before the n-th ring edge after a given core edge
    function automatic int edge_before_ring(int core_edge, int ring_edges);
        longint core_time;
        longint ring_time;
        core_time = core_edge_ps + longint'(core_edge - cycle) * core_period_ps;
        ring_time = ring_edge_ps;
        while (ring_time <= core_time)
            ring_time = ring_time + RING_PERIOD_PS;
        return core_edge_before(ring_time + longint'(ring_edges - 1) * RING_PERIOD_PS);
    endfunction

    function automatic bit temp_allowed(logic [15:0] value);
        if (value === temp_before)
            return 1'b1;
        foreach (code_given[i])
            if (value === {7'h0, 1'b1, code_given[i]})
                return 1'b1;
        return 1'b0;
    endfunction

    // Counters nonzero and steady, TEMP read before the reset
    task automatic settle_counts();
        hits_on(70, CLASS_RANDOM);
        push_tasks(16 + random_below(32), 90);
        send_requests(3, MASK_RANDOM, 50);
        wait_cycles(30);
        quiesce();
        wait_ring_cycles(10);
        for (int b = 0; b < 8; b++) begin
            count_before[b][0] = 16'(pushed_bank[b]);
            count_before[b][1] = 16'(popped_bank[b]);
            count_before[b][2] = 16'(hits_in_bank[b]);
            count_before[b][3] = 16'(hits_out_bank[b]);
        end
        code_given.delete();
        code_edge.delete();
        ring_read(0, 3, temp_before);

        // Codes are recorded at the core sample point, so the temperature
        // may change only just after it
        wait_cycles(1);
    endtask

    // The top's crossings are cleared at edge 3 of the reset and the banks'
    // at edge 5, two edges later
    task automatic reset_across(int clear_edge, int low_cycles, int first_address);
        logic [15:0] value;
        int          temp_ids [6];
        int          counter_ids [24];
        int          bank;
        int          address;
        int          start;

        while (cycle < clear_edge - 4)
            wait_cycles(1);

        // Reads in consecutive ring cycles across the reset
        for (int i = 0; i < 24; i++) begin
            if (i % 4 == 0)
                ring_queue_frame({1'b0, 4'd0, 4'd3, 16'h0}, temp_ids[i / 4]);
            ring_queue_frame({1'b0, 4'(1 + i % 8), 4'((first_address + i / 8) % 4), 16'h0}, counter_ids[i]);
        end
        core_reset(low_cycles);
        if (fall_edge + 2 != clear_edge)
            fail($sformatf("core reset acts at edge %0d, planned for edge %0d", fall_edge + 2, clear_edge));
        wait_reset_done();
        for (int i = 0; i < 24; i++)
            ring_wait(counter_ids[i]);

        // Old value or a given code, count before the reset or since it
        for (int i = 0; i < 6; i++) begin
            value = ring_result[temp_ids[i] % 256][15:0];
            if (!temp_allowed(value))
                fail($sformatf("TEMP reads %h across a core reset, %h before it, and no such code was given", value, temp_before));
        end
        for (int i = 0; i < 24; i++) begin
            bank    = i % 8;
            address = (first_address + i / 8) % 4;
            value   = ring_result[counter_ids[i] % 256][15:0];
            if (value !== count_before[bank][address] && value !== 16'h0)
                fail($sformatf("bank %0d register %0d reads %0d across a core reset, %0d before it and 0 since",
                               bank, address, value, count_before[bank][address]));
        end

        // A code presented after the reset still crosses
        start = cycle;
        while ((code_edge.size() == 0 || code_edge[$] <= rise_edge + 51) && cycle - start < 1000)
            wait_cycles(1);
        wait_ring_cycles(5);
        ring_read(0, 3, value);
        if (value !== {7'h0, 1'b1, tdsensor_stim_pkg::temperature})
            fail($sformatf("TEMP %h after a core reset, expected code %h", value, tdsensor_stim_pkg::temperature));
    endtask

    // The code is presented early or late in a ring cycle, and the top's
    // crossings are cleared a number of core edges before the n-th ring
    // edge after the code
    task automatic temp_reset(bit early, int ring_edges, int edges_before, logic [7:0] code, int low_cycles, int first_address);
        int requested;
        int code_edge_number;
        int lead;
        int clear_edge;
        int start;
        bit presented;

        settle_counts();
        tdsensor_stim_pkg::temperature = code;

        // Sample request whose code has the wanted phase
        clear_edge = NEVER;
        start      = cycle;
        while (clear_edge == NEVER && cycle - start < 2000) begin
            requested = tdsensor_stim_pkg::sample_count;
            wait_cycles(1);
            if (tdsensor_stim_pkg::sample_count != requested) begin
                code_edge_number = sample_edge_of(tdsensor_stim_pkg::sample_count - 1) + tdsensor_stim_pkg::code_latency;
                lead             = edge_before_ring(code_edge_number, 1) - code_edge_number;
                clear_edge       = edge_before_ring(code_edge_number, ring_edges) - (edges_before - 1);
                if ((early ? lead > 1 : lead < 5) || clear_edge - 4 < cycle)
                    clear_edge = NEVER;
            end
        end
        if (clear_edge == NEVER) begin
            fail("no sample request to place the core reset against");
            return;
        end
        $display("code %h at edge %0d, ring edge before edge %0d, top cleared at edge %0d, %0d edges before ring edge %0d",
                 code, code_edge_number, code_edge_number + lead + 1, clear_edge, edges_before, ring_edges);
        reset_across(clear_edge, low_cycles, first_address);

        presented = 1'b0;
        foreach (code_edge[i])
            if (code_edge[i] == code_edge_number)
                presented = 1'b1;
        if (!presented)
            fail($sformatf("sensor model presented no code at edge %0d", code_edge_number));
    endtask

    // Bank 0's PUSHED, read in consecutive ring cycles while tasks arrive,
    // changes at every refresh of the bank copies
    task automatic find_refresh(output int last_change, output int period);
        int          ids [20];
        logic [15:0] value;
        logic [15:0] last_value;
        int          first_sample;
        int          changes [$];

        hits_on(70, CLASS_RANDOM);
        push_tasks(100000, 100);
        send_requests(100000, MASK_FULL, 100);
        wait_cycles(20);
        wait_ring_cycles(1);
        first_sample = ring_cycle + 2;
        for (int i = 0; i < 20; i++)
            ring_queue_frame({1'b0, 4'd1, 4'd0, 16'h0}, ids[i]);
        for (int i = 0; i < 20; i++) begin
            ring_wait(ids[i]);
            value = ring_result[ids[i] % 256][15:0];
            if (i > 0 && value !== last_value)
                changes.push_back(first_sample + i);
            last_value = value;
        end
        traffic_off();
        last_change = (changes.size() > 0) ? changes[$] : ring_cycle;
        period      = (changes.size() > 1) ? changes[$] - changes[$ - 1] : 1;
        if (changes.size() < 2)
            fail($sformatf("bank 0 PUSHED changed %0d times in 20 ring cycles while tasks arrived", changes.size()));
    endtask

    // The banks are cleared a number of core edges before a ring edge
    // shifted from a refresh
    task automatic copy_reset(int shift, int edges_before, int low_cycles, int first_address);
        int last_change;
        int period;
        int ring_target;
        int clear_edge;

        find_refresh(last_change, period);
        settle_counts();
        ring_target = last_change + shift;
        clear_edge  = NEVER;
        while (clear_edge == NEVER || clear_edge - 4 < cycle + 2) begin
            ring_target = ring_target + period;
            clear_edge  = core_edge_before(ring_edge_time(ring_target)) - (edges_before - 1) - 2;
        end
        $display("bank copies refreshed every %0d ring edges from edge %0d, banks cleared at edge %0d, %0d edges before ring edge %0d",
                 period, last_change, clear_edge + 2, edges_before, ring_target);
        reset_across(clear_edge, low_cycles, first_address);
    endtask

    task automatic run_reset_crossings();
        logic [7:0] codes [8];
        int         round;
        int         last_change;
        int         period;

        codes = '{8'hff, 8'ha5, 8'h5a, 8'hc3, 8'h3c, 8'he7, 8'h7e, 8'h96};

        // A long code latency lets the reset land before the code too, and
        // an odd interval moves each code by 4.4 ns against ring_clk
        tdsensor_stim_pkg::code_latency = 12;
        ring_write(0, 1, 67);

        // Temperature code, one and two core edges before ring edges 1 to 4
        round = 0;
        for (int early = 0; early < 2; early++) begin
            for (int ring_edges = 1; ring_edges <= 4; ring_edges++) begin
                for (int edges_before = 1; edges_before <= 2; edges_before++) begin
                    temp_reset(early[0], ring_edges, edges_before, codes[round % 8], 1 + 2 * (round % 3), round % 4);
                    round = round + 1;
                end
            end
        end

        // Bank counter copies, one and two core edges before every ring edge
        // of a refresh period
        find_refresh(last_change, period);
        for (int shift = 0; shift < period; shift++) begin
            for (int edges_before = 1; edges_before <= 2; edges_before++) begin
                copy_reset(shift, edges_before, 1 + 2 * (round % 3), round % 4);
                round = round + 1;
            end
        end

        hits_on(70, CLASS_RANDOM);
        push_tasks(200, 80);
        send_requests(100000, MASK_RANDOM, 50);
        wait_cycles(300);
        quiesce();
        check_counters();
    endtask

    // ========================================================================
    // Replay of the generated case
    // ========================================================================
    localparam int CASE_WORDS = 8192;
    localparam logic [7:0] OP_PUSH     = 8'h01;
    localparam logic [7:0] OP_REQUEST  = 8'h02;
    localparam logic [7:0] OP_BEAT     = 8'h03;
    localparam logic [7:0] OP_RECORD   = 8'h04;
    localparam logic [7:0] OP_COUNT    = 8'h05;
    localparam logic [7:0] OP_SYNC     = 8'h06;
    localparam logic [7:0] OP_SETTINGS = 8'h07;
    localparam logic [7:0] OP_END      = 8'hff;

    logic [319:0] case_words [CASE_WORDS];

    task automatic run_replay();
        int          position;
        logic [319:0] word;
        longint      class_count [8];
        string       case_path;

        for (int i = 0; i < CASE_WORDS; i++)
            case_words[i] = '0;
        if (!$value$plusargs("case=%s", case_path))
            case_path = "tests/cases/rqs_replay.hex";
        $readmemh(case_path, case_words);
        if (case_words[0][319:312] == 8'h00) begin
            fail($sformatf("case file %s missing or empty", case_path));
            return;
        end
        replay_active = 1'b1;
        for (int c = 0; c < 8; c++)
            class_count[c] = 0;
        position = 0;
        forever begin
            word = case_words[position];
            position = position + 1;
            case (word[319:312])
                OP_PUSH:     replay_push.push_back(word[256:0]);
                OP_REQUEST:  replay_mask.push_back(word[31:0]);
                OP_BEAT:     case_beats.push_back(word);
                OP_RECORD:   replay_record[word[129:128]].push_back({word[132:130], word[127:0]});
                OP_COUNT:    class_count[word[2:0]] = class_count[word[2:0]] + longint'(word[47:16]);
                OP_SETTINGS: begin
                    ready_percent = word[6:0];
                    for (int c = 0; c < 8; c++)
                        drain_percent[c] = word[14:8];
                end
                OP_SYNC: begin
                    int start;
                    start = cycle;
                    while ((replay_push.size() > 0 || push_valid != 2'b00) && cycle - start < 5000)
                        wait_cycles(1);
                    wait_cycles(6);
                    replay_release = 1'b1;
                    while ((replay_mask.size() > 0 || refill_req_valid || request_queue.size() > 0) && cycle - start < 5000)
                        wait_cycles(1);
                    replay_release = 1'b0;
                    if (cycle - start >= 5000)
                        fail("replay phase did not finish");
                end
                OP_END:      break;
                default: begin
                    fail($sformatf("case word %0d has unknown opcode %h", position - 1, word[319:312]));
                    break;
                end
            endcase
        end
        wait_cycles(10);
        while (replay_record[0].size() + replay_record[1].size() + replay_record[2].size() + replay_record[3].size() > 0)
            wait_cycles(1);
        replay_active = 1'b0;
        if (case_beats.size() != 0)
            fail($sformatf("%0d expected beats never came", case_beats.size()));
        quiesce();
        for (int c = 0; c < 8; c++)
            if (drained_class[c] != class_count[c])
                fail($sformatf("class %0d drained %0d records, the model expects %0d", c, drained_class[c], class_count[c]));
        check_counters();
    endtask

    // Replay drivers replace the random sources while the case runs
    always @(core_sampled) begin
        if (replay_active) begin
            logic [319:0] expected;
            // Compare each transferred beat with the model's next beat
            if (last_beat_edge == cycle + 1 && refill_beat_valid) begin
                if (case_beats.size() == 0) begin
                    fail("beat beyond the model's list");
                end else begin
                    expected = case_beats.pop_front();
                    if (refill_task_valid !== expected[7:0] || refill_task_last !== expected[8])
                        fail($sformatf("beat valid %b last %b, model %b %b", refill_task_valid, refill_task_last, expected[7:0], expected[8]));
                    for (int b = 0; b < 8; b++)
                        if (expected[b] && refill_task_lane[b*5 +: 5] !== expected[9 + b*5 +: 5])
                            fail($sformatf("slot %0d lane %0d, model %0d", b, refill_task_lane[b*5 +: 5], expected[9 + b*5 +: 5]));
                    if (refill_task_valid != 8'h00 && expected[79:64] != 16'(head_index - $countones(refill_task_valid)))
                        fail($sformatf("beat starts at index %0d, model %0d", head_index - $countones(refill_task_valid), expected[79:64]));
                end
            end
        end
    end

    // ========================================================================
    // Main sequence
    // ========================================================================
    initial begin
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("test=%s", test_name))
            test_name = "workload";
        error_count   = 0;
        run_over      = 1'b0;
        random_state  = 32'h9e37_79b9 ^ (seed * 32'h0101_0101 + 7);
        if (random_state == 0)
            random_state = 1;
        if (!$value$plusargs("max_errors=%d", error_limit))
            error_limit = MAX_ERRORS;
        if (!$value$plusargs("max_cycles=%d", max_cycles))
            max_cycles = 60000;
        checks_live    = 1'b0;
        codes_recorded = 0;
        replay_active  = 1'b0;
        replay_release = 1'b0;
        task_serial   = 0;
        tasks_returned = 0;
        exact_beats    = 0;
        overfill_seen  = 1'b0;
        beats_returned = 0;
        drained_total  = 0;
        last_beat_edge = -1;
        ready_run      = 0;
        idle_run       = 0;
        request_fire   = 1'b0;
        exact_count_enable = 1'b1;
        stop_seen      = 8'h00;
        stop_at_fall   = 8'h00;
        late_port      = -1;
        rogue_port     = -1;
        rogue_class    = 0;
        rogue_percent  = 0;
        droop_next     = 1'b0;
        droop_rise_cycle = NEVER;
        droop_fall_cycle = NEVER;
        tdsensor_stim_pkg::droop_request = 1'b0;
        tdsensor_stim_pkg::temperature   = 8'h47;
        tdsensor_stim_pkg::code_latency  = 3;
        for (int p = 0; p < 2; p++) begin
            push_fire[p]  = 1'b0;
            push_offer[p] = '0;
        end
        for (int p = 0; p < 4; p++) begin
            hit_serial[p]   = 0;
            starve_count[p] = 0;
            drained_port[p] = 0;
            credit_cycle[p] = 0;
            count_from[p]   = NEVER;
            reset_sender(p);
        end
        for (int i = 0; i < 256; i++) begin
            beat_seen[i] = 1'b0;
            ring_done[i] = 1'b0;
        end
        for (int i = 0; i < 32; i++)
            ring_expect[i] = '0;
        flush_core_state();
        traffic_off();
        outputs_open();
        class_mode   = CLASS_RANDOM;
        request_mode = MASK_FULL;
        request_fixed_mask = 32'hffff_ffff;

        // Ports at rest, both resets applied from time zero
        rst_n             = 1'b0;
        rst_n_next        = 1'b0;
        fall_edge         = 1;
        rise_edge         = NEVER;
        ring_rst_n        = 1'b0;
        ring_rst_n_next   = 1'b0;
        ring_fall_edge    = 1;
        ring_rise_edge    = NEVER;
        ring_live         = 1'b0;
        ring_next_id      = 0;
        ring_model_defaults();
        scan_en           = 1'b0;
        scan_in           = '0;
        refill_req_valid  = 1'b0;
        refill_req_mask   = '0;
        refill_task_ready = 1'b1;
        push_valid        = 2'b00;
        push_task         = '0;
        drain_ready       = 8'hff;
        trav_valid        = 4'h0;
        trav_class        = '0;
        trav_hit          = '0;
        ring_in_valid     = 1'b0;
        ring_in_frame     = '0;

        wait_cycles(1);
        $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
        wait_ring_cycles(4);
        ring_rst_n_next = 1'b1;
        wait_cycles(12);
        rst_n_next = 1'b1;
        wait_reset_done();
        wait_ring_cycles(4);

        // A random start can hold the sample request for a few cycles
        // before the first reset acts, which the unit need not avoid
        tdsensor_stim_pkg::long_request_count = 0;

        case (test_name)
            "workload":   run_workload();
            "refill":     run_refill();
            "droop":      run_droop();
            "stalls":     run_stalls();
            "hitstop":    run_hitstop();
            "fullqueue":  run_fullqueue();
            "bypass":     run_bypass();
            "corereset": begin
                run_corereset();
                run_reset_crossings();
            end
            "shortreset": run_shortreset();
            "ringreset":  run_ringreset();
            "ringregs":   run_ringregs();
            "replay":     run_replay();
            default:      fail($sformatf("unknown test %s", test_name));
        endcase
        if (tdsensor_stim_pkg::long_request_count != 0)
            fail("sample request held for more than one cycle");
        finish_run();
    end

    // Watchdog
    initial begin
        @(posedge clk);
        while (cycle < max_cycles)
            @(posedge clk);
        fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, max_cycles));
        finish_run();
    end

endmodule
