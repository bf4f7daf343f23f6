// Merges responses and hazard records into the stream of beats to the host.
module twe_packer
    import twe_pkg::*;
(
    input  logic            clk,
    input  logic            reset,
    input  logic            scan_en,

    input  logic            resp_valid,
    input  logic            resp_refused,
    input  logic [7:0]      resp_opcode,
    input  logic [7:0]      resp_tag,
    input  logic [63:0]     resp_data,
    output logic            resp_ready,

    input  logic            beat_valid,
    input  logic [63:0]     beat_record,
    output logic            beat_ready,

    output logic            tx_valid,
    output logic [127:0]    tx_data,
    input  logic            tx_ready
);

    logic           out_free;
    logic           take_response;
    logic           take_hazard;
    logic           load;
    logic           last_response;
    logic [81:0]    beat_next;
    logic [1:0]     out_kind;           // low bits of 0x80, 0x81 or 0x82
    logic [7:0]     out_opcode;
    logic [7:0]     out_tag;
    logic [63:0]    out_data;

    // SOURCE SELECT
    // When both wait, the source not taken last goes first.
    assign out_free = ~tx_valid | tx_ready;
    assign take_response = out_free & resp_valid & (~beat_valid | ~last_response);
    assign take_hazard = out_free & beat_valid & ~take_response;
    assign load = take_response | take_hazard;
    assign resp_ready = take_response;
    assign beat_ready = take_hazard;

    always_comb begin
        if (take_response) begin
            beat_next = {resp_refused ? RSP_REFUSED[1:0] : RSP_DONE[1:0], resp_opcode, resp_tag, resp_data};
        end else begin
            beat_next = {RSP_HAZARD[1:0], 8'h00, 8'h00, beat_record};
        end
    end

    // OUTPUT REGISTER
    always_ff @(posedge clk) begin
        if (reset) begin
            tx_valid <= 1'b0;
            last_response <= 1'b0;
        end else begin
            if (load) begin
                tx_valid <= 1'b1;
                last_response <= take_response;
            end else if (tx_ready) begin
                tx_valid <= 1'b0;
            end
        end
    end

    twe_gated_register #(
        .WIDTH (82)
    ) u_beat (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (load),
        .d       (beat_next),
        .q       ({out_kind, out_opcode, out_tag, out_data})
    );

    // The three beat codes differ only in their two low bits.
    assign tx_data = {RSP_DONE[7:2], out_kind, out_opcode, 8'h00, out_tag, 32'h0000_0000, out_data};

endmodule
