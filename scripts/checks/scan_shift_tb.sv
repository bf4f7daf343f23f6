// Shift of a pseudo-random pattern through every scan chain of a stitched netlist.
`timescale 1ns / 1ps

module scan_shift_check;

    localparam int CHAINS = `SCAN_CHAINS;
    localparam int LENGTHS[CHAINS] = `SCAN_LENGTHS;
    localparam bit INVERTED[CHAINS] = `SCAN_INVERTED;
    localparam int EXTRA = 64;
    localparam real PERIOD = 10.0;

    logic              clock = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    always #(PERIOD / 2) clock = ~clock;

    `SCAN_DUT

    // PATTERN
    // Each chain gets its own 16-bit LFSR sequence, so a chain that is one
    // flop short, long or crossed with another one shows mismatches.
    int longest = 0;
    int cycles;
    logic [15:0] lfsr [CHAINS];
    bit sent [CHAINS][$];
    int compared [CHAINS];
    int mismatches [CHAINS];
    int first_miss [CHAINS];

    initial begin
        foreach (LENGTHS[chain]) begin
            longest = LENGTHS[chain] > longest ? LENGTHS[chain] : longest;
            lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h1357);
            compared[chain] = 0;
            mismatches[chain] = 0;
            first_miss[chain] = -1;
        end
        cycles = longest + EXTRA;

        // SHIFT
        // Inputs change and outputs are sampled at the falling edge. The bit
        // applied at the falling edge of pass n is on scan_out after L rising
        // edges, where pass n + L samples it.
        for (int n = 0; n <= cycles; n++) begin
            @(negedge clock);
            foreach (LENGTHS[chain]) begin
                if (n >= LENGTHS[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== (sent[chain][n - LENGTHS[chain]] ^ INVERTED[chain])) begin
                        mismatches[chain]++;
                        if (first_miss[chain] < 0)
                            first_miss[chain] = n;
                    end
                end
                sent[chain].push_back(lfsr[chain][0]);
                scan_in[chain] = lfsr[chain][0];
                lfsr[chain] = {lfsr[chain][0] ^ lfsr[chain][2] ^ lfsr[chain][3] ^ lfsr[chain][5], lfsr[chain][15:1]};
            end
        end
        judge();
    end

    // RESULT
    task automatic judge();
        int passed = 0;
        foreach (LENGTHS[chain]) begin
            $display("chain %0d: %0d flops, scan_out inverted %0d, %0d of %0d bits wrong%s", chain, LENGTHS[chain],
                     INVERTED[chain], mismatches[chain], compared[chain],
                     mismatches[chain] ? $sformatf(", first at cycle %0d", first_miss[chain]) : "");
            if (mismatches[chain] == 0 && compared[chain] == cycles + 1 - LENGTHS[chain])
                passed++;
        end
        $display("CHECK %s: %s %0d/%0d %0d (%s)", `SCAN_NAME, passed == CHAINS ? "PASS" : "FAIL", passed, CHAINS, CHAINS,
                 `SCAN_SOURCE);
        if (passed != CHAINS)
            $error("%0d chains fail the shift", CHAINS - passed);
        $finish;
    endtask

endmodule
