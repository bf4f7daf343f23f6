// Runs of the cluster testbench, included in the testbench class.

    // WORKLOAD AND TWO TILES
    // Every tile in the mask evaluates every cycle. PERF is read twice in the steady state, and
    // the power window lies between the two reads.
    task automatic run_workload(bit [7:0] mask);
        bit [63:0] perf_first, perf_second;
        longint evaluations, cycles;
        realtime window_start, window_end;
        int tiles = $countones(mask);
        string name = (mask == 8'hFF) ? "workload" : "two_tiles";

        initial_reset();
        program_under_test.make_workload(0, 63, mask);
        load_program(program_under_test);
        configure(0, 63, 0, 0, 50, mask);
        count_from_here();
        start_run();

        repeat (300) @(posedge vif.clk);
        window_start = $realtime;
        read_register(R_PERF, perf_first);
        repeat (2200) @(posedge vif.clk);
        read_register(R_PERF, perf_second);
        window_end = $realtime;

        evaluations = longint'(perf_second[31:0] - perf_first[31:0]);
        cycles = longint'(perf_second[63:32] - perf_first[63:32]);
        if (cycles < 2000)
            fail($sformatf("PERF counts %0d run cycles over 2200 cycles of a steady run", cycles));
        if (mask == 8'hFF)
            $display("FIGURE evaluations_per_cycle %0.3f", real'(evaluations) / real'(cycles));
        if (evaluations != tiles * cycles)
            fail($sformatf("%0d evaluations in %0d cycles with %0d tiles running", evaluations, cycles, tiles));
        $display("FIGURE %s_start_ns %0.1f", name, window_start);
        $display("FIGURE %s_end_ns %0.1f", name, window_end);

        finish_and_compare();
        if (received.size() != 50 * tiles)
            fail($sformatf("%0d hazard records, one a pass per tile expected", received.size()));
        if (mask == 8'hFF)
            $display("FIGURE cycles %0d", core_cycles);
    endtask

    // IDLE
    task automatic run_idle();
        realtime idle_start;
        initial_reset();
        void'(post_model(OP_RREAD, 0, R_CONFIG, 64'h0));
        wait_all();
        idle_start = $realtime;
        repeat (3000) @(posedge vif.clk);
        check_idle_status();
        check_registers();
        $display("FIGURE idle_start_ns %0.1f", idle_start);
        $display("FIGURE idle_end_ns %0.1f", $realtime);
        check_counts();
        state_sweep();
    endtask

    // Every state entry of every tile written with its own pattern and read back
    task automatic state_sweep();
        for (int t = 0; t < 8; t++)
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < STATE_DEPTH; i++)
                    void'(post_model(OP_TWRITE, t, b * 64 + i,
                                     64'({2'(t + i), 11'(64 * b + i), 11'(2047 - 32 * t - i)})));
        wait_all();
        unload_and_compare();
    endtask

    task automatic check_idle_status();
        bit [63:0] status;
        read_register(R_STATUS, status);
        if (status[4:0] != 0)
            fail($sformatf("STATUS %h on an idle cluster", status));
    endtask

    // RANDOM PROGRAMS
    task automatic run_random(int programs);
        initial_reset();
        for (int n = 0; n < programs; n++) begin
            program_settings_t settings = default_settings();
            settings.index_span = (n == programs - 1) ? 6 : STATE_DEPTH / (n + 1);
            random_program(settings, chance(70) ? 8'hFF : 8'(between(1, 254)));
            random_run(program_under_test);
        end
    endtask

    task automatic random_program(program_settings_t settings, bit [7:0] mask);
        int length = chance(15) ? between(1, 5) : between(6, 24);
        int first = below(256 - length + 1);
        program_under_test.make_random(first, first + length - 1, mask, settings);
        $display("BENCH NOTE program on slots %0d to %0d, mask %h", first, first + length - 1, mask);
        load_program(program_under_test);
    endtask

    // Runs a loaded program: either to a pass limit, or to a STOP at a random time and on
    // from there to a pass limit. Each part ends with a full comparison.
    task automatic random_run(twe_program p);
        int length = p.length();
        int next = p.first_slot + below(length);
        int pass = below(1000);
        if (chance(50)) begin
            configure(p.first_slot, p.last_slot, next, pass, pass + between(2, 5), p.mask);
            start_run();
            finish_and_compare();
        end else begin
            configure(p.first_slot, p.last_slot, next, pass, 0, p.mask);
            start_run();
            repeat (between(5, 200)) @(posedge vif.clk);
            stop_run();
            finish_and_compare(1'b0, 0, 1'b0);
            write_register(R_PASS_LIMIT, model.pass_count + between(1, 3));
            start_run();
            finish_and_compare();
        end
    endtask

    // HOST LINK STALLS
    task automatic run_host_stalls();
        initial_reset();
        send_stall_pct = 40;
        ready_mode = READY_RANDOM;
        ready_pct = 45;
        for (int n = 0; n < 2; n++) begin
            random_program(default_settings(), 8'hFF);
            for (int i = 0; i < 100; i++) begin
                int address = (i % 3 == 0) ? R_START_SLOT + below(6) : R_CONFIG;
                void'(post_model(OP_RREAD, 0, address, 64'h0));
            end
            wait_all();
            random_run(program_under_test);
        end
        ready_pct = 10;
        for (int i = 0; i < 40; i++)
            void'(post_model(OP_TREAD, below(8), 'h100 + below(6), 64'h0));
        wait_all();
    endtask

    // LOG BACKPRESSURE
    // The host takes nothing for the first 3000 cycles. The logs swap only when the drained log
    // is empty, so issue pauses once the log being filled is full and the tile FIFOs behind it
    // have filled. Then every record must come out exactly once, and the record count covers
    // the whole run.
    task automatic run_log_backpressure();
        program_settings_t settings = default_settings();
        bit [63:0] perf;
        initial_reset();
        settings.eval_pct = 95;
        settings.capture_pct = 100;
        settings.empty_pct = 0;
        program_under_test.make_random(0, 31, 8'hFF, settings);
        for (int t = 0; t < 8; t++) begin
            for (int j = 0; j < 4; j++)
                program_under_test.edges[t][j] = 11'(1000 + 40 * j);
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < STATE_DEPTH; i++)
                    program_under_test.state[t][b][i] = make_net(2'(below(2)), 11'(900 + below(80)), 11'(1100 + below(200)));
        end
        load_program(program_under_test);
        configure(0, 31, 0, 0, 4, 8'hFF);
        count_from_here();
        start_run();
        ready_mode = READY_LOW;
        repeat (3000) @(posedge vif.clk);
        if (received.size() != 0)
            fail("hazard records came out while host_tx_ready was low");
        if (!vif.host_tx_valid)
            fail("nothing is on offer after 3000 cycles of backpressure");
        ready_mode = READY_ALWAYS;
        finish_and_compare();
        if (received.size() < 2 * LOG_DEPTH + 8 * HZ_FIFO_DEPTH)
            fail($sformatf("only %0d records in the whole run, fewer than both logs and the FIFOs hold",
                           received.size()));

        // PERF counts a cycle with the run command set whether or not a slot issues, so the
        // stall shows as run cycles well beyond the slots issued
        read_register(R_PERF, perf);
        if (longint'(perf[63:32]) < model.issued + 2000)
            fail($sformatf("%0d run cycles for %0d slots: issue did not stall under backpressure",
                           perf[63:32], model.issued));
    endtask

    // NEIGHBOUR STOP
    task automatic run_neighbour();
        program_settings_t settings = default_settings();
        bit [63:0] status, perf_first, perf_second, slot_first, slot_second;
        initial_reset();
        settings.eval_pct = 100;
        settings.capture_pct = 0;
        settings.glitch_pct = 0;

        // Idle cluster: the request is acknowledged at once
        neighbour_stop(1'b0);

        program_under_test.make_random(20, 45, 8'hFF, settings);
        load_program(program_under_test);
        configure(20, 45, 20, 0, 0, 8'hFF);
        start_run();
        for (int n = 0; n < 4; n++) begin
            repeat (between(20, 200)) @(posedge vif.clk);
            neighbour_stop(1'b1);
        end

        // The cluster asks its neighbour to stop, and keeps running
        write_register(R_NBR_CTRL, 1, 1'b1);
        wait_all();
        repeat (30) @(posedge vif.clk);
        if (!vif.nbr_stop_req_out || !vif.nbr_stop_ack_in)
            fail("NBR_CTRL does not raise nbr_stop_req_out");
        read_register(R_STATUS, status);
        if (!status[7] || !status[8] || !status[0])
            fail($sformatf("STATUS %h while this cluster holds its neighbour stopped", status));
        read_register(R_PERF, perf_first);
        repeat (50) @(posedge vif.clk);
        read_register(R_PERF, perf_second);
        if (perf_second[31:0] == perf_first[31:0])
            fail("the cluster stopped issue on its own request to the neighbour");
        write_register(R_NBR_CTRL, 0, 1'b1);
        wait_all();
        nbr_ctrl_sent = 1'b0;
        repeat (30) @(posedge vif.clk);
        if (vif.nbr_stop_req_out || vif.nbr_stop_ack_in)
            fail("nbr_stop_req_out stays high after NBR_CTRL is cleared");

        // Host STOP while the neighbour holds the cluster: issue must not resume
        vif.nbr_stop_req_in <= 1'b1;
        wait_ack(1'b1, 200);
        stop_run();
        read_register(R_NEXT_SLOT, slot_first);
        vif.nbr_stop_req_in <= 1'b0;
        wait_ack(1'b0, 40);
        repeat (50) @(posedge vif.clk);
        read_register(R_NEXT_SLOT, slot_second);
        if (slot_first != slot_second)
            fail("issue resumed after STOP when the neighbour released the cluster");
        wait_idle();
        sync_position();
        check_records();
        check_registers();

        // Resume to a pass limit and compare everything
        write_register(R_PASS_LIMIT, model.pass_count + 3);
        start_run();
        repeat (40) @(posedge vif.clk);
        neighbour_stop(1'b1);
        finish_and_compare();
    endtask

    task automatic wait_ack(bit level, int most);
        int waited = 0;
        while (vif.nbr_stop_ack_out !== level) begin
            @(posedge vif.clk);
            waited++;
            if (waited > most)
                fail($sformatf("nbr_stop_ack_out does not go to %0d within %0d cycles", level, most));
        end
    endtask

    // One four-phase stop from the neighbour. While the acknowledge is high, nothing issues.
    task automatic neighbour_stop(bit running);
        bit [63:0] perf_first, perf_second, status;
        int waited = 0;
        @(posedge vif.clk);
        vif.nbr_stop_req_in <= 1'b1;
        @(negedge vif.clk);
        while (vif.nbr_stop_ack_out !== 1'b1) begin
            @(negedge vif.clk);
            waited++;
            if (waited > 300)
                fail("nbr_stop_ack_out does not rise");
        end
        // A slot issued in the cycle that the request arrived needs five more edges to finish
        if (running && waited < 5)
            fail($sformatf("nbr_stop_ack_out rose %0d cycles after the request, before slots in flight could finish", waited));
        read_register(R_PERF, perf_first);
        read_register(R_STATUS, status);
        repeat (40) @(posedge vif.clk);
        read_register(R_PERF, perf_second);
        if (perf_first[31:0] != perf_second[31:0])
            fail("slots issued while the neighbour stop was acknowledged");
        if (!status[2])
            fail($sformatf("STATUS %h does not show the neighbour stop", status));
        vif.nbr_stop_req_in <= 1'b0;
        wait_ack(1'b0, 40);
        if (running) begin
            repeat (40) @(posedge vif.clk);
            read_register(R_PERF, perf_second);
            if (perf_first[31:0] == perf_second[31:0] && model.run)
                fail("issue does not resume after the neighbour releases the cluster");
        end
    endtask

    // MEMORY BIST
    // SRAM numbers in BIST_RESULT: instruction SRAMs 0 to 7, delay SRAMs 8 to 15, logs 16, 17.
    task automatic run_bist();
        initial_reset();
        run_one_bist(1'b0, 0, 0, 0, 0);

        // One stuck bit in each SRAM in turn, at a random address and bit
        for (int number = 0; number < 18; number++) begin
            int kind = (number < 8) ? KIND_IMEM : (number < 16) ? KIND_DMEM : KIND_LOG;
            int index = (number < 8) ? number : (number < 16) ? number - 8 : number - 16;
            int width = (kind == KIND_DMEM) ? 128 : 64;
            run_one_bist(1'b1, kind, index, $urandom_range(255), $urandom_range(width - 1));
        end
        run_one_bist(1'b0, 0, 0, 0, 0);
        bist_behind_records();

        // The SRAMs serve normal work after the tests
        random_program(default_settings(), 8'hFF);
        random_run(program_under_test);
    endtask

    task automatic run_one_bist(bit faulty, int kind, int index, int address, int bit_number);
        bit [63:0] status, result;
        longint waited;
        int number = (kind == KIND_IMEM) ? index : (kind == KIND_DMEM) ? 8 + index : 16 + index;

        stuck_on = faulty;
        stuck_kind = kind;
        stuck_index = index;
        stuck_address = address;
        stuck_bit = bit_number;
        stuck_value = ~bit_number[0];
        count_from_here();

        write_register(R_BIST_CTRL, 1);
        wait_all();
        read_register(R_STATUS, status);
        if (!status[1] && !status[5])
            fail($sformatf("STATUS %h after BIST_CTRL: neither busy nor done", status));
        if (status[1])
            expect_outcome(OP_IWRITE, 0, 0, 64'h0, RSP_REFUSED, 64'(ERR_BUSY));
        waited = core_cycles;
        do begin
            read_register(R_STATUS, status);
            if (core_cycles - waited > 20000)
                fail("BIST does not finish");
        end while (!status[5]);
        read_register(R_BIST_RESULT, result);
        if (faulty)
            $display("BENCH NOTE BIST with a stuck bit in SRAM %0d address %02h bit %0d: STATUS %h BIST_RESULT %h (SRAM %0d address %02h) after %0d cycles",
                     number, 8'(address), bit_number, status[15:0], result[15:0], result[6:2], result[15:8], core_cycles - waited);
        else
            $display("BENCH NOTE BIST with no stuck bit: STATUS %h BIST_RESULT %h after %0d cycles",
                     status[15:0], result[15:0], core_cycles - waited);
        if (status[1] || status[4])
            fail("the cluster is still busy after BIST is done");
        if (!result[0])
            fail("BIST_RESULT does not show done");
        if (faulty) begin
            if (!status[6] || !result[1])
                fail("BIST passes an SRAM with a stuck bit");
            if (result[6:2] != number || result[15:8] != address)
                fail($sformatf("BIST_RESULT names SRAM %0d address %h, the stuck bit is in SRAM %0d address %h",
                               result[6:2], result[15:8], number, address));
        end else begin
            if (status[6] || result[1])
                fail($sformatf("BIST fails good SRAMs: SRAM %0d address %h", result[6:2], result[15:8]));
            for (int k = 0; k < 3; k++)
                for (int i = 0; i < (k == KIND_LOG ? 2 : 8); i++)
                    if (sram_reads[k][i] == 0 || sram_writes[k][i] == 0)
                        fail($sformatf("BIST did not write and read SRAM kind %0d index %0d", k, i));
        end
        stuck_on = 1'b0;
        first_log_written = -1;

        // The test leaves the SRAM contents undefined
        for (int t = 0; t < 8; t++)
            for (int s = 0; s < 256; s++) begin
                model.imem_written[t][s] = 1'b0;
                model.dmem_written[t][s] = 1'b0;
            end
        count_from_here();
    endtask

    // RESETS
    task automatic run_resets();
        beat_t first;
        int first_id;
        bit [63:0] value, again;
        longint keep_from;
        program_settings_t settings = default_settings();

        // The core reset alone at its minimum length from the simulator's start state
        initial_reset(8, 0);
        settings.capture_pct = 40;
        program_under_test.make_random(40, 63, 8'hFF, settings);
        load_program(program_under_test);

        // Core reset alone in mid-run and mid-traffic
        configure(40, 63, 40, 0, 0, 8'hFF);
        start_run();
        traffic(30);
        repeat (between(0, 20)) @(posedge vif.host_clk);
        reset_pulse(1'b1, 1'b0, 8, make_request(OP_RREAD, 0, R_START_SLOT, 0, 0), 1'b1, first_id);
        wait_all();
        repeat (300) @(posedge vif.host_clk);
        check_registers();
        check_idle_status();
        count_from_here();
        rerun_after_reset(program_under_test);

        // Host reset alone while the logs hold records: the run goes on
        configure(40, 63, 40, 0, 12, 8'hFF);
        start_run();
        ready_mode = READY_LOW;
        repeat (300) @(posedge vif.clk);
        traffic(10);
        reset_pulse(1'b0, 1'b1, 8, make_request(OP_RREAD, 0, R_END_SLOT, 0, 0), 1'b1, first_id);
        ready_mode = READY_ALWAYS;
        read_register(R_PASS_COUNT, value);
        keep_from = longint'(value[15:0] + 1) * 256;
        finish_and_compare(1'b1, keep_from);
        if (received.size() >= model.records.size())
            fail("a host reset with records in the logs discarded none of them");
        clear_records();

        // Each reset between the two halves of a delay word: the second half is refused and
        // the delay SRAM keeps its word
        for (int host = 0; host < 2; host++) begin
            bit [127:0] word = {4{32'h0101_0101}};
            int slot = 40 + below(24);
            while (!program_under_test.instr[3][slot][I_EVAL])
                slot = 40 + below(24);
            void'(post_model(OP_DWRLO, 3, slot, word[63:0]));
            wait_all();
            reset_pulse(!host, host, 8, make_request(OP_DWRHI, 3, slot, 0, word[127:64]), 1'b1, first_id);
            wait_all();
            if (!host)
                count_from_here();
        end
        rerun_after_reset(program_under_test);

        // Both resets together in mid-run
        configure(40, 63, 40, 0, 0, 8'hFF);
        start_run();
        traffic(20);
        reset_pulse(1'b1, 1'b1, 8, make_request(OP_RREAD, 0, R_CONFIG, 0, 0), 1'b1, first_id);
        wait_all();
        check_registers();
        count_from_here();

        // Each reset at each cycle of a request and its answer crossing between the clocks
        for (int offset = 0; offset < 12; offset++) begin
            for (int host = 0; host < 2; host++) begin
                bit [63:0] previous;
                longint taken;
                bit use_tile = host && offset % 2;
                int address = use_tile ? 'h101 : R_START_SLOT;
                int data = 100 + offset;
                if (use_tile)
                    read_raw(OP_TREAD, 6, address, previous);
                else
                    read_register(8'(address), previous);
                taken = beats_taken;
                void'(post_model(use_tile ? OP_TWRITE : OP_RWRITE, 6, address, 64'(data)));
                while (beats_taken == taken)
                    @(posedge vif.host_clk);
                repeat (offset) @(posedge vif.host_clk);
                reset_pulse(!host, host, 8, make_request(OP_RREAD, 0, R_CONFIG, 0, 0), 1'b1, first_id);
                wait_all();

                // The write took effect before the reset or never, and never after it
                if (use_tile)
                    read_raw(OP_TREAD, 6, address, value);
                else
                    read_register(8'(address), value);
                repeat (30) @(posedge vif.host_clk);
                if (use_tile)
                    read_raw(OP_TREAD, 6, address, again);
                else
                    read_register(8'(address), again);
                if (value != again)
                    fail($sformatf("a request from before the reset took effect after it (offset %0d)", offset));
                if (host && value != previous && value != 64'(data))
                    fail($sformatf("register %h reads %h after a host reset", address, value));
                if (host) begin
                    if (use_tile)
                        model.capture_edge[6][1] = value[10:0];
                    else
                        model.start_slot = value[7:0];
                end
                check_registers();
            end
        end
        count_from_here();
        rerun_after_reset(program_under_test);
        host_reset_in_traffic();
        host_reset_in_release();
    endtask

    // Register reads in flight across a reset
    task automatic traffic(int count);
        for (int i = 0; i < count; i++)
            void'(post_raw(OP_RREAD, 0, chance(50) ? R_STATUS : R_PERF, 64'h0));
    endtask

    // After a core reset the program is still in the SRAMs; the state is loaded again.
    task automatic rerun_after_reset(twe_program p);
        load_state(p);
        configure(p.first_slot, p.last_slot, p.first_slot, 0, 3, p.mask);
        start_run();
        finish_and_compare();
        clear_records();
    endtask

    // DIRECTED CASES
    task automatic run_directed();
        initial_reset();
        check_model_example();
        directed_gates();
        directed_glitch_example();
        directed_counter();
        directed_gated_access();
        directed_reload();
        directed_stalls();
        directed_refusals();
        directed_wrap();
        directed_addresses();
        directed_read_before_run();
        directed_start_while_held();
        directed_requests_in_run();
        directed_writes_after_stop();
        directed_bist_behind_records();
    endtask

    // State read as the last access before a run, then neighbour stalls. The read's
    // answer and the run must not disturb each other.
    task automatic directed_read_before_run();
        program_settings_t settings = default_settings();
        settings.index_span = 4;
        program_under_test.make_random(100, 111, 8'hFF, settings);
        load_program(program_under_test);
        for (int t = 0; t < 8; t++)
            void'(post_model(OP_TWRITE, t, 'h0E8, 64'(make_net(V_ONE, 11'(7 * t), 11'(900 + t)))));
        wait_all();
        for (int t = 0; t < 8; t++)
            void'(post_model(OP_TREAD, t, 'h0E8, 64'h0));
        wait_all();
        configure(100, 111, 100, 0, 6, 8'hFF);
        start_run();
        for (int n = 0; n < 12; n++) begin
            repeat (between(1, 9)) @(posedge vif.clk);
            vif.nbr_stop_req_in <= 1'b1;
            wait_ack(1'b1, 200);
            repeat (between(0, 3)) @(posedge vif.clk);
            vif.nbr_stop_req_in <= 1'b0;
            wait_ack(1'b0, 60);
        end
        finish_and_compare(1'b0, 0, 1'b0);
        for (int t = 0; t < 8; t++)
            void'(post_model(OP_TREAD, t, 'h0E8, 64'h0));
        wait_all();
    endtask

    // The model itself on the glitch example of the specification
    task automatic check_model_example();
        net_t pin [4];
        bit [10:0] edges [4] = '{default: 11'd2047};
        net_t out;
        bit [4:0] kind;
        bit [63:0] instr = '0;
        bit [127:0] delay = {32'h0, 32'h0, 32'h0A0A_0A0A, 32'h2828_2828};
        instr[I_EVAL] = 1'b1;
        instr[I_CHECK_GLITCH] = 1'b1;
        instr[18:3] = 16'h8888;
        pin[0] = make_net(V_ONE, 100, 110);
        pin[1] = make_net(V_ONE, 130, 140);
        pin[2] = make_net(V_ZERO, 0, 0);
        pin[3] = make_net(V_ZERO, 0, 0);
        evaluate(instr, delay, pin, edges, 11'd10, out, kind);
        if (kind != 5'b00001 || out != make_net(V_ONE, 140, 150))
            fail($sformatf("model gives kind %b window [%0d, %0d] on the glitch example", kind, net_min(out), net_max(out)));
    endtask

    // Small hand-written program on tile 0, every other tile idle
    task automatic directed_program(int first, int last);
        program_under_test.clear(first, last, 8'hFF);
        for (int t = 0; t < 8; t++)
            for (int s = first; s <= last; s++)
                program_under_test.instr[t][s] = '0;
    endtask

    function automatic bit [63:0] gate(bit [15:0] truth, int out_index, int pin0, int pin1, int pin2, int pin3,
                                       bit capture = 1'b1, bit glitch = 1'b1);
        bit [63:0] w = program_under_test.make_instr(1'b1, capture, glitch, truth, out_index, 0, 0);
        w = program_under_test.pin_field(w, 0, pin0 / 64, pin0 % 64);
        w = program_under_test.pin_field(w, 1, pin1 / 64, pin1 % 64);
        w = program_under_test.pin_field(w, 2, pin2 / 64, pin2 % 64);
        w = program_under_test.pin_field(w, 3, pin3 / 64, pin3 % 64);
        return w;
    endfunction

    function automatic bit [127:0] uniform_delay(int pin_delay [4]);
        bit [127:0] d;
        for (int k = 0; k < 4; k++)
            d[32*k +: 32] = {4{8'(pin_delay[k])}};
        return d;
    endfunction

    task automatic run_directed_program(int first, int last, int passes);
        load_program(program_under_test);
        configure(first, last, first, 0, passes, 8'hFF);
        start_run();
        finish_and_compare();
    endtask

    // One-, two- and three-input gates with both checks on. Unused pins read nets whose
    // windows would set both checks if they took part.
    task automatic directed_gates();
        int short_delay [4] = '{3, 5, 7, 2};
        directed_program(0, 11);
        for (int j = 0; j < 4; j++)
            program_under_test.edges[0][j] = 11'(8 + j);
        program_under_test.threshold[0] = 11'd100;
        program_under_test.set_net(0, 1, 0, make_net(V_ONE, 1000, 1010));
        program_under_test.set_net(0, 1, 1, make_net(V_ZERO, 1020, 1030));
        program_under_test.set_net(0, 1, 2, make_net(V_ONE, 990, 1000));
        program_under_test.set_net(0, 1, 3, make_net(V_X, 1005, 1015));
        program_under_test.set_net(0, 1, 8, make_net(V_ZERO, 0, 5));
        program_under_test.set_net(0, 1, 9, make_net(V_X, 2047, 0));
        program_under_test.set_net(0, 1, 10, make_net(V_Z, 2040, 2047));
        program_under_test.set_net(0, 1, 11, make_net(V_ONE, 0, 2047));
        program_under_test.instr[0][0] = gate(16'h5555, 1, 64, 72, 73, 74);     // inverter
        program_under_test.instr[0][1] = gate(16'h8888, 2, 64, 66, 72, 74);     // and2
        program_under_test.instr[0][2] = gate(16'hFEFE, 3, 64, 65, 66, 75);     // or3
        program_under_test.instr[0][3] = gate(16'h00FF, 4, 72, 73, 74, 64);     // inverter on pin 3
        program_under_test.instr[0][4] = gate(16'hFFFF, 5, 64, 65, 66, 67);     // constant
        program_under_test.instr[0][5] = gate(16'h8888, 6, 73, 64, 72, 75);     // and2, one empty window
        program_under_test.instr[0][6] = gate(16'h8888, 7, 65, 67, 72, 72);     // and2, 0 and X
        program_under_test.instr[0][7] = gate(16'h6666, 8, 64, 67, 75, 73);     // xor2 with X
        program_under_test.instr[0][8] = gate(16'hC0C0, 9, 72, 64, 66, 75);     // and2 on pins 1, 2
        for (int s = 0; s <= 8; s++)
            program_under_test.delay[0][s] = uniform_delay(short_delay);
        run_directed_program(0, 11, 1);
        if (received.size() != 0)
            fail($sformatf("%0d hazard records from gates whose unused pins must not count", received.size()));
        clear_records();
    endtask

    // The glitch example of the specification, with the record checked field by field
    task automatic directed_glitch_example();
        int pin_delay [4] = '{40, 10, 0, 0};
        directed_program(0, 5);
        program_under_test.threshold[0] = 11'd10;
        program_under_test.set_net(0, 1, 0, make_net(V_ONE, 100, 110));
        program_under_test.set_net(0, 1, 1, make_net(V_ONE, 130, 140));
        program_under_test.instr[0][0] = gate(16'h8888, 5, 64, 65, 0, 0, 1'b0, 1'b1);
        program_under_test.delay[0][0] = uniform_delay(pin_delay);
        run_directed_program(0, 5, 1);
        if (received.size() != 1 || received[0] != make_record(0, 0, 0, 5, 5'b00001, make_net(V_ONE, 140, 150)))
            fail("the glitch example does not give one glitch record with window [140, 150]");
        clear_records();
    endtask

    // A two-bit counter carried from pass to pass in bank 0, loaded and unloaded
    task automatic directed_counter();
        int none [4] = '{0, 0, 0, 0};
        bit [63:0] bit0, bit1;
        directed_program(0, 5);
        program_under_test.set_net(0, 0, 0, make_net(V_ZERO, 0, 0));
        program_under_test.set_net(0, 0, 1, make_net(V_ONE, 0, 0));
        program_under_test.instr[0][0] = gate(16'h6666, 2, 1, 0, 0, 0);     // carry = bit1 xor bit0
        program_under_test.instr[0][1] = gate(16'h5555, 0, 0, 0, 0, 0);     // bit0 = not bit0
        program_under_test.instr[0][3] = gate(16'hAAAA, 1, 2, 2, 2, 2);     // bit1 = carry
        for (int s = 0; s < 4; s++)
            program_under_test.delay[0][s] = uniform_delay(none);
        run_directed_program(0, 5, 5);
        read_raw(OP_TREAD, 0, 0, bit0);
        read_raw(OP_TREAD, 0, 1, bit1);
        if (bit0[23:22] != V_ONE || bit1[23:22] != V_ONE)
            fail("the counter does not read 3 after five passes from 2");
        clear_records();
    endtask

    // State loads and unloads while every tile has gated its clock
    task automatic directed_gated_access();
        repeat (500) @(posedge vif.clk);
        for (int t = 0; t < 8; t++) begin
            void'(post_model(OP_TWRITE, t, 64 * (t % 4) + t, 64'(make_net(V_X, 11'(t), 11'(100 + t)))));
            void'(post_model(OP_TWRITE, t, 'h102, 64'(300 + t)));
        end
        wait_all();
        repeat (200) @(posedge vif.clk);
        for (int t = 0; t < 8; t++) begin
            void'(post_model(OP_TREAD, t, 64 * (t % 4) + t, 64'h0));
            void'(post_model(OP_TREAD, t, 'h102, 64'h0));
        end
        wait_all();
    endtask

    // Each SRAM word written twice; the run must see the second write alone
    task automatic directed_reload();
        int first_delay [4] = '{200, 200, 200, 200};
        int second_delay [4] = '{1, 2, 3, 4};
        directed_program(0, 5);
        program_under_test.set_net(0, 1, 0, make_net(V_ONE, 10, 20));
        program_under_test.set_net(0, 1, 1, make_net(V_ZERO, 30, 40));
        program_under_test.instr[0][0] = gate(16'hFFFE, 3, 64, 65, 64, 65);
        program_under_test.delay[0][0] = uniform_delay(first_delay);
        load_program(program_under_test);
        program_under_test.instr[0][0] = gate(16'h6666, 3, 64, 65, 64, 65, 1'b0, 1'b0);
        program_under_test.delay[0][0] = uniform_delay(second_delay);
        void'(post_model(OP_IWRITE, 0, 0, program_under_test.instr[0][0]));
        write_delay(0, 0, program_under_test.delay[0][0]);
        wait_all();
        configure(0, 5, 0, 0, 1, 8'hFF);
        start_run();
        finish_and_compare();
        clear_records();
    endtask

    // A program packed into few entries, so that many reads sit at the smallest distances the
    // rules allow, run once freely and once with neighbour and hazard stalls in between.
    task automatic directed_stalls();
        program_settings_t settings = default_settings();
        settings.index_span = 4;
        settings.capture_pct = 70;
        program_under_test.make_random(100, 111, 8'hFF, settings);
        load_program(program_under_test);
        configure(100, 111, 100, 0, 6, 8'hFF);
        start_run();
        finish_and_compare();
        clear_records();

        load_state(program_under_test);
        configure(100, 111, 100, 0, 6, 8'hFF);
        start_run();
        for (int n = 0; n < 12; n++) begin
            repeat (between(1, 9)) @(posedge vif.clk);
            vif.nbr_stop_req_in <= 1'b1;
            wait_ack(1'b1, 200);
            repeat (between(0, 3)) @(posedge vif.clk);
            vif.nbr_stop_req_in <= 1'b0;
            wait_ack(1'b0, 60);
        end
        finish_and_compare();
        clear_records();
    endtask

    // Requests refused while the cluster runs, and the decoder's own refusals
    task automatic directed_refusals();
        directed_program(0, 7);
        program_under_test.instr[0][0] = gate(16'h8888, 3, 64, 65, 64, 65, 1'b0, 1'b0);
        program_under_test.set_net(0, 1, 0, make_net(V_ONE, 10, 20));
        program_under_test.set_net(0, 1, 1, make_net(V_ONE, 12, 30));
        load_program(program_under_test);

        // A refused DWRLO keeps the held half
        configure(0, 7, 0, 0, 0, 8'hFF);
        void'(post_model(OP_DWRLO, 1, 9, 64'h1234));
        wait_all();
        start_run();
        void'(post_model(OP_IWRITE, 2, 3, 64'h1, 1'b1));
        void'(post_model(OP_DWRLO, 2, 3, 64'h1, 1'b1));
        void'(post_model(OP_TWRITE, 2, 3, 64'h1, 1'b1));
        void'(post_model(OP_TREAD, 2, 3, 64'h0, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_START_SLOT, 64'h5, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_PASS_LIMIT, 64'h5, 1'b1));
        void'(post_model(OP_START, 0, 0, 64'h0, 1'b1));
        void'(post_model(OP_TREAD, 2, 'h104, 64'h0, 1'b1));
        void'(post_model(OP_TREAD, 2, 'h105, 64'h0, 1'b1));
        void'(post_model(OP_RREAD, 0, R_END_SLOT, 64'h0, 1'b1));
        void'(post_model(8'h0C, 0, 0, 64'h0, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_NBR_CTRL, 64'h0, 1'b1));
        wait_all();
        stop_run();
        wait_idle();
        sync_position();
        void'(post_model(OP_DWRHI, 1, 9, 64'h5678));
        wait_all();

        // A DWRHI refused while busy releases the held half
        void'(post_model(OP_DWRLO, 1, 10, 64'h1234));
        wait_all();
        start_run();
        void'(post_model(OP_DWRHI, 1, 10, 64'h5678, 1'b1));
        wait_all();
        stop_run();
        wait_idle();
        sync_position();
        void'(post_model(OP_DWRHI, 1, 10, 64'h5678));
        clear_records();

        // Delay halves that do not pair, and unknown opcodes
        void'(post_model(OP_DWRHI, 1, 9, 64'h5678));
        void'(post_model(OP_DWRLO, 1, 9, 64'h1234));
        void'(post_model(OP_DWRHI, 1, 10, 64'h5678));
        void'(post_model(OP_DWRHI, 1, 9, 64'h5678));
        void'(post_model(OP_DWRLO, 1, 9, 64'h1234));
        void'(post_model(OP_DWRLO, 2, 9, 64'h1234));
        void'(post_model(OP_DWRHI, 1, 9, 64'h5678));
        void'(post_model(8'h00, 0, 0, 64'h0));
        void'(post_model(8'hFF, 0, 0, 64'h0));
        wait_all();
    endtask

    // NEXT_SLOT beyond END_SLOT: the counter runs up through 255 and wraps to 0
    task automatic directed_wrap();
        program_settings_t settings = default_settings();
        twe_program p = program_under_test;
        p.make_random(0, 5, 8'hFF, settings);
        for (int t = 0; t < 8; t++) begin
            for (int s = 250; s < 256; s++) begin
                p.instr[t][s] = p.instr[t][s - 250];
                p.delay[t][s] = p.delay[t][s - 250];
            end
        end
        p.first_slot = 250;
        p.last_slot = 255;
        load_program(p, 1'b0);
        p.first_slot = 0;
        p.last_slot = 5;
        load_program(p);
        configure(0, 5, 250, 0, 2, 8'hFF);
        start_run();
        finish_and_compare();
        clear_records();
    endtask

    // Tile addresses beyond the bank and beyond the registers
    task automatic directed_addresses();
        for (int t = 0; t < 8; t += 7) begin
            void'(post_model(OP_TWRITE, t, 'h020, 64'hFFFFFF));
            void'(post_model(OP_TWRITE, t, 'h0FF, 64'hFFFFFF));
            void'(post_model(OP_TWRITE, t, 'h1FF, 64'hFFFFFF));
            void'(post_model(OP_TWRITE, t, 'h105, 64'hFFFFFF));
            void'(post_model(OP_TREAD, t, 'h020, 64'h0));
            void'(post_model(OP_TREAD, t, 'h0FF, 64'h0));
            void'(post_model(OP_TREAD, t, 'h1FF, 64'h0));
            void'(post_model(OP_TREAD, t, 'h105, 64'h0));
            void'(post_model(OP_TREAD, t, 'h106, 64'h0));
        end
        wait_all();
        check_registers();
        check_counts();
    endtask
