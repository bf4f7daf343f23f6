// Requests that meet on one resource, included in the testbench class.

    // START WHILE A NEIGHBOUR HOLDS THE CLUSTER
    // START is done and sets the run command, but nothing issues until the request falls.
    task automatic directed_start_while_held();
        program_settings_t settings = default_settings();
        bit [63:0] status, perf_first, perf_second;
        settings.index_span = 8;
        program_under_test.make_random(180, 191, 8'hFF, settings);
        load_program(program_under_test);
        configure(180, 191, 180, 0, 3, 8'hFF);

        vif.nbr_stop_req_in <= 1'b1;
        wait_ack(1'b1, 200);
        start_run();
        read_register(R_PERF, perf_first);
        repeat (40) @(posedge vif.clk);
        read_register(R_STATUS, status);
        read_register(R_PERF, perf_second);
        if (!status[0] || !status[2])
            fail($sformatf("STATUS %h after START while the neighbour holds the cluster", status));
        if (perf_second[31:0] != perf_first[31:0])
            fail("slots issued after START while the neighbour held the cluster");

        vif.nbr_stop_req_in <= 1'b0;
        wait_ack(1'b0, 40);
        finish_and_compare();
        clear_records();
    endtask

    // REQUESTS AGAINST A RUNNING CLUSTER
    // Tile registers are read while check-flagged slots use them, and every write that
    // the cluster refuses aims at a value that would change the records or the run.
    task automatic directed_requests_in_run();
        program_settings_t settings = default_settings();
        settings.index_span = 8;
        settings.capture_pct = 60;
        settings.glitch_pct = 60;
        program_under_test.make_random(120, 135, 8'hFF, settings);
        load_program(program_under_test);
        configure(120, 135, 120, 0, 0, 8'hFF);
        start_run();

        for (int t = 0; t < 8; t++) begin
            for (int a = 'h100; a <= 'h104; a++)
                void'(post_model(OP_TREAD, t, a, 64'h0, 1'b1));
            void'(post_model(OP_TWRITE, t, 'h100, 64'd1000, 1'b1));
            void'(post_model(OP_TWRITE, t, 'h104, 64'd0, 1'b1));
        end
        void'(post_model(OP_IWRITE, 3, 124, 64'h0, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_START_SLOT, 64'd121, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_END_SLOT, 64'd130, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_RUN_MASK, 64'h0F, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_PASS_LIMIT, 64'd2, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_PASS_COUNT, 64'd500, 1'b1));
        void'(post_model(OP_RWRITE, 0, R_NEXT_SLOT, 64'd125, 1'b1));
        for (int a = R_START_SLOT; a <= R_PASS_LIMIT; a++)
            void'(post_model(OP_RREAD, 0, a, 64'h0, 1'b1));
        wait_all();

        stop_run();
        finish_and_compare();
        clear_records();
    endtask

    // STATE WRITES RIGHT AFTER STOP
    // Tile 1 writes bank 0 entry 20 in every slot, and tile 0 imports that result into
    // bank 2 entry 20 and writes its own into bank 0 entry 21. Writes and reads of those
    // entries follow STOP back to back. The first are refused while slots are in flight,
    // and each read that is done must return the last write done before it, which a
    // late pipeline write would have replaced.
    task automatic directed_writes_after_stop();
        int none [4] = '{5, 5, 5, 5};
        int target_tile [3] = '{0, 1, 0};
        int target_address [3] = '{2 * 64 + 20, 20, 21};
        bit written [3] = '{1'b0, 1'b0, 1'b0};
        bit [23:0] last_write [3];
        bit [23:0] first_read [3];
        bit read_before [3] = '{1'b0, 1'b0, 1'b0};
        int ids [24];
        int refused = 0;
        beat_t mask = RESPONSE_FIELDS;
        beat_t response;

        directed_program(140, 147);
        program_under_test.set_net(0, 1, 0, make_net(V_ONE, 100, 120));
        program_under_test.set_net(1, 1, 0, make_net(V_ZERO, 200, 230));
        for (int s = 140; s <= 147; s++) begin
            program_under_test.instr[1][s] = gate(16'hAAAA, 20, 64, 64, 64, 64, 1'b0, 1'b0);
            program_under_test.instr[0][s] = gate(16'hAAAA, 21, 64, 64, 64, 64, 1'b0, 1'b0);
            program_under_test.instr[0][s][58:57] = 2'd2;
            program_under_test.instr[0][s][61:59] = 3'd1;
            program_under_test.delay[0][s] = uniform_delay(none);
            program_under_test.delay[1][s] = uniform_delay(none);
        end
        load_program(program_under_test);
        configure(140, 147, 140, 0, 0, 8'h03);
        start_run();
        repeat (between(20, 40)) @(posedge vif.clk);

        // Done or refused are both answers here
        mask[127:120] = '0;
        mask[63:0] = '0;
        void'(post_model(OP_STOP, 0, 0, 64'h0, 1'b1));
        for (int n = 0; n < 12; n++) begin
            int k = n % 3;
            bit [63:0] data = 64'(make_net(V_X, 11'(1200 + n), 11'(1300 + n)));
            ids[2 * n] = post(make_request(OP_TWRITE, 3'(target_tile[k]), 9'(target_address[k]), 8'h00, data),
                              make_response(RSP_DONE, OP_TWRITE, 8'h00, 64'h0), mask);
            ids[2 * n + 1] = post(make_request(OP_TREAD, 3'(target_tile[k]), 9'(target_address[k]), 8'h00, 64'h0),
                                  make_response(RSP_DONE, OP_TREAD, 8'h00, 64'h0), mask);
        end

        for (int n = 0; n < 24; n++) begin
            int k = (n / 2) % 3;
            wait_response(ids[n], response);
            if (response[127:120] != RSP_DONE) begin
                if (response[63:0] != 64'(ERR_BUSY))
                    fail($sformatf("state access %0d after STOP answered %h", n, response));
                refused++;
            end else if (n % 2 == 0) begin
                written[k] = 1'b1;
                last_write[k] = make_net(V_X, 11'(1200 + n / 2), 11'(1300 + n / 2));
            end else if (written[k]) begin
                if (response[23:0] != last_write[k])
                    fail($sformatf("tile %0d address %h reads %h after the write of %h",
                                   target_tile[k], target_address[k], response[23:0], last_write[k]));
            end else if (!read_before[k]) begin
                read_before[k] = 1'b1;
                first_read[k] = response[23:0];
            end
        end
        wait_all();

        // A read done before any write must give the pipeline's last result
        wait_idle();
        sync_position();
        for (int k = 0; k < 3; k++) begin
            if (read_before[k])
                if (first_read[k] != model.tile_read(3'(target_tile[k]), 9'(target_address[k])))
                    fail($sformatf("tile %0d address %h read %h before the writes, the model holds %h", target_tile[k],
                                   target_address[k], first_read[k], model.tile_read(3'(target_tile[k]), 9'(target_address[k]))));
            if (!written[k])
                fail($sformatf("every state write to tile %0d address %h was refused", target_tile[k], target_address[k]));
            model.tile_write(3'(target_tile[k]), 9'(target_address[k]), last_write[k]);
            void'(post_model(OP_TREAD, target_tile[k], target_address[k], 64'h0));
        end
        wait_all();
        if (refused == 0)
            fail("no state access after STOP met the slots in flight");
        $display("BENCH NOTE %0d state accesses refused after STOP", refused);
        clear_records();
    endtask

    // BIST BEHIND RECORDS IN THE LOGS
    // The host takes nothing while a run fills the logs and BIST_CTRL is written. The march
    // must wait until the last record has gone, and every record must arrive intact.
    task automatic directed_bist_behind_records();
        program_settings_t settings = default_settings();
        bit [63:0] status, result;
        longint waited;
        settings.capture_pct = 40;
        program_under_test.make_random(60, 75, 8'hFF, settings);
        load_program(program_under_test);
        configure(60, 75, 60, 0, 4, 8'hFF);
        start_run();

        ready_mode = READY_LOW;
        repeat (600) @(posedge vif.clk);
        void'(post_model(OP_RWRITE, 0, R_BIST_CTRL, 64'h1));
        repeat (400) @(posedge vif.clk);
        ready_mode = READY_ALWAYS;
        wait_all();

        waited = core_cycles;
        do begin
            read_register(R_STATUS, status);
            if (core_cycles - waited > 20000)
                fail("BIST does not finish after the logs drain");
        end while (!status[5]);
        read_register(R_BIST_RESULT, result);
        if (status[6] || result[1])
            fail($sformatf("BIST behind records fails good SRAMs: SRAM %0d address %h", result[6:2], result[15:8]));

        sync_position();
        check_records();
        if (received.size() < 20)
            fail($sformatf("only %0d records, too few to hold the logs", received.size()));
        clear_records();

        // The march leaves the SRAM contents undefined
        for (int t = 0; t < 8; t++)
            for (int s = 0; s < 256; s++) begin
                model.imem_written[t][s] = 1'b0;
                model.dmem_written[t][s] = 1'b0;
            end
        first_log_written = -1;
        count_from_here();
    endtask
