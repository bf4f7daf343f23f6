// Two-flop synchronizer for one bit entering the domain of clk.
module twe_sync2 (
    input  logic clk,
    input  logic reset,          // synchronous, active high
    input  logic async_in,
    output logic sync_out
);

    logic meta;

    always_ff @(posedge clk) begin
        if (reset) begin
            meta <= 1'b0;
            sync_out <= 1'b0;
        end else begin
            meta <= async_in;
            sync_out <= meta;
        end
    end

endmodule
