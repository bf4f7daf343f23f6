// Cluster port signals as seen by the testbench.
interface twe_bench_if (
    input logic clk,
    input logic host_clk
);

    logic         rst_n = 1'b0;
    logic         host_rst_n = 1'b0;
    logic         host_rx_valid = 1'b0;
    logic [127:0] host_rx_data = '0;
    logic         host_rx_ready;
    logic         host_tx_valid;
    logic [127:0] host_tx_data;
    logic         host_tx_ready = 1'b0;
    logic         nbr_stop_req_in = 1'b0;
    logic         nbr_stop_ack_out;
    logic         nbr_stop_req_out;
    logic         nbr_stop_ack_in = 1'b0;
    logic         scan_en = 1'b0;
    logic [9:0]   scan_in = '0;
    logic [9:0]   scan_out;

endinterface
