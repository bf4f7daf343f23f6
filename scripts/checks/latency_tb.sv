// Latency from tile 0's instruction read to the import written in tile 1's bank.
// The result name, LATENCY_NAME, comes from a header ahead of this file.
`timescale 1ns / 1ps

module latency_check;

    import twe_pkg::*;

    localparam int LIMIT = 8;
    localparam logic [5:0] HOME_INDEX = 6'd5;
    localparam logic [5:0] IMPORT_INDEX = 6'd9;
    localparam logic [1:0] IMPORT_BANK = 2'd1;
    localparam logic [NET_BITS-1:0] EXPECTED = {V_ONE, 11'd5, 11'd7};

    // CLOCKS AND PORTS
    logic         clk = 1'b0;
    logic         host_clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         host_rst_n = 1'b0;
    logic         host_rx_valid = 1'b0;
    logic [127:0] host_rx_data = '0;
    logic         host_rx_ready;
    logic         host_tx_valid;
    logic [127:0] host_tx_data;
    logic [9:0]   scan_out;
    logic         nbr_stop_ack_out;
    logic         nbr_stop_req_out;

    always #0.588 clk = ~clk;

    initial begin
        #0.3;
        forever #0.8 host_clk = ~host_clk;
    end

    twe_cluster dut (
        .clk              (clk),
        .host_clk         (host_clk),
        .rst_n            (rst_n),
        .host_rst_n       (host_rst_n),
        .host_rx_valid    (host_rx_valid),
        .host_rx_data     (host_rx_data),
        .host_rx_ready    (host_rx_ready),
        .host_tx_valid    (host_tx_valid),
        .host_tx_data     (host_tx_data),
        .host_tx_ready    (1'b1),
        .nbr_stop_req_in  (1'b0),
        .nbr_stop_ack_out (nbr_stop_ack_out),
        .nbr_stop_req_out (nbr_stop_req_out),
        .nbr_stop_ack_in  (1'b0),
        .scan_en          (1'b0),
        .scan_in          (10'd0),
        .scan_out         (scan_out)
    );

    // PROBES
    // Each probe is sampled between edges and counted at the edge that
    // follows, which is the edge at which the SRAM reads or the bank writes.
    int edge_count = 0;
    int read_edges[$];
    int write_edges[$];
    bit running = 1'b0;

    always @(posedge clk) edge_count++;

    always @(negedge clk) begin
        if (running && dut.u_imem_0.u_ram.ce_in === 1'b1 && dut.u_imem_0.u_ram.we_in === 1'b0)
            read_edges.push_back(edge_count + 1);
        if (running && dut.u_tile_1.g_bank[IMPORT_BANK].u_bank.pipe_write === 1'b1)
            write_edges.push_back(edge_count + 1);
    end

    // HOST REQUESTS
    int responses = 0;
    int refused = 0;

    always @(posedge host_clk) begin
        if (host_tx_valid === 1'b1 && host_tx_data[127:120] != RSP_HAZARD) begin
            responses++;
            if (host_tx_data[127:120] != RSP_DONE)
                refused++;
        end
    end

    task automatic send(logic [7:0] opcode, logic [2:0] tile, logic [8:0] address, logic [63:0] data);
        logic [127:0] beat;
        beat = '0;
        beat[127:120] = opcode;
        beat[119:117] = tile;
        beat[116:108] = address;
        beat[63:0] = data;
        @(posedge host_clk);
        host_rx_valid <= 1'b1;
        host_rx_data <= beat;
        do @(posedge host_clk); while (host_rx_ready !== 1'b1);
        host_rx_valid <= 1'b0;
    endtask

    function automatic logic [63:0] instruction(bit eval, logic [15:0] truth, logic [5:0] out_index,
                                                logic [1:0] import_bank, logic [2:0] import_source);
        logic [63:0] word;
        word = '0;
        word[I_EVAL] = eval;
        word[I_TRUTH_LSB +: 16] = truth;
        word[I_OUT_INDEX_LSB +: 6] = out_index;
        word[I_IMPORT_BANK_LSB +: 2] = import_bank;
        word[I_IMPORT_SOURCE_LSB +: 3] = import_source;
        return word;
    endfunction

    // PROGRAM
    // Slot 0 of tile 0 inverts bank 0 entry 0 (zero after reset) with a rise
    // delay of 5 to 7, and slot 0 of tile 1 imports that result into bank 1.
    initial begin
        repeat (12) @(posedge host_clk);
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        wait (host_rx_ready === 1'b1);

        send(OP_IWRITE, 3'd0, 9'd0, instruction(1'b1, 16'h5555, HOME_INDEX, 2'd0, 3'd0));
        send(OP_DWRLO, 3'd0, 9'd0, 64'h0000_0000_0403_0705);
        send(OP_DWRHI, 3'd0, 9'd0, 64'd0);
        send(OP_IWRITE, 3'd1, 9'd0, instruction(1'b0, 16'h0000, IMPORT_INDEX, IMPORT_BANK, 3'd0));
        send(OP_RWRITE, 3'd0, 9'(R_END_SLOT), 64'd0);
        send(OP_RWRITE, 3'd0, 9'(R_RUN_MASK), 64'h03);
        send(OP_RWRITE, 3'd0, 9'(R_PASS_LIMIT), 64'd1);
        repeat (20) @(posedge host_clk);
        running = 1'b1;
        send(OP_START, 3'd0, 9'd0, 64'd0);
        repeat (60) @(posedge clk);
        judge();
    end

    initial begin
        #5000;
        $display("CHECK %s: FAIL not measured: time-out", `LATENCY_NAME);
        $error("time-out");
        $finish;
    end

    // RESULT
    task automatic judge();
        logic [NET_BITS-1:0] entry;
        int latency;
        entry = dut.u_tile_1.g_bank[IMPORT_BANK].u_bank.g_entry[IMPORT_INDEX].entry;
        $display("%0d responses, %0d refused, entry %h, expected %h", responses, refused, entry, EXPECTED);
        foreach (read_edges[index])
            $display("instruction read at edge %0d", read_edges[index]);
        foreach (write_edges[index])
            $display("import write at edge %0d", write_edges[index]);
        if (refused != 0 || responses != 8) begin
            $display("CHECK %s: FAIL not measured: %0d of 8 requests done", `LATENCY_NAME, responses - refused);
            $error("program not loaded");
        end else if (read_edges.size() != 1 || write_edges.size() != 1) begin
            $display("CHECK %s: FAIL not measured: %0d reads and %0d import writes, expected one each", `LATENCY_NAME,
                     read_edges.size(), write_edges.size());
            $error("no single read and write");
        end else if (entry !== EXPECTED) begin
            $display("CHECK %s: FAIL not measured: entry %h written, expected %h", `LATENCY_NAME, entry, EXPECTED);
            $error("wrong import");
        end else begin
            latency = write_edges[0] - read_edges[0];
            $display("CHECK %s: %s %0d <=%0d", `LATENCY_NAME, latency <= LIMIT ? "PASS" : "FAIL", latency, LIMIT);
            if (latency > LIMIT)
                $error("latency %0d cycles", latency);
        end
        $finish;
    endtask

endmodule
