// Wrapper of the 256 x 64 SRAM macro with its BIST port and read compare.
module twe_sram_256x64 (
    input  logic        clk,
    input  logic        reset,

    input  logic        ce,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [63:0] wdata,
    output logic [63:0] rdata,

    input  logic        bist_enable,
    input  logic        bist_ce,
    input  logic        bist_we,
    input  logic [7:0]  bist_addr,
    input  logic        bist_data,      // solid background, copied to every bit
    input  logic        bist_check,     // compare this read with bist_data
    output logic        bist_fail
);

    logic        ram_ce;
    logic        ram_we;
    logic [7:0]  ram_addr;
    logic [63:0] ram_wdata;
    logic        check;
    logic        expect_one;
    logic        mismatch;

    // PORT SELECT
    assign ram_ce = bist_enable ? bist_ce : ce;
    assign ram_we = bist_enable ? bist_we : we;
    assign ram_addr = bist_enable ? bist_addr : addr;
    assign ram_wdata = bist_enable ? {64{bist_data}} : wdata;

    fakeram_256x64 u_ram (
        .rd_out  (rdata),
        .addr_in (ram_addr),
        .we_in   (ram_we),
        .wd_in   (ram_wdata),
        .clk     (clk),
        .ce_in   (ram_ce)
    );

    // READ COMPARE
    assign mismatch = expect_one ? ~&rdata : |rdata;

    always_ff @(posedge clk) begin
        if (reset) begin
            check <= 1'b0;
            expect_one <= 1'b0;
            bist_fail <= 1'b0;
        end else begin
            check <= bist_enable & bist_check;
            expect_one <= bist_data;
            bist_fail <= check & mismatch;
        end
    end

endmodule
