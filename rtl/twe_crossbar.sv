// Exchange crossbar: each tile's import taken from one other tile's result.
module twe_crossbar
    import twe_pkg::*;
(
    input  logic [TILES-1:0]                    xout_valid,
    input  logic [TILES-1:0][NET_BITS-1:0]      xout_net,
    input  logic [TILES-1:0][TILES-1:0]         select,         // [destination][source]
    output logic [TILES-1:0]                    xin_valid,
    output logic [TILES-1:0][NET_BITS-1:0]      xin_net
);

    // The hop from a source's xout register to the destination's xin register
    // has this AND-OR as its only logic, with a registered one-hot select.
    always_comb begin
        for (int d = 0; d < TILES; d++) begin
            xin_valid[d] = 1'b0;
            xin_net[d] = '0;
            for (int s = 0; s < TILES; s++) begin
                if (s != d) begin
                    xin_valid[d] = xin_valid[d] | (select[d][s] & xout_valid[s]);
                    xin_net[d] = xin_net[d] | ({NET_BITS{select[d][s]}} & xout_net[s]);
                end
            end
        end
    end

endmodule
