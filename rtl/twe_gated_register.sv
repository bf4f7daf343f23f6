// Register group on its own clock gate, loaded only when enabled.
module twe_gated_register #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             reset,
    input  logic             scan_en,
    input  logic             load,
    input  logic [WIDTH-1:0] d,
    output logic [WIDTH-1:0] q
);

    logic gated_clk;

    // The gate opens in reset too, so that the group clears with everything else.
    twe_clock_gate u_gate (
        .clk         (clk),
        .enable      (load | reset),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
        if (reset) begin
            q <= '0;
        end else begin
            q <= d;
        end
    end

endmodule
