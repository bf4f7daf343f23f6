// Simulation model of the 256 x 128 single-port SRAM macro.
module fakeram_256x128 (
    output logic [127:0] rd_out,
    input  logic [7:0]  addr_in,
    input  logic        we_in,
    input  logic [127:0] wd_in,
    input  logic        clk,
    input  logic        ce_in
);

    import twe_bench_pkg::*;

    logic [127:0] mem [256];
    int kind;
    int index;

    initial register_sram($sformatf("%m"), kind, index);

    // ACCESS
    always @(posedge clk) begin
        if (ce_in === 1'b0) begin
            rd_out <= 'x;
        end else if (ce_in !== 1'b1 || $isunknown(we_in) || $isunknown(addr_in)) begin
            // An unknown enable, address or write enable may have hit any word.
            for (int i = 0; i < 256; i++)
                mem[i] <= 'x;
            rd_out <= 'x;
            if (sram_counting)
                sram_x_enables++;
        end else begin
            rd_out <= stuck(mem[addr_in], addr_in);

            // Overwrite on write. The platform's model ORs each write into the old word,
            // which breaks a program reload and every March step that writes a zero.
            if (we_in) begin
                mem[addr_in] <= wd_in;
                if (sram_counting)
                    sram_writes[kind][index]++;
                if (kind == KIND_LOG && first_log_written < 0)
                    first_log_written = index;
            end else if (sram_counting) begin
                sram_reads[kind][index]++;
            end
        end
    end

    function automatic logic [127:0] stuck(logic [127:0] word, logic [7:0] address);
        if (stuck_on && stuck_kind == kind && stuck_index == index && stuck_address == int'(address))
            word[stuck_bit] = stuck_value;
        return word;
    endfunction

endmodule
