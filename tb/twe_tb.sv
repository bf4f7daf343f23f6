// Self-checking testbench of the evaluator cluster, driven through its ports only.
module twe_tb;

    import twe_bench_pkg::*;
    import twe_testbench_pkg::*;

    // CLOCKS
    real   period_ns = 1.176;
    real   host_period_ns = 1.6;
    int    seed = 1;
    string test_name = "workload";
    logic  clk = 1'b0;
    logic  host_clk = 1'b0;

    initial begin
        void'($value$plusargs("period_ns=%f", period_ns));
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("test=%s", test_name));
        seed_random(seed);
    end

    always #(period_ns / 2.0) clk = ~clk;

    // The host clock is asynchronous, with a phase that moves with the seed.
    initial begin
        #(0.05 + 0.173 * (seed % 9));
        forever #(host_period_ns / 2.0) host_clk = ~host_clk;
    end

    // DESIGN
    twe_bench_if bus (
        .clk      (clk),
        .host_clk (host_clk)
    );

    twe_cluster dut (
        .clk              (clk),
        .host_clk         (host_clk),
        .rst_n            (bus.rst_n),
        .host_rst_n       (bus.host_rst_n),
        .host_rx_valid    (bus.host_rx_valid),
        .host_rx_data     (bus.host_rx_data),
        .host_rx_ready    (bus.host_rx_ready),
        .host_tx_valid    (bus.host_tx_valid),
        .host_tx_data     (bus.host_tx_data),
        .host_tx_ready    (bus.host_tx_ready),
        .nbr_stop_req_in  (bus.nbr_stop_req_in),
        .nbr_stop_ack_out (bus.nbr_stop_ack_out),
        .nbr_stop_req_out (bus.nbr_stop_req_out),
        .nbr_stop_ack_in  (bus.nbr_stop_ack_in),
        .scan_en          (bus.scan_en),
        .scan_in          (bus.scan_in),
        .scan_out         (bus.scan_out)
    );

    // ASSERTIONS AFTER THE FIRST RESET
    // The design's assertions describe states reached through a reset. From a
    // random power-up they are held off until both resets have been applied,
    // released and the link's reset sequence (at most 45 ns) has ended.
    initial begin
        $assertoff;
        wait (bus.rst_n === 1'b0 && bus.host_rst_n === 1'b0);
        wait (bus.rst_n === 1'b1 && bus.host_rst_n === 1'b1);
        repeat (100) @(posedge clk);
        $asserton;
    end

    // RUN
    twe_bench bench;

    initial begin
        #1;
        $display("BENCH NOTE run %s, seed %0d, clk %0.3f ns, host_clk %0.3f ns", test_name, seed, period_ns, host_period_ns);
        bench = new(bus, period_ns, host_period_ns);
        bench.run(test_name);
        $display("BENCH PASS");
        $finish;
    end

endmodule
