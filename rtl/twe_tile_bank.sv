// One state bank of BANK_DEPTH nets, each entry behind its own clock gate.
module twe_tile_bank
    import twe_pkg::*;
(
    input  logic                                clk,
    input  logic                                reset,
    input  logic                                scan_en,
    input  logic                                pipe_write,     // home write or import
    input  logic [5:0]                          pipe_index,
    input  logic [NET_BITS-1:0]                 pipe_data,
    input  logic                                access_write,   // state load
    input  logic [5:0]                          access_index,
    input  logic [NET_BITS-1:0]                 access_data,
    output logic [BANK_DEPTH-1:0][NET_BITS-1:0] entries
);

    logic [NET_BITS-1:0] write_data;

    // WRITE DATA
    // The data is shared by all entries. Reset opens every entry gate and
    // drives zero here, so the entries clear without a reset gate per flop.
    // A pipeline write wins over an access in the same cycle.
    always_comb begin
        if (reset) begin
            write_data = '0;
        end else if (pipe_write) begin
            write_data = pipe_data;
        end else begin
            write_data = access_data;
        end
    end

    // ENTRIES
    for (genvar index = 0; index < BANK_DEPTH; index++) begin : g_entry
        logic                   write_hit;
        logic                   entry_clk;
        logic [NET_BITS-1:0]    entry;

        assign write_hit = reset
                        || (pipe_write && pipe_index == 6'(index))
                        || (!pipe_write && access_write && access_index == 6'(index));

        twe_clock_gate u_gate (
            .clk         (clk),
            .enable      (write_hit),
            .test_enable (scan_en),
            .gated_clk   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry <= write_data;
        end

        assign entries[index] = entry;
    end

endmodule
