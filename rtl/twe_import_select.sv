// Import source pipeline of one destination tile, beside its crossbar multiplexer.
module twe_import_select
    import twe_pkg::*;
#(
    parameter int TILE = 0
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                issue_valid,        // slot issued to this tile last cycle
    input  logic [1:0]          import_bank,        // from the instruction SRAM output
    input  logic [2:0]          import_source,
    output logic [TILES-1:0]    select              // one-hot source for the hop, or zero
);

    logic               import_new;
    logic [2:0]         enable;
    logic [2:0][2:0]    source;
    logic               active;
    logic               gated_clk;

    // The stages are registered at edges 2 to 5, so that the select is ready
    // when the source tile's result leaves its xout register.
    assign import_new = issue_valid & (import_bank != 2'd0) & (import_source != 3'(TILE));

    // STAGE CLOCK GATE
    assign active = issue_valid | (|enable) | (|select);

    twe_clock_gate u_gate (
        .clk         (clk),
        .enable      (active | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            enable <= '0;
            source <= '0;
        end else begin
            enable <= {enable[1:0], import_new};
            source <= {source[1:0], import_source};
        end
    end

    // ONE-HOT SELECT
    for (genvar s = 0; s < TILES; s++) begin : g_source
        if (s == TILE) begin : g_own
            assign select[s] = 1'b0;
        end else begin : g_other
            logic chosen;

            always_ff @(posedge gated_clk) begin
                if (reset) begin
                    chosen <= 1'b0;
                end else begin
                    chosen <= enable[2] & (source[2] == 3'(s));
                end
            end

            assign select[s] = chosen;
        end
    end

endmodule
