    // HOST RESET IN TRAFFIC
    // The run goes on while both directions of the link carry beats. Records of the passes
    // after the reset must all arrive, and every request after it is answered normally.
    task automatic host_reset_in_traffic();
        int first_id;
        bit [63:0] value;
        longint keep_from;

        configure(40, 63, 40, 0, 12, 8'hFF);
        start_run();
        traffic(30);
        repeat (between(10, 40)) @(posedge vif.host_clk);
        reset_pulse(1'b0, 1'b1, 8, make_request(OP_RREAD, 0, R_END_SLOT, 0, 0), 1'b1, first_id);
        traffic(20);
        read_register(R_PASS_COUNT, value);
        keep_from = longint'(value[15:0] + 1) * 256;
        finish_and_compare(1'b1, keep_from);
        clear_records();
    endtask

    // HOST RESET IN THE LINK RELEASE
    // A second host reset follows the first after a gap of 0 to 11 host_clk cycles, which
    // puts it into each step of the release, and into the open link at the end. The phase
    // between the clocks moves from round to round, and six rounds were needed before the
    // one-cycle LINK_WAIT step was met. A register write is in flight at the first reset,
    // and can only land before it or never.
    task automatic host_reset_in_release();
        int first_id;
        bit [63:0] value, again;

        for (int step = 0; step < 72; step++) begin
            int gap = step % 12;
            int data = 16 + step;
            bit [7:0] previous = model.start_slot;
            void'(post_model(OP_RWRITE, 0, R_START_SLOT, 64'(data)));
            traffic(2);
            repeat (between(0, 8)) @(posedge vif.host_clk);

            send_hold = 1'b1;
            host_reset_low(8);
            drop_requests();
            model.host_reset();
            repeat (gap) @(posedge vif.host_clk);
            reset_pulse(1'b0, 1'b1, 8, make_request(OP_RREAD, 0, R_CONFIG, 0, 0), 1'b1, first_id);
            wait_all();

            read_register(R_START_SLOT, value);
            repeat (12) @(posedge vif.host_clk);
            read_register(R_START_SLOT, again);
            if (value != again)
                fail($sformatf("a write from before two host resets took effect after them (gap %0d)", gap));
            if (value != 64'(previous) && value != 64'(data))
                fail($sformatf("START_SLOT reads %h after two host resets (gap %0d)", value, gap));
            model.start_slot = value[7:0];
        end
        check_registers();
    endtask

    // BIST BEHIND WAITING RECORDS
    // BIST_CTRL is written while the logs hold records that the host does not take. The
    // march must wait until every record is out, or the log contents would be lost.
    task automatic bist_behind_records();
        program_settings_t settings = default_settings();
        bit [63:0] status, result;
        longint waited;

        settings.capture_pct = 100;
        program_under_test.make_random(0, 7, 8'hFF, settings);
        for (int t = 0; t < 8; t++)
            for (int j = 0; j < 4; j++)
                program_under_test.edges[t][j] = 11'(60 + 50 * j);
        load_program(program_under_test);
        configure(0, 7, 0, 0, 1, 8'hFF);
        start_run();
        ready_mode = READY_LOW;

        // One pass of eight slots ends long before this, so the cluster is idle
        repeat (150) @(posedge vif.clk);
        if (!vif.host_tx_valid)
            fail("no hazard record waits for the host before BIST_CTRL");
        void'(post_model(OP_RWRITE, 0, R_BIST_CTRL, 64'h1));
        repeat (500) @(posedge vif.clk);
        if (received.size() != 0)
            fail("hazard records came out while host_tx_ready was low");
        ready_mode = READY_ALWAYS;
        wait_all();

        sync_position();
        check_records();
        waited = core_cycles;
        do begin
            read_register(R_STATUS, status);
            if (core_cycles - waited > 20000)
                fail("BIST does not finish after the records are out");
        end while (!status[5]);
        read_register(R_BIST_RESULT, result);
        $display("BENCH NOTE BIST behind records: STATUS %h BIST_RESULT %h", status[15:0], result[15:0]);
        if (status[6] || result[1])
            fail($sformatf("BIST behind records fails good SRAMs: SRAM %0d address %h", result[6:2], result[15:8]));
        clear_records();
        first_log_written = -1;
        for (int t = 0; t < 8; t++)
            for (int s = 0; s < 256; s++) begin
                model.imem_written[t][s] = 1'b0;
                model.dmem_written[t][s] = 1'b0;
            end
        count_from_here();
    endtask
