// Testbench procedures of the evaluator cluster: host link driver, monitors and runs.
package twe_testbench_pkg;

    import twe_pkg::*;
    import twe_bench_pkg::*;
    import twe_model_pkg::*;
    import twe_program_pkg::*;

    typedef struct {
        beat_t expected;
        beat_t mask;
        int    id;
    } expect_t;

    typedef enum { READY_ALWAYS, READY_RANDOM, READY_LOW } ready_mode_t;

class twe_bench;

    virtual twe_bench_if vif;
    twe_model   model;
    twe_program program_under_test;
    longint     core_cycles = 0;
    real        clk_period;
    real        host_period;

    function new(virtual twe_bench_if bus, real clk_period_ns, real host_period_ns);
        vif = bus;
        clk_period = clk_period_ns;
        host_period = host_period_ns;
        model = new();
        program_under_test = new();
    endfunction

    // FAILURE
    task automatic fail(string text);
        $display("BENCH FAIL %s at %0.3f ns", text, $realtime);
        $error("%s", text);
        $finish;
    endtask

    task automatic watchdog();
        #(200_000);
        fail("watchdog: the run did not finish within 200 us");
    endtask

    task automatic count_cycles();
        forever begin
            @(posedge vif.clk);
            core_cycles++;
        end
    endtask

    // HOST SEND DRIVER
    // Offers the queued request beats one at a time and holds each until it is taken.
    // Setting send_hold stops new offers, and a pending offer is withdrawn.
    beat_t  send_queue [$];
    bit     send_hold = 1'b0;
    int     send_stall_pct = 0;
    longint beats_taken = 0;

    task automatic send_driver();
        forever begin
            bit taken;
            @(posedge vif.host_clk);
            taken = vif.host_rx_valid && vif.host_rx_ready;
            if (taken) begin
                if (send_queue.size() > 0)
                    void'(send_queue.pop_front());
                beats_taken++;
            end
            if (vif.host_rx_valid && !taken && !send_hold) begin
                // keep offering
            end else if (!send_hold && send_queue.size() > 0 && !chance(send_stall_pct)) begin
                vif.host_rx_valid <= 1'b1;
                vif.host_rx_data <= send_queue[0];
            end else begin
                vif.host_rx_valid <= 1'b0;
            end
        end
    endtask

    // HOST RECEIVE MONITOR
    expect_t      expect_queue [$];
    beat_t        responses [int];
    bit [7:0]     stale_tags [$];
    bit           stale_allowed = 1'b0;
    bit           records_allowed = 1'b1;
    record_t      received [$];
    longint       hazard_beats = 0;
    ready_mode_t  ready_mode = READY_ALWAYS;
    int           ready_pct = 50;
    bit           monitors_on = 1'b0;
    int           next_id = 0;
    int           tag_offset = 0;

    task automatic receive_monitor();
        forever begin
            @(posedge vif.host_clk);
            if (vif.host_tx_valid && vif.host_tx_ready && monitors_on)
                take_beat(vif.host_tx_data);
            case (ready_mode)
                READY_ALWAYS: vif.host_tx_ready <= 1'b1;
                READY_RANDOM: vif.host_tx_ready <= chance(ready_pct);
                default:      vif.host_tx_ready <= 1'b0;
            endcase
        end
    endtask

    function automatic bit is_stale(bit [7:0] tag);
        foreach (stale_tags[i])
            if (stale_tags[i] == tag)
                return 1'b1;
        return 1'b0;
    endfunction

    task automatic take_beat(beat_t beat);
        if ($isunknown(beat))
            fail($sformatf("host_tx_data has unknown bits: %h", beat));
        if (beat[127:120] == RSP_HAZARD) begin
            if (!records_allowed && !stale_allowed)
                fail($sformatf("hazard beat after a core reset and before any run: %s", record_text(beat[63:0])));
            if (records_allowed) begin
                received.push_back(beat[63:0]);
                hazard_beats++;
            end
        end else if (beat[127:120] == RSP_DONE || beat[127:120] == RSP_REFUSED) begin
            if (expect_queue.size() > 0 && beat[103:96] == expect_queue[0].expected[103:96]) begin
                expect_t e = expect_queue.pop_front();
                if ((beat & e.mask) != (e.expected & e.mask))
                    fail($sformatf("response %0d is %h, expected %h under mask %h", e.id, beat, e.expected, e.mask));
                responses[e.id] = beat;
            end else if (stale_allowed && is_stale(beat[103:96])) begin
                // answer to a request taken before the reset reached the link
            end else begin
                fail($sformatf("response %h matches no request in flight", beat));
            end
        end else begin
            fail($sformatf("beat with unknown code %h", beat));
        end
    endtask

    // PORT CHECKS
    // No host port takes or offers a beat once a reset has had time to block the link: 3
    // host_clk cycles after host_rst_n falls, 3 clk and 3 host_clk cycles after rst_n falls.
    // Each fall is timed from the first host_clk edge that sees it, which errs on the safe side.
    int      core_reset_cycles = 0;
    bit      host_reset_seen = 1'b0;
    bit      core_reset_seen = 1'b0;
    realtime host_reset_fell;
    realtime core_reset_fell;

    task automatic host_port_checks();
        forever begin
            bit blocked;
            @(posedge vif.host_clk);
            if (!vif.host_rst_n && !host_reset_seen)
                host_reset_fell = $realtime;
            if (!vif.rst_n && !core_reset_seen)
                core_reset_fell = $realtime;
            host_reset_seen = !vif.host_rst_n;
            core_reset_seen = !vif.rst_n;
            blocked = (host_reset_seen && $realtime - host_reset_fell > 3.0 * host_period - 0.01)
                   || (core_reset_seen && $realtime - core_reset_fell > 3.0 * (clk_period + host_period) - 0.01);
            if (monitors_on) begin
                if ($isunknown({vif.host_rx_ready, vif.host_tx_valid}))
                    fail("host_rx_ready or host_tx_valid is unknown");
                if (blocked && (vif.host_rx_ready || vif.host_tx_valid))
                    fail("a host port is open while a reset holds the link");
            end
        end
    endtask

    bit nbr_ctrl_sent = 1'b0;       // an NBR_CTRL write of 1 has been sent since the last core reset
    int nbr_ack_seen_low_req = 0;

    task automatic neighbour_port_checks();
        forever begin
            @(posedge vif.clk);
            if (monitors_on) begin
                if ($isunknown({vif.nbr_stop_ack_out, vif.nbr_stop_req_out}))
                    fail("a neighbour handshake output is unknown");
                if (core_reset_cycles >= 4 && (vif.nbr_stop_ack_out || vif.nbr_stop_req_out))
                    fail("a neighbour handshake output is high during core reset");
                if (vif.nbr_stop_req_out && !nbr_ctrl_sent && vif.rst_n)
                    fail("nbr_stop_req_out rose without an NBR_CTRL write");
                if (vif.nbr_stop_ack_out && !vif.nbr_stop_req_in && nbr_ack_seen_low_req > 40)
                    fail("nbr_stop_ack_out stays high long after nbr_stop_req_in fell");
            end
            core_reset_cycles = vif.rst_n ? 0 : core_reset_cycles + 1;
            nbr_ack_seen_low_req = (vif.nbr_stop_ack_out && !vif.nbr_stop_req_in) ? nbr_ack_seen_low_req + 1 : 0;
        end
    endtask

    // Behavioural neighbour: it acknowledges this cluster's request a few cycles later.
    int neighbour_delay = 6;

    task automatic neighbour();
        forever begin
            @(posedge vif.clk);
            if (vif.nbr_stop_req_out && !vif.nbr_stop_ack_in) begin
                repeat (neighbour_delay) @(posedge vif.clk);
                vif.nbr_stop_ack_in <= vif.nbr_stop_req_out;
            end else if (!vif.nbr_stop_req_out && vif.nbr_stop_ack_in) begin
                repeat (neighbour_delay) @(posedge vif.clk);
                vif.nbr_stop_ack_in <= 1'b0;
            end
        end
    endtask

    // REQUESTS
    function automatic bit [7:0] tag_of(int id);
        return 8'(id + tag_offset);
    endfunction

    // Queues a request with the response that it must get.
    function automatic int post(beat_t request, beat_t expected, beat_t mask);
        int id = next_id++;
        request[103:96] = tag_of(id);
        expected[103:96] = tag_of(id);
        send_queue.push_back(request);
        expect_queue.push_back('{expected: expected, mask: mask, id: id});
        return id;
    endfunction

    // Queues a request whose response the model gives. Parts of the data that depend on
    // timing are left out of the comparison.
    function automatic int post_model(bit [7:0] opcode, int tile, int address, bit [63:0] data, bit busy = 1'b0);
        beat_t request = make_request(opcode, 3'(tile), 9'(address), tag_of(next_id), data);
        beat_t expected = model.request(request, busy);
        beat_t mask = RESPONSE_FIELDS;
        if (opcode == OP_RREAD && expected[127:120] == RSP_DONE) begin
            case (8'(address))
                R_STATUS, R_BIST_RESULT: mask[63:0] = '0;
                R_PERF: mask[63:32] = '0;
                default: ;
            endcase
        end
        return post(request, expected, mask);
    endfunction

    // Queues a request whose data is only read back; the status must be done.
    function automatic int post_raw(bit [7:0] opcode, int tile, int address, bit [63:0] data);
        beat_t request = make_request(opcode, 3'(tile), 9'(address), 8'h00, data);
        beat_t expected = make_response(RSP_DONE, opcode, 8'h00, 64'h0);
        beat_t mask = RESPONSE_FIELDS;
        mask[63:0] = '0;
        return post(request, expected, mask);
    endfunction

    task automatic wait_response(int id, output beat_t response);
        int waited = 0;
        while (!responses.exists(id)) begin
            @(posedge vif.host_clk);
            waited++;
            if (waited > 20000)
                fail($sformatf("no response to request %0d", id));
        end
        response = responses[id];
        responses.delete(id);
    endtask

    task automatic wait_all();
        int waited = 0;
        while (expect_queue.size() > 0 || send_queue.size() > 0) begin
            @(posedge vif.host_clk);
            waited++;
            if (waited > 40000)
                fail($sformatf("%0d responses still missing", expect_queue.size()));
        end
        responses.delete();
    endtask

    task automatic read_raw(bit [7:0] opcode, int tile, int address, output bit [63:0] data);
        beat_t response;
        int id = post_raw(opcode, tile, address, 64'h0);
        wait_response(id, response);
        data = response[63:0];
    endtask

    task automatic read_register(bit [7:0] address, output bit [63:0] data);
        read_raw(OP_RREAD, 0, address, data);
    endtask

    task automatic write_register(bit [7:0] address, bit [31:0] data, bit busy = 1'b0);
        void'(post_model(OP_RWRITE, 0, address, 64'(data), busy));
        if (address == R_NBR_CTRL && data[0])
            nbr_ctrl_sent = 1'b1;
    endtask

    // Checks the response opcode and reason of one request against a fixed expectation.
    task automatic expect_outcome(bit [7:0] opcode, int tile, int address, bit [63:0] data,
                                  bit [7:0] status, bit [63:0] reason);
        beat_t request = make_request(opcode, 3'(tile), 9'(address), 8'h00, data);
        beat_t expected = make_response(status, opcode, 8'h00, reason);
        beat_t response;
        int id = post(request, expected, RESPONSE_FIELDS);
        wait_response(id, response);
    endtask

    // RUN CONTROL
    task automatic wait_idle(int most_cycles = 60000);
        bit [63:0] status;
        longint start = core_cycles;
        do begin
            read_register(R_STATUS, status);
            if (core_cycles - start > most_cycles)
                fail("the cluster stays busy");
        end while (status[1]);
    endtask

    // After the cluster is idle, brings the model to the slot where issue stopped.
    task automatic sync_position(int most_slots = 200000);
        bit [63:0] pass, slot;
        read_register(R_PASS_COUNT, pass);
        read_register(R_NEXT_SLOT, slot);
        model.run_to(pass[15:0], slot[7:0], most_slots);
    endtask

    task automatic start_run();
        void'(post_model(OP_START, 0, 0, 64'h0));
        records_allowed = 1'b1;
        wait_all();
    endtask

    task automatic stop_run();
        void'(post_model(OP_STOP, 0, 0, 64'h0, 1'b1));
        wait_all();
    endtask

    task automatic configure(int first, int last, int next, int pass, int limit, bit [7:0] mask);
        write_register(R_START_SLOT, first);
        write_register(R_END_SLOT, last);
        write_register(R_NEXT_SLOT, next);
        write_register(R_PASS_COUNT, pass);
        write_register(R_PASS_LIMIT, limit);
        write_register(R_RUN_MASK, mask);
        wait_all();
    endtask

    // LOADS AND UNLOADS
    task automatic write_delay(int tile, int slot, bit [127:0] word);
        void'(post_model(OP_DWRLO, tile, slot, word[63:0]));
        void'(post_model(OP_DWRHI, tile, slot, word[127:64]));
    endtask

    task automatic load_program(twe_program p, bit state = 1'b1);
        longint started = core_cycles;
        for (int t = 0; t < 8; t++) begin
            for (int s = p.first_slot; s <= p.last_slot; s++) begin
                void'(post_model(OP_IWRITE, t, s, p.instr[t][s]));
                if (p.instr[t][s][I_EVAL])
                    write_delay(t, s, p.delay[t][s]);
            end
        end
        if (state)
            load_state(p);
        wait_all();
        $display("BENCH NOTE program load took %0d cycles", core_cycles - started);
    endtask

    task automatic load_state(twe_program p);
        for (int t = 0; t < 8; t++) begin
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < STATE_DEPTH; i++)
                    if (p.loaded[t][b][i])
                        void'(post_model(OP_TWRITE, t, b * 64 + i, 64'(p.state[t][b][i])));
            for (int j = 0; j < 4; j++)
                void'(post_model(OP_TWRITE, t, int'(TA_CAPTURE_EDGE0) + j, 64'(p.edges[t][j])));
            void'(post_model(OP_TWRITE, t, TA_GLITCH, 64'(p.threshold[t])));
        end
        wait_all();
    endtask

    // Reads back every entry that the model knows and every tile register.
    task automatic unload_and_compare();
        longint started = core_cycles;
        for (int t = 0; t < 8; t++) begin
            for (int b = 0; b < 4; b++)
                for (int i = 0; i < STATE_DEPTH; i++)
                    if (model.bank_known[t][b][i])
                        void'(post_model(OP_TREAD, t, b * 64 + i, 64'h0));
            for (int a = 'h100; a <= 'h105; a++)
                void'(post_model(OP_TREAD, t, a, 64'h0));
        end
        wait_all();
        $display("BENCH NOTE unload took %0d cycles", core_cycles - started);
    endtask

    // HAZARD RECORDS
    function automatic longint record_key(record_t r);
        return longint'(r[63:48]) * 256 + longint'(r[44:37]);
    endfunction

    // Waits until every record of the model has been sent, then compares the records of each
    // tile in order. With lossy set, records before keep_from may be missing.
    task automatic check_records(bit lossy = 1'b0, longint keep_from = 0);
        int waited = 0;
        int needed = 0;
        foreach (model.records[i])
            if (!lossy || record_key(model.records[i]) >= keep_from)
                needed++;
        forever begin
            int have = 0;
            foreach (received[i])
                if (!lossy || record_key(received[i]) >= keep_from)
                    have++;
            if (have >= needed)
                break;
            @(posedge vif.host_clk);
            waited++;
            if (waited > 20000)
                fail($sformatf("%0d of %0d hazard records arrived", have, needed));
        end
        repeat (200) @(posedge vif.host_clk);

        for (int t = 0; t < 8; t++) begin
            record_t want [$];
            record_t got [$];
            int j = 0;
            foreach (model.records[i])
                if (model.records[i][47:45] == t)
                    want.push_back(model.records[i]);
            foreach (received[i])
                if (received[i][47:45] == t)
                    got.push_back(received[i]);
            if (!lossy && got.size() != want.size())
                fail($sformatf("tile %0d sent %0d hazard records, the model %0d", t, got.size(), want.size()));
            foreach (got[i]) begin
                while (j < want.size() && want[j] != got[i]) begin
                    if (!lossy || record_key(want[j]) >= keep_from)
                        fail($sformatf("tile %0d record missing or out of order: %s", t, record_text(want[j])));
                    j++;
                end
                if (j >= want.size())
                    fail($sformatf("tile %0d record not in the model: %s", t, record_text(got[i])));
                j++;
            end
            if (j < want.size() && (!lossy || record_key(want[want.size() - 1]) >= keep_from))
                fail($sformatf("tile %0d record missing: %s", t, record_text(want[j])));
        end
        $display("BENCH NOTE %0d hazard records checked", received.size());
    endtask

    function automatic void clear_records();
        model.records.delete();
        received.delete();
    endfunction

    // SRAM ACCESS COUNTS
    // Every enabled cycle of every SRAM must be an access that the specification implies.
    longint hazard_count_base = 0;

    task automatic count_from_here();
        wait_all();
        clear_counts();
        model.clear_counts();
        hazard_beats = 0;
        hazard_count_base = model.hazard_count;
        sram_counting = 1'b1;
    endtask

    task automatic check_counts(bit lossy_logs = 1'b0);
        longint log_reads, log_writes;
        for (int k = 0; k < 3; k++)
            for (int i = 0; i < (k == KIND_LOG ? 2 : 8); i++)
                if (sram_instances[k][i] != 1)
                    fail($sformatf("found %0d SRAM models of kind %0d index %0d", sram_instances[k][i], k, i));
        if (sram_unknown != 0)
            fail("an SRAM model has an instance name without u_imem, u_dmem or u_log and an index");
        if (sram_x_enables != 0)
            fail($sformatf("%0d SRAM cycles with an unknown enable, address or write enable", sram_x_enables));
        for (int t = 0; t < 8; t++) begin
            if (sram_reads[KIND_IMEM][t] != model.imem_reads[t])
                fail($sformatf("instruction SRAM %0d: %0d enabled read cycles, %0d slots issued",
                               t, sram_reads[KIND_IMEM][t], model.imem_reads[t]));
            if (sram_writes[KIND_IMEM][t] != model.imem_writes[t])
                fail($sformatf("instruction SRAM %0d: %0d write cycles, %0d IWRITE", t,
                               sram_writes[KIND_IMEM][t], model.imem_writes[t]));
            if (sram_reads[KIND_DMEM][t] != model.dmem_reads[t])
                fail($sformatf("delay SRAM %0d: %0d enabled read cycles, %0d eval slots issued",
                               t, sram_reads[KIND_DMEM][t], model.dmem_reads[t]));
            if (sram_writes[KIND_DMEM][t] != model.dmem_writes[t])
                fail($sformatf("delay SRAM %0d: %0d write cycles, %0d delay words", t,
                               sram_writes[KIND_DMEM][t], model.dmem_writes[t]));
        end
        log_reads = sram_reads[KIND_LOG][0] + sram_reads[KIND_LOG][1];
        log_writes = sram_writes[KIND_LOG][0] + sram_writes[KIND_LOG][1];
        if (log_writes != longint'(model.hazard_count) - hazard_count_base)
            fail($sformatf("logs: %0d write cycles, %0d records", log_writes, longint'(model.hazard_count) - hazard_count_base));
        if (!lossy_logs && log_reads != hazard_beats)
            fail($sformatf("logs: %0d read cycles, %0d records sent", log_reads, hazard_beats));
        if (lossy_logs && (log_reads < hazard_beats || log_reads > log_writes))
            fail($sformatf("logs: %0d read cycles, %0d records sent, %0d written", log_reads, hazard_beats, log_writes));
        if (first_log_written > 0)
            fail("the first record after a reset went into log 1, not log 0");
        $display("BENCH NOTE SRAM enabled cycles match the accesses: %0d log writes, %0d log reads",
                 log_writes, log_reads);
    endtask

    // Checks HAZARD_COUNT, PERF's eval count and the run registers against the model.
    task automatic check_registers();
        void'(post_model(OP_RREAD, 0, R_HAZARD_COUNT, 64'h0));
        void'(post_model(OP_RREAD, 0, R_PERF, 64'h0));
        for (int a = R_START_SLOT; a <= R_NEXT_SLOT; a++)
            void'(post_model(OP_RREAD, 0, a, 64'h0));
        void'(post_model(OP_RREAD, 0, R_CONFIG, 64'h0));
        wait_all();
    endtask

    // Full comparison after a run has ended.
    task automatic finish_and_compare(bit lossy = 1'b0, longint keep_from = 0, bit unload = 1'b1);
        wait_idle();
        sync_position();
        check_records(lossy, keep_from);
        check_registers();
        if (unload)
            unload_and_compare();
        check_counts(lossy);
    endtask

    // RESETS
    // Each pin is low for exactly the given number of rising edges of its own clock. The
    // log that takes the next record is noted from the release on, while the synchronized
    // reset still holds the logs.
    task automatic core_reset_low(int length);
        @(posedge vif.clk);
        vif.rst_n <= 1'b0;
        repeat (length) @(posedge vif.clk);
        vif.rst_n <= 1'b1;
        first_log_written = -1;
    endtask

    task automatic host_reset_low(int length);
        @(posedge vif.host_clk);
        vif.host_rst_n <= 1'b0;
        repeat (length) @(posedge vif.host_clk);
        vif.host_rst_n <= 1'b1;
        first_log_written = -1;
    endtask

    // Forgets the requests in flight: their answers may still come until the reset reaches
    // the link, and never after it ends.
    function automatic void drop_requests();
        foreach (expect_queue[i])
            stale_tags.push_back(expect_queue[i].expected[103:96]);
        expect_queue.delete();
        send_queue.delete();
        responses.delete();
        tag_offset += 64;
        stale_allowed = 1'b1;
    endfunction

    // A reset of one or both domains in mid-traffic. The first request after it is offered
    // while the link is still held, so it is taken in the first cycle that host_rx_ready is
    // high. It goes in 7 host_clk cycles after the reset, when the link is blocked.
    task automatic reset_pulse(bit core, bit host, int length, beat_t first_request, bit has_first,
                               output int first_id);
        longint taken_before;
        realtime released;
        first_id = -1;
        send_hold = 1'b1;
        fork
            if (core)
                core_reset_low(length);
            if (host)
                host_reset_low(length);
            begin
                wait ((!core || !vif.rst_n) && (!host || !vif.host_rst_n));
                @(posedge vif.host_clk);
                drop_requests();
                if (core) begin
                    model.core_reset();
                    clear_records();
                    records_allowed = 1'b0;
                    nbr_ctrl_sent = 1'b0;
                end
                if (host)
                    model.host_reset();
                repeat (6) @(posedge vif.host_clk);
                if (has_first) begin
                    beat_t expected;
                    first_request[103:96] = tag_of(next_id);
                    expected = model.request(first_request, 1'b0);
                    first_id = post(first_request, expected, RESPONSE_FIELDS);
                end
                send_hold = 1'b0;
            end
        join
        @(posedge vif.host_clk);
        stale_allowed = 1'b0;
        stale_tags.delete();

        // host_rx_ready must rise within 19 clk and 14 host_clk cycles, and the first beat
        // must be taken at once
        released = $realtime;
        @(negedge vif.host_clk);
        taken_before = beats_taken;
        while (!vif.host_rx_ready) begin
            @(negedge vif.host_clk);
            if ($realtime - released > 19.0 * clk_period + 16.0 * host_period)
                fail("host_rx_ready stays low after the resets end");
        end
        if (has_first) begin
            if (!vif.host_rx_valid)
                fail("the first request after a reset is not on offer when host_rx_ready rises");
            @(negedge vif.host_clk);
            if (beats_taken != taken_before + 1)
                fail("the first beat after a reset is not taken when host_rx_ready rises");
        end
    endtask

    // START OF EVERY RUN
    // Both resets at once, or with host_length zero the core reset alone, which must also
    // bring up both sides of the link.
    task automatic initial_reset(int core_length = 12, int host_length = 12);
        if (host_length == 0)
            vif.host_rst_n <= 1'b1;
        fork
            begin
                repeat (core_length) @(posedge vif.clk);
                vif.rst_n <= 1'b1;
            end
            if (host_length != 0) begin
                repeat (host_length) @(posedge vif.host_clk);
                vif.host_rst_n <= 1'b1;
            end
        join
        // Log writes from a random power-up state, before the reset has
        // acted, are not the first record.
        first_log_written = -1;
        repeat (20) @(posedge vif.host_clk);
        monitors_on = 1'b1;
        void'(post_model(OP_RREAD, 0, R_CONFIG, 64'h0));
        wait_all();
        count_from_here();
    endtask

    // RUNS
    `include "twe_tb_runs.svh"
    `include "twe_tb_contention.svh"
    `include "twe_tb_link_runs.svh"

    task automatic run(string test_name);
        fork
            watchdog();
            count_cycles();
            send_driver();
            receive_monitor();
            host_port_checks();
            neighbour_port_checks();
            neighbour();
        join_none
        case (test_name)
            "workload":         run_workload(8'hFF);
            "two_tiles":        run_workload(8'h03);
            "idle":             run_idle();
            "random":           run_random(3);
            "host_stalls":      run_host_stalls();
            "resets":           run_resets();
            "neighbour":        run_neighbour();
            "log_backpressure": run_log_backpressure();
            "bist":             run_bist();
            "directed":         run_directed();
            default:            fail($sformatf("unknown test %s", test_name));
        endcase
        $display("BENCH NOTE %0d clk cycles", core_cycles);
    endtask

endclass

endpackage
