// Four-state check that no control output of the cluster or of a tile is unknown after reset.
module twe_xcheck_tb;

    logic       clk = 1'b0;
    logic       host_clk = 1'b0;
    logic       rst_n = 1'b0;
    logic       host_rst_n = 1'b0;
    logic       host_rx_ready;
    logic       host_tx_valid;
    logic [127:0] host_tx_data;
    logic       nbr_stop_ack_out;
    logic       nbr_stop_req_out;
    logic [9:0] scan_out;
    bit         apply_reset = 1'b1;
    int         unknown = 0;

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
        .host_rx_valid    (1'b0),
        .host_rx_data     (128'h0),
        .host_rx_ready    (host_rx_ready),
        .host_tx_valid    (host_tx_valid),
        .host_tx_data     (host_tx_data),
        .host_tx_ready    (1'b1),
        .nbr_stop_req_in  (1'b0),
        .nbr_stop_ack_out (nbr_stop_ack_out),
        .nbr_stop_req_out (nbr_stop_req_out),
        .nbr_stop_ack_in  (1'b0),
        .scan_en          (1'b0),
        .scan_in          (10'h0),
        .scan_out         (scan_out)
    );

    // CONTROL OUTPUTS
    wire [3:0] cluster_controls = {host_rx_ready, host_tx_valid, nbr_stop_ack_out, nbr_stop_req_out};
    wire [31:0] tile_controls = {
        dut.u_tile_0.ctl_busy, dut.u_tile_0.cfg_rvalid, dut.u_tile_0.hz_valid, dut.u_tile_0.xout_valid,
        dut.u_tile_1.ctl_busy, dut.u_tile_1.cfg_rvalid, dut.u_tile_1.hz_valid, dut.u_tile_1.xout_valid,
        dut.u_tile_2.ctl_busy, dut.u_tile_2.cfg_rvalid, dut.u_tile_2.hz_valid, dut.u_tile_2.xout_valid,
        dut.u_tile_3.ctl_busy, dut.u_tile_3.cfg_rvalid, dut.u_tile_3.hz_valid, dut.u_tile_3.xout_valid,
        dut.u_tile_4.ctl_busy, dut.u_tile_4.cfg_rvalid, dut.u_tile_4.hz_valid, dut.u_tile_4.xout_valid,
        dut.u_tile_5.ctl_busy, dut.u_tile_5.cfg_rvalid, dut.u_tile_5.hz_valid, dut.u_tile_5.xout_valid,
        dut.u_tile_6.ctl_busy, dut.u_tile_6.cfg_rvalid, dut.u_tile_6.hz_valid, dut.u_tile_6.xout_valid,
        dut.u_tile_7.ctl_busy, dut.u_tile_7.cfg_rvalid, dut.u_tile_7.hz_valid, dut.u_tile_7.xout_valid
    };

    // RESET, THEN 100 CYCLES OF CHECKS
    // +no_reset leaves both resets high, which must fail.
    initial begin
        if ($test$plusargs("no_reset"))
            apply_reset = 1'b0;
        rst_n = !apply_reset;
        host_rst_n = !apply_reset;
        repeat (12) @(posedge host_clk);
        rst_n = 1'b1;
        host_rst_n = 1'b1;
        repeat (60) @(posedge host_clk);
        repeat (100) begin
            @(negedge clk);
            if ($isunknown(cluster_controls) || $isunknown(tile_controls)) begin
                unknown++;
                if (unknown == 1)
                    $display("XCHECK unknown at %0.3f ns: cluster %b, tiles %b", $realtime, cluster_controls, tile_controls);
            end
        end
        if (unknown != 0) begin
            $display("XCHECK FAIL %0d cycles with an unknown control output", unknown);
            $error("unknown control output after reset");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
