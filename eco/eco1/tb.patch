diff -ruN a/tb/twe_model_pkg.sv b/tb/twe_model_pkg.sv
--- a/tb/twe_model_pkg.sv
+++ b/tb/twe_model_pkg.sv
@@ -8,6 +8,7 @@
     typedef bit [127:0] beat_t;
 
     localparam int STATE_DEPTH = BANK_DEPTH;
+    localparam int REVISION = 1;                // counter clears from ECO 1 on
 
     // NET FIELDS
     function automatic bit [1:0] net_value(net_t n);
@@ -187,6 +188,7 @@
         bit         nbr_ctrl;
         bit [31:0]  hazard_count;
         bit [31:0]  perf_evals;
+        longint     records_written;    // records written to the logs since the core reset, cleared by nothing else
         bit         run;
 
         // Decoder
@@ -244,6 +246,7 @@
             nbr_ctrl = 1'b0;
             hazard_count = '0;
             perf_evals = '0;
+            records_written = 0;
             run = 1'b0;
             held_valid = 1'b0;
             issued = 0;
@@ -321,7 +324,7 @@
         function bit refused_while_busy(bit [7:0] opcode, bit [8:0] cfg_address, bit [7:0] address);
             case (opcode)
                 OP_IWRITE, OP_DWRLO, OP_DWRHI, OP_TWRITE, OP_START: return 1'b1;
-                OP_RWRITE: return address != R_NBR_CTRL;
+                OP_RWRITE: return address != R_NBR_CTRL && address != R_HAZARD_COUNT && address != R_PERF;
                 OP_TREAD: return cfg_address < 9'h100;
                 default: return 1'b0;
             endcase
@@ -371,6 +374,8 @@
                 R_PASS_COUNT: pass_count = data[15:0];
                 R_NEXT_SLOT: next_slot = data[7:0];
                 R_NBR_CTRL: nbr_ctrl = data[0];
+                R_HAZARD_COUNT: hazard_count = '0;
+                R_PERF: perf_evals = '0;
                 default: ;
             endcase
         endfunction
@@ -378,7 +383,7 @@
         // STATUS, BIST_RESULT and PERF's cycle count depend on timing; the testbench masks them.
         function bit [63:0] register_read(bit [7:0] address);
             case (address)
-                R_CONFIG: return 64'({4'd8, 8'(STATE_DEPTH)});
+                R_CONFIG: return 64'({4'(REVISION), 4'd8, 8'(STATE_DEPTH)});
                 R_START_SLOT: return 64'(start_slot);
                 R_END_SLOT: return 64'(end_slot);
                 R_RUN_MASK: return 64'(run_mask);
