// Access engine for the tiles' configuration ports, one access at a time.
module twe_cfg_access
    import twe_pkg::*;
(
    input  logic                            clk,
    input  logic                            reset,
    input  logic                            scan_en,

    input  logic                            start,
    input  logic [2:0]                      tile,
    input  logic                            write,
    input  logic [8:0]                      address,
    input  logic [NET_BITS-1:0]             wdata,
    output logic                            ready,
    output logic                            done,
    output logic [NET_BITS-1:0]             rdata,

    output logic [TILES-1:0]                cfg_valid,
    output logic                            cfg_write,
    output logic [8:0]                      cfg_addr,
    output logic [NET_BITS-1:0]             cfg_wdata,
    input  logic [TILES-1:0]                cfg_rvalid,
    input  logic [TILES-1:0][NET_BITS-1:0]  cfg_rdata
);

    logic           active;
    logic [2:0]     active_tile;
    logic           answered;

    // The request is held on the tile's port until its cfg_rvalid, and
    // cfg_valid then stays low for at least the cycle after, so that the tile
    // sees every access once. The engine is not reset with the link, so an
    // access that has started always completes.
    assign ready = ~active;
    assign answered = active & cfg_rvalid[active_tile];

    always_ff @(posedge clk) begin
        if (reset) begin
            active <= 1'b0;
            active_tile <= 3'd0;
            cfg_valid <= '0;
            done <= 1'b0;
        end else begin
            done <= answered;
            if (start && !active) begin
                active <= 1'b1;
                active_tile <= tile;
                cfg_valid <= TILES'(1) << tile;
            end else if (answered) begin
                active <= 1'b0;
                cfg_valid <= '0;
            end
        end
    end

    // REQUEST AND ANSWER
    twe_gated_register #(
        .WIDTH (1 + 9 + NET_BITS)
    ) u_request (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (start & ~active),
        .d       ({write, address, wdata}),
        .q       ({cfg_write, cfg_addr, cfg_wdata})
    );

    twe_gated_register #(
        .WIDTH (NET_BITS)
    ) u_answer (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (answered),
        .d       (cfg_rdata[active_tile]),
        .q       (rdata)
    );

endmodule
