// Four-input truth table with X propagation.
module twe_tile_truth
    import twe_pkg::*;
(
    input  logic [15:0]       truth,      // bit m is the output for minterm m
    input  logic [3:0][1:0]   pin_value,
    output logic [1:0]        value
);

    logic [15:0] consistent;
    logic        any_one;
    logic        any_zero;

    // CONSISTENT MINTERMS
    // Bit 1 of a pin value is set for X and Z, so Z reads as X.
    always_comb begin
        for (int minterm = 0; minterm < 16; minterm++) begin
            consistent[minterm] = 1'b1;
            for (int pin = 0; pin < 4; pin++) begin
                if (!pin_value[pin][1] && (pin_value[pin][0] != minterm[pin])) begin
                    consistent[minterm] = 1'b0;
                end
            end
        end
    end

    // OUTPUT VALUE
    assign any_one = |(consistent & truth);
    assign any_zero = |(consistent & ~truth);

    always_comb begin
        if (any_one && any_zero) begin
            value = V_X;
        end else if (any_one) begin
            value = V_ONE;
        end else begin
            value = V_ZERO;
        end
    end

endmodule
