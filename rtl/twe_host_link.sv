// Host link: receive and send FIFOs between host_clk and clk, with their reset sequence.
module twe_host_link (
    input  logic         clk,
    input  logic         host_clk,
    input  logic         rst_n,
    input  logic         host_rst_n,
    output logic         core_reset,
    output logic         link_reset,
    input  logic         host_rx_valid,
    input  logic [127:0] host_rx_data,
    output logic         host_rx_ready,
    output logic         host_tx_valid,
    output logic [127:0] host_tx_data,
    input  logic         host_tx_ready,
    output logic         rx_valid,
    output logic [127:0] rx_data,
    input  logic         rx_ready,
    input  logic         tx_valid,
    input  logic [127:0] tx_data,
    output logic         tx_ready,
    input  logic         scan_en
);

    logic core_clear;
    logic host_hold;
    logic host_clear;

    // RESET SEQUENCE
    twe_link_reset u_reset (
        .clk        (clk),
        .host_clk   (host_clk),
        .rst_n      (rst_n),
        .host_rst_n (host_rst_n),
        .core_reset (core_reset),
        .link_reset (link_reset),
        .core_clear (core_clear),
        .host_hold  (host_hold),
        .host_clear (host_clear)
    );

    // HOST TO CORE
    twe_async_fifo u_receive (
        .write_clk   (host_clk),
        .write_clear (host_clear),
        .write_hold  (host_hold),
        .write_valid (host_rx_valid),
        .write_data  (host_rx_data),
        .write_ready (host_rx_ready),
        .read_clk    (clk),
        .read_clear  (core_clear),
        .read_hold   (link_reset),
        .read_valid  (rx_valid),
        .read_data   (rx_data),
        .read_ready  (rx_ready),
        .scan_en     (scan_en)
    );

    // CORE TO HOST
    twe_async_fifo u_send (
        .write_clk   (clk),
        .write_clear (core_clear),
        .write_hold  (link_reset),
        .write_valid (tx_valid),
        .write_data  (tx_data),
        .write_ready (tx_ready),
        .read_clk    (host_clk),
        .read_clear  (host_clear),
        .read_hold   (host_hold),
        .read_valid  (host_tx_valid),
        .read_data   (host_tx_data),
        .read_ready  (host_tx_ready),
        .scan_en     (scan_en)
    );

    // ASSERTIONS
    core_reset_blocks_link: assert property (@(posedge clk) core_reset |-> link_reset);
    core_ports_closed: assert property (@(posedge clk) link_reset |-> !rx_valid && !tx_ready);
    host_ports_closed: assert property (@(posedge host_clk) host_hold |-> !host_rx_ready && !host_tx_valid);

endmodule
