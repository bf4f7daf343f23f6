// Bank read of one input pin from any of the four state banks.
module twe_tile_read
    import twe_pkg::*;
(
    input  logic [7:0]                                 address,   // {bank, index}
    input  logic [3:0][BANK_DEPTH-1:0][NET_BITS-1:0]   entries,
    output logic [NET_BITS-1:0]                        net
);

    logic [3:0]                 bank_hit;
    logic [BANK_DEPTH-1:0]      index_hit;
    logic [3:0][NET_BITS-1:0]   bank_net;

    // ONE-HOT DECODE
    // An index at or above BANK_DEPTH hits no entry, so it reads zero.
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_hit[bank] = address[7:6] == 2'(bank);
        end
    end

    always_comb begin
        for (int index = 0; index < BANK_DEPTH; index++) begin
            index_hit[index] = address[5:0] == 6'(index);
        end
    end

    // AND-OR SELECT
    always_comb begin
        for (int bank = 0; bank < 4; bank++) begin
            bank_net[bank] = '0;
            for (int index = 0; index < BANK_DEPTH; index++) begin
                bank_net[bank] = bank_net[bank] | ({NET_BITS{index_hit[index]}} & entries[bank][index]);
            end
        end
    end

    always_comb begin
        net = '0;
        for (int bank = 0; bank < 4; bank++) begin
            net = net | ({NET_BITS{bank_hit[bank]}} & bank_net[bank]);
        end
    end

endmodule