@@ -428,6 +433,7 @@
                     if (kind != 0) begin
                         records.push_back(make_record(pass_count, 3'(t), slot, instr[t][24:19], kind, result[t]));
                         hazard_count++;
+                        records_written++;
                     end
                 end
             end
diff -ruN a/tb/twe_tb_clear_runs.svh b/tb/twe_tb_clear_runs.svh
--- a/tb/twe_tb_clear_runs.svh
+++ b/tb/twe_tb_clear_runs.svh
@@ -0,0 +1,543 @@
+// Counter clears of revision 1, included in the testbench class.
+
+    // COUNTER CLEARS
+    task automatic run_counter_clears();
+        initial_reset();
+        check_revision();
+        measure_phase_repeat();
+        idle_clears();
+        make_clear_program();
+        load_program(program_under_test);
+        perf_clears_under_hazards();
+        hazard_clears_under_issue();
+        host_reset_keeps_counts();
+        hazard_edges(1'b0);
+        steady_clears();
+        perf_carry();
+        core_reset_clears();
+        hazard_carry();
+    endtask
+
+    task automatic check_revision();
+        bit [63:0] config_word;
+        read_register(R_CONFIG, config_word);
+        if (config_word[15:12] != 4'd1)
+            fail($sformatf("CONFIG %h gives revision %0d, the counter clears need revision 1", config_word[15:0], config_word[15:12]));
+    endtask
+
+    // PROGRAM
+    // Every tile evaluates each of slots 0 to 15 from nets loaded in bank 1, so a free
+    // run issues exactly eight evaluations a cycle. Only slot 0 checks capture. Its
+    // window [1000, 1010] holds capture edge 0 while hazards are on, one record a tile
+    // a pass.
+    task automatic make_clear_program();
+        int pin_delay [4] = '{1, 3, 2, 4};
+        int none [4] = '{0, 0, 0, 0};
+        bit [15:0] truth [4] = '{16'h8888, 16'h6666, 16'hFEFE, 16'h1717};
+        directed_program(0, 15);
+        for (int t = 0; t < 8; t++) begin
+            program_under_test.set_net(t, 1, 0, make_net(V_ONE, 11'd1000, 11'd1010));
+            program_under_test.set_net(t, 1, 1, make_net(V_ZERO, 11'(20 + t), 11'(60 + t)));
+            program_under_test.set_net(t, 1, 2, make_net(V_ONE, 11'(100 + 3 * t), 11'(140 + t)));
+            program_under_test.set_net(t, 1, 3, make_net(V_X, 11'(200 + t), 11'(230 + t)));
+            program_under_test.edges[t][0] = 11'd1005;
+            program_under_test.instr[t][0] = gate(16'hAAAA, 1, 64, 64, 64, 64, 1'b1, 1'b0);
+            program_under_test.delay[t][0] = uniform_delay(none);
+            for (int s = 1; s < 16; s++) begin
+                program_under_test.instr[t][s] = gate(truth[s % 4], 1 + s, 64 + (s + t) % 4, 64 + (s + t + 1) % 4,
+                                                      64 + (s + 2) % 4, 64 + (t + 3) % 4, 1'b0, 1'b0);
+                program_under_test.delay[t][s] = uniform_delay(pin_delay);
+            end
+        end
+    endtask
+
+    // Capture edge 0 inside slot 0's window, or beyond every window
+    task automatic hazard_edges(bit on);
+        for (int t = 0; t < 8; t++)
+            void'(post_model(OP_TWRITE, t, TA_CAPTURE_EDGE0, on ? 64'd1005 : 64'd2047));
+        wait_all();
+    endtask
+
+    // POSITIONS AND COUNTS
+    // Slots issued since pass 0 slot 0, read while nothing issues
+    task automatic read_issued(output longint issued);
+        bit [63:0] pass, slot;
+        read_register(R_PASS_COUNT, pass);
+        read_register(R_NEXT_SLOT, slot);
+        issued = longint'(pass[15:0]) * 16 + longint'(slot[7:0]);
+    endtask
+
+    task automatic hold_issue();
+        @(posedge vif.clk);
+        vif.nbr_stop_req_in <= 1'b1;
+        wait_ack(1'b1, 300);
+    endtask
+
+    task automatic release_issue();
+        @(posedge vif.clk);
+        vif.nbr_stop_req_in <= 1'b0;
+        wait_ack(1'b0, 60);
+    endtask
+
+    // Brings the model to the position where the neighbour holds the cluster
+    task automatic sync_held();
+        sync_position();
+        model.run = 1'b1;
+    endtask
+
+    // The model cannot place a clear that lands among issuing slots. Once a test has
+    // checked the counts, the model takes them over.
+    task automatic adopt_counts();
+        bit [63:0] hazards, perf;
+        read_register(R_HAZARD_COUNT, hazards);
+        read_register(R_PERF, perf);
+        model.hazard_count = hazards[31:0];
+        model.perf_evals = perf[31:0];
+    endtask
+
+    // IDLE CLEARS
+    // With the run command clear no event is counted, so both counts read zero after a
+    // clear, whatever the write data.
+    task automatic idle_clears();
+        bit [63:0] perf, hazards;
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'hFFFF_FFFF));
+        void'(post_model(OP_RWRITE, 0, R_HAZARD_COUNT, 64'h0001_0001));
+        wait_all();
+        read_register(R_PERF, perf);
+        read_register(R_HAZARD_COUNT, hazards);
+        if (perf != 0 || hazards != 0)
+            fail($sformatf("PERF %h and HAZARD_COUNT %h after clears on an idle cluster", perf, hazards));
+    endtask
+
+    // PERF CLEARS WHILE HAZARDS ARE COUNTED
+    // Records are written to the logs in half of the cycles, so most PERF clears meet one.
+    // HAZARD_COUNT is never cleared here and must match the model at the end. The last
+    // clear is done while the neighbour holds issue, so the eval count is exact too.
+    task automatic perf_clears_under_hazards();
+        configure(0, 15, 0, 0, 24, 8'hFF);
+        start_run();
+        for (int n = 0; n < 4; n++) begin
+            repeat (between(9, 31)) @(posedge vif.clk);
+            void'(post_model(OP_RWRITE, 0, R_PERF, 64'(n), 1'b1));
+        end
+        wait_all();
+        hold_issue();
+        sync_held();
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'h0, 1'b1));
+        wait_all();
+        release_issue();
+        finish_and_compare(1'b0, 0, 1'b0);
+        clear_records();
+    endtask
+
+    // HAZARD_COUNT CLEARS WHILE SLOTS ISSUE
+    // PERF is never cleared here and must match the model at the end. After the last
+    // clear, HAZARD_COUNT holds at least the records of the slots issued after a hold that
+    // follows it, and at most the records of the run.
+    task automatic hazard_clears_under_issue();
+        longint run_start_records, hold_records;
+        bit [63:0] hazards;
+        configure(0, 15, 0, 0, 24, 8'hFF);
+        run_start_records = model.records_written;
+        start_run();
+        for (int n = 0; n < 3; n++) begin
+            repeat (between(9, 31)) @(posedge vif.clk);
+            void'(post_model(OP_RWRITE, 0, R_HAZARD_COUNT, 64'(n), 1'b1));
+        end
+        wait_all();
+        hold_issue();
+        sync_held();
+        hold_records = model.records_written;
+        release_issue();
+        wait_idle();
+        sync_position();
+        check_records();
+        read_register(R_HAZARD_COUNT, hazards);
+        if (longint'(hazards[31:0]) < model.records_written - hold_records
+                || longint'(hazards[31:0]) > model.records_written - run_start_records)
+            fail($sformatf("HAZARD_COUNT %0d after a clear in a run of %0d records, %0d of them after the clear",
+                           hazards[31:0], model.records_written - run_start_records, model.records_written - hold_records));
+        model.hazard_count = hazards[31:0];
+        check_registers();
+        check_counts();
+        clear_records();
+    endtask
+
+    // HOST RESET IN MID-COUNT
+    // The counts run on through the host reset and match the model when the run ends.
+    task automatic host_reset_keeps_counts();
+        int first_id;
+        bit [63:0] value;
+        longint keep_from;
+        configure(0, 15, 0, 0, 40, 8'hFF);
+        start_run();
+        repeat (120) @(posedge vif.clk);
+        reset_pulse(1'b0, 1'b1, 8, make_request(OP_RREAD, 0, R_CONFIG, 0, 0), 1'b1, first_id);
+        read_register(R_PASS_COUNT, value);
+        keep_from = longint'(value[15:0] + 1) * 256;
+        finish_and_compare(1'b1, keep_from, 1'b0);
+        clear_records();
+    endtask
+
+    // CLEARS IN A STEADY RUN
+    // Every tile issues each cycle, so after a PERF clear the eval count is exactly eight
+    // times the run-cycle count, and the run-cycle count is at most the cycles elapsed
+    // since the clear was sent. The reads follow the clear back to back.
+    task automatic steady_clears();
+        int ids [4];
+        beat_t response;
+        bit [63:0] previous, later;
+        longint sent;
+        configure(0, 15, 0, 0, 0, 8'hFF);
+        start_run();
+        repeat (60) @(posedge vif.clk);
+        sent = core_cycles;
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'h0, 1'b1));
+        for (int n = 0; n < 4; n++)
+            ids[n] = post_raw(OP_RREAD, 0, R_PERF, 64'h0);
+        for (int n = 0; n < 4; n++) begin
+            bit [63:0] perf;
+            wait_response(ids[n], response);
+            perf = response[63:0];
+            if (n == 0)
+                $display("BENCH NOTE first PERF read after a clear in a steady run: %0d cycles, %0d evaluations",
+                         perf[63:32], perf[31:0]);
+            if (longint'(perf[31:0]) != 8 * longint'(perf[63:32]))
+                fail($sformatf("PERF read %0d after a clear in a steady run: %0d evaluations in %0d cycles",
+                               n, perf[31:0], perf[63:32]));
+            if (longint'(perf[63:32]) > core_cycles - sent)
+                fail($sformatf("PERF read %0d counts %0d cycles, %0d cycles after the clear was sent",
+                               n, perf[63:32], core_cycles - sent));
+            if (n > 0 && perf[63:32] <= previous[63:32])
+                fail($sformatf("PERF read %0d counts %0d cycles, no more than the read before it", n, perf[63:32]));
+            previous = perf;
+        end
+
+        // Held by the neighbour, the run command stays set and nothing issues
+        hold_issue();
+        sent = core_cycles;
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'h0, 1'b1));
+        ids[0] = post_raw(OP_RREAD, 0, R_PERF, 64'h0);
+        wait_response(ids[0], response);
+        previous = response[63:0];
+        repeat (40) @(posedge vif.clk);
+        read_register(R_PERF, later);
+        if (previous[31:0] != 0 || later[31:0] != 0)
+            fail($sformatf("PERF counts %0d and %0d evaluations after a clear while the neighbour holds issue",
+                           previous[31:0], later[31:0]));
+        if (later[63:32] < previous[63:32] + 40 || longint'(later[63:32]) > core_cycles - sent)
+            fail($sformatf("PERF counts %0d and then %0d run cycles while held, %0d cycles after the clear was sent",
+                           previous[63:32], later[63:32], core_cycles - sent));
+        wait_all();
+        release_issue();
+    endtask
+
+    // CLOCK PHASES
+    // A clear crosses from the host clock in a number of clk cycles that depends on the
+    // phase of the two clocks at the edge where it is sent, so the carry tests send every
+    // clear that they aim at phase 0, where core_cycles is a multiple of phase_cycles. The
+    // phases repeat after the fewest clk cycles that span a whole number of host_clk
+    // cycles. That count is taken from the simulated edges because the simulator rounds
+    // each half period to its precision (a clk period of 1.111 ns runs as 1.112 ns at
+    // 1 ps). The tests wait for its first multiple from 200 cycles on, which leaves room
+    // for a register read between two probes.
+    int phase_cycles = 200;         // a multiple of the phase repeat
+
+    function automatic longint common_divisor(longint a, longint b);
+        while (b != 0) begin
+            longint rest = a % b;
+            a = b;
+            b = rest;
+        end
+        return a;
+    endfunction
+
+    task automatic measure_phase_repeat();
+        realtime last_edge;
+        longint clk_fs, host_fs, repeat_cycles;
+        @(posedge vif.clk);
+        last_edge = $realtime;
+        @(posedge vif.clk);
+        clk_fs = longint'(($realtime - last_edge) * 1.0e6);
+        @(posedge vif.host_clk);
+        last_edge = $realtime;
+        @(posedge vif.host_clk);
+        host_fs = longint'(($realtime - last_edge) * 1.0e6);
+        repeat_cycles = host_fs / common_divisor(clk_fs, host_fs);
+        phase_cycles = int'(repeat_cycles * ((200 + repeat_cycles - 1) / repeat_cycles));
+        $display("BENCH NOTE clock phases repeat every %0d clk cycles, aimed clears wait for %0d",
+                 repeat_cycles, phase_cycles);
+
+        // The run-cycle carry test fits five repeats into a climb of 65,537 cycles
+        if (phase_cycles > 8192)
+            fail($sformatf("clk %0d fs and host_clk %0d fs repeat their phases only every %0d clk cycles: no clear can be aimed",
+                           clk_fs, host_fs, repeat_cycles));
+    endtask
+
+    task automatic wait_phase(int phase);
+        do
+            @(posedge vif.clk);
+        while (core_cycles % phase_cycles != phase);
+    endtask
+
+    // Releases issue lead cycles before phase 0 and sends the clear at phase 0
+    task automatic release_and_clear(int lead, bit [7:0] address);
+        wait_phase((phase_cycles - lead % phase_cycles) % phase_cycles);
+        vif.nbr_stop_req_in <= 1'b0;
+        repeat (lead) @(posedge vif.clk);
+        void'(post_model(OP_RWRITE, 0, address, 64'h0, 1'b1));
+    endtask
+
+    // CARRY BETWEEN THE HALVES
+    // The eval count rises by eight a slot, and its low half carries into the upper half
+    // in the slot that takes it past 0xFFF8. A clear sent at phase 0 a fixed number of
+    // cycles after the neighbour releases issue lands in the same slot. A first clear
+    // measures that slot while the count climbs to near the carry, and a second one is
+    // placed in the cycle after the carrying slot, while the carry is in flight. The slot
+    // of each clear follows from the slots issued and the evaluations counted after it.
+    task automatic perf_carry();
+        int lead_first = 8;
+        longint held, climbed, after, finished, landed_first, landed, steps;
+        bit [63:0] perf;
+
+        hold_issue();
+        wait_all();
+        read_issued(held);
+        release_and_clear(lead_first, R_PERF);
+        repeat (8192 - 150) @(posedge vif.clk);
+        hold_issue();
+        wait_all();
+        read_issued(climbed);
+        read_register(R_PERF, perf);
+        landed_first = climbed - held - longint'(perf[31:0] / 8);
+        steps = (65536 - longint'(perf[31:0])) / 8;
+        if (perf[2:0] != 0 || landed_first < 1 || steps < 20 || steps > 400)
+            fail($sformatf("PERF %0d with the first clear in slot %0d of %0d since the release: no carry can be placed",
+                           perf[31:0], landed_first, climbed - held));
+
+        release_and_clear(lead_first + int'(steps + 1 - landed_first), R_PERF);
+        repeat (int'(steps) + 100) @(posedge vif.clk);
+        hold_issue();
+        wait_all();
+        read_issued(after);
+        read_register(R_PERF, perf);
+        if (perf[31:0] >= 65536)
+            fail($sformatf("PERF counts %0d evaluations after a clear in the carry cycle: the carry reached the cleared count",
+                           perf[31:0]));
+        landed = after - climbed - longint'(perf[31:0] / 8);
+        if (landed != steps + 1 || perf[2:0] != 0)
+            fail($sformatf("PERF counts %0d evaluations after the clear meant for the carry cycle (slot %0d since the release), %0d slots issued",
+                           perf[31:0], steps + 1, after - climbed));
+        $display("BENCH NOTE PERF cleared in the cycle after slot %0d took the eval count from %0d past 0xFFFF",
+                 steps, 65536 - 8 * steps);
+
+        release_issue();
+        stop_run();
+        wait_idle();
+        sync_position();
+        read_issued(finished);
+        read_register(R_PERF, perf);
+        if (longint'(perf[31:0]) != 8 * (finished - climbed - steps - 1))
+            fail($sformatf("PERF counts %0d evaluations at the end, %0d slots issued after the clear",
+                           perf[31:0], finished - climbed - steps - 1));
+        adopt_counts();
+        check_registers();
+    endtask
+
+    // CORE RESETS
+    // A core reset in mid-count clears both registers. A clear as the first request after
+    // a core reset is done, and the counts then follow the next run exactly.
+    task automatic core_reset_clears();
+        int first_id;
+        bit [63:0] perf, hazards;
+        hazard_edges(1'b1);
+        configure(0, 15, 0, 0, 0, 8'hFF);
+        start_run();
+        repeat (150) @(posedge vif.clk);
+        read_register(R_PERF, perf);
+        read_register(R_HAZARD_COUNT, hazards);
+        if (perf[31:0] == 0 || hazards[31:0] == 0)
+            fail($sformatf("PERF %h and HAZARD_COUNT %h before the core reset: nothing counted", perf, hazards));
+        reset_pulse(1'b1, 1'b0, 8, make_request(OP_RREAD, 0, R_PERF, 0, 0), 1'b1, first_id);
+        void'(post_model(OP_RREAD, 0, R_HAZARD_COUNT, 64'h0));
+        wait_all();
+        count_from_here();
+
+        for (int address = 0; address < 2; address++) begin
+            load_state(program_under_test);
+            configure(0, 15, 0, 0, 0, 8'hFF);
+            start_run();
+            repeat (150) @(posedge vif.clk);
+            reset_pulse(1'b1, 1'b0, 8, make_request(OP_RWRITE, 0, address ? R_HAZARD_COUNT : R_PERF, 0, 64'hFFFF), 1'b1, first_id);
+            wait_all();
+            check_registers();
+            count_from_here();
+        end
+        load_state(program_under_test);
+        configure(0, 15, 0, 0, 3, 8'hFF);
+        start_run();
+        finish_and_compare(1'b0, 0, 1'b0);
+        clear_records();
+    endtask
+
+    // CARRY OF THE HAZARD COUNT
+    // Slots 0 and 8 check capture in every tile, so a free run writes exactly one record a
+    // cycle. After a release from the neighbour with empty logs, record n is written in
+    // cycle R + W + f + n - 1, where R is the release, W a fixed latency and f the slots
+    // before the next checking one. A clear sent at a fixed clock phase is executed a fixed
+    // number of cycles after it is sent, so the records up to and including its cycle are
+    // lead - f + K for a lead measured from the release and a constant K. A first clear at
+    // a low count gives K, and a second one after a climb to near 0xFFFF is placed in the
+    // cycle after the record that wraps the low half, while its carry is in flight.
+    task automatic wait_until(longint cycle);
+        while (core_cycles < cycle)
+            @(posedge vif.clk);
+    endtask
+
+    task automatic wait_records();
+        int waited = 0;
+        while (received.size() < model.records.size()) begin
+            @(posedge vif.host_clk);
+            waited++;
+            if (waited > 20000)
+                fail($sformatf("%0d of %0d hazard records arrived while issue is held", received.size(), model.records.size()));
+        end
+        repeat (20) @(posedge vif.host_clk);
+    endtask
+
+    // Holds issue after a burst and returns the records of the burst, the records up to the
+    // cycle of its clear and the count after it.
+    task automatic hold_and_count(int burst, longint records_before, output longint burst_records,
+                                  output longint up_to_clear, output longint count);
+        bit [63:0] hazards;
+        repeat (burst) @(posedge vif.clk);
+        hold_issue();
+        wait_all();
+        sync_held();
+        wait_records();
+        read_register(R_HAZARD_COUNT, hazards);
+        count = longint'(hazards[31:0]);
+        burst_records = model.records_written - records_before;
+        up_to_clear = burst_records - count;
+    endtask
+
+    task automatic hazard_carry();
+        int lead_first = 40;
+        int lead;
+        int none [4] = '{0, 0, 0, 0};
+        longint position, records_before, burst_records, up_to_clear, count, offset, to_wrap;
+        bit [63:0] hazards;
+
+        // Slot 8 checks as slot 0 does
+        for (int t = 0; t < 8; t++) begin
+            void'(post_model(OP_IWRITE, t, 8, gate(16'hAAAA, 9, 64, 64, 64, 64, 1'b1, 1'b0)));
+            write_delay(t, 8, uniform_delay(none));
+        end
+        configure(0, 15, 0, 0, 0, 8'hFF);
+        hold_issue();
+        start_run();
+        sync_held();
+
+        // First clear at a low count
+        read_issued(position);
+        records_before = model.records_written;
+        release_and_clear(lead_first, R_HAZARD_COUNT);
+        hold_and_count(150, records_before, burst_records, up_to_clear, count);
+        offset = up_to_clear - lead_first + (8 - position % 8) % 8;
+        if (up_to_clear < 1 || count < 1)
+            fail($sformatf("HAZARD_COUNT %0d after the first clear, %0d records since the release: no carry can be placed",
+                           count, burst_records));
+
+        perf_cycle_carry();
+
+        // Climb to near the carry
+        forever begin
+            read_register(R_HAZARD_COUNT, hazards);
+            if (hazards[31:0] >= 32'h10000 - 300)
+                break;
+            if (hazards[31:0] < 32'h10000 - 2500)
+                repeat (1000) @(posedge vif.clk);
+        end
+        hold_issue();
+        wait_all();
+        sync_held();
+        wait_records();
+        read_register(R_HAZARD_COUNT, hazards);
+        to_wrap = 65536 - longint'(hazards[31:0]);
+        read_issued(position);
+        lead = int'(to_wrap + 1 + (8 - position % 8) % 8 - offset);
+        if (to_wrap < 1 || lead < 8 || lead > 600)
+            fail($sformatf("HAZARD_COUNT %0d when held near the carry: the clear needs a lead of %0d cycles",
+                           hazards[31:0], lead));
+
+        // Clear while the carry is in flight
+        records_before = model.records_written;
+        release_and_clear(lead, R_HAZARD_COUNT);
+        hold_and_count(100, records_before, burst_records, up_to_clear, count);
+        if (count >= 65536 || count > burst_records)
+            fail($sformatf("HAZARD_COUNT %0d after a clear in the carry cycle, %0d records since the release: the carry reached the cleared count",
+                           count, burst_records));
+        if (up_to_clear != to_wrap + 1)
+            fail($sformatf("HAZARD_COUNT %0d after the clear meant for the cycle after record %0d, %0d records since the release",
+                           count, to_wrap, burst_records));
+        $display("BENCH NOTE HAZARD_COUNT cleared %0d cycle after record %0d since the release took the count from 0xFFFF to 0x10000",
+                 up_to_clear - to_wrap, to_wrap);
+
+        release_issue();
+        stop_run();
+        wait_idle();
+        sync_position();
+        check_records();
+        adopt_counts();
+        check_registers();
+        check_counts();
+    endtask
+
+    // CARRY OF THE RUN-CYCLE COUNT
+    // The run command stays set through the climb of the hazard count, so PERF's run-cycle
+    // count rises by one every cycle. It is cleared at a known cycle, and a second clear is
+    // sent about 65,537 cycles later. A read is executed a few cycles apart from a write sent
+    // at the same clock phase, and a read sent at the same phase after each clear measures
+    // that skew.
+    // Probe reads sent at the phases of the candidate clears then tell where each would land.
+    task automatic perf_cycle_carry();
+        int candidates [3] = '{0, -1, 1};
+        longint cleared, sent, probe, landed, skew;
+        bit found = 1'b0;
+        bit [63:0] perf;
+
+        wait_phase(0);
+        cleared = core_cycles;
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'h0, 1'b1));
+        wait_until(cleared + phase_cycles);
+        read_register(R_PERF, perf);
+        skew = longint'(perf[63:32]) - (phase_cycles - 1);
+        if (skew < -4 || skew > 4 || perf[31:0] != 0)
+            fail($sformatf("PERF counts %0d run cycles and %0d evaluations %0d cycles after a clear while held",
+                           perf[63:32], perf[31:0], phase_cycles));
+        release_issue();
+
+        for (int i = 0; i < 3 && !found; i++) begin
+            sent = cleared + 65537 + candidates[i];
+            probe = sent - phase_cycles * (4 - i);
+            wait_until(probe);
+            read_register(R_PERF, perf);
+            landed = longint'(perf[63:32]) + 1 + phase_cycles * (4 - i) - skew - 65536;
+            found = landed == 1;
+        end
+        if (!found)
+            fail($sformatf("no clear sent near cycle %0d lands while the run-cycle carry is in flight", cleared + 65537));
+
+        wait_until(sent);
+        void'(post_model(OP_RWRITE, 0, R_PERF, 64'h0, 1'b1));
+        wait_until(sent + phase_cycles);
+        read_register(R_PERF, perf);
+        if (perf[63:32] >= 65536)
+            fail($sformatf("PERF counts %0d run cycles after a clear in the carry cycle: the carry reached the cleared count",
+                           perf[63:32]));
+        if (longint'(perf[63:32]) != phase_cycles - 1 + skew)
+            fail($sformatf("PERF counts %0d run cycles %0d cycles after the clear meant for the carry cycle, %0d after the first clear",
+                           perf[63:32], phase_cycles, phase_cycles - 1 + skew));
+        $display("BENCH NOTE PERF cleared %0d cycle after the run-cycle count passed 0xFFFF, sent %0d cycles after the first clear",
+                 landed, sent - cleared);
+    endtask
diff -ruN a/tb/twe_testbench_pkg.sv b/tb/twe_testbench_pkg.sv
--- a/tb/twe_testbench_pkg.sv
+++ b/tb/twe_testbench_pkg.sv
@@ -455,7 +455,7 @@
         clear_counts();
         model.clear_counts();
         hazard_beats = 0;
-        hazard_count_base = model.hazard_count;
+        hazard_count_base = model.records_written;
         sram_counting = 1'b1;
     endtask
 
@@ -485,8 +485,8 @@
         end
         log_reads = sram_reads[KIND_LOG][0] + sram_reads[KIND_LOG][1];
         log_writes = sram_writes[KIND_LOG][0] + sram_writes[KIND_LOG][1];
-        if (log_writes != longint'(model.hazard_count) - hazard_count_base)
-            fail($sformatf("logs: %0d write cycles, %0d records", log_writes, longint'(model.hazard_count) - hazard_count_base));
+        if (log_writes != model.records_written - hazard_count_base)
+            fail($sformatf("logs: %0d write cycles, %0d records", log_writes, model.records_written - hazard_count_base));
         if (!lossy_logs && log_reads != hazard_beats)
             fail($sformatf("logs: %0d read cycles, %0d records sent", log_reads, hazard_beats));
         if (lossy_logs && (log_reads < hazard_beats || log_reads > log_writes))
@@ -639,6 +639,7 @@
     `include "twe_tb_runs.svh"
     `include "twe_tb_contention.svh"
     `include "twe_tb_link_runs.svh"
+    `include "twe_tb_clear_runs.svh"
 
     task automatic run(string test_name);
         fork
@@ -661,6 +662,7 @@
             "log_backpressure": run_log_backpressure();
             "bist":             run_bist();
             "directed":         run_directed();
+            "counter_clears":   run_counter_clears();
             default:            fail($sformatf("unknown test %s", test_name));
         endcase
         $display("BENCH NOTE %0d clk cycles", core_cycles);
