// Four-phase run and stop handshake with the neighbouring clusters.
module twe_neighbor (
    input  logic    clk,
    input  logic    reset,

    input  logic    nbr_stop_req_in,
    input  logic    nbr_stop_ack_in,
    output logic    nbr_stop_req_out,
    output logic    nbr_stop_ack_out,

    input  logic    stop_request,       // NBR_CTRL bit 0
    input  logic    drained,            // no slot in flight in any tile
    output logic    pause,
    output logic    ack_in
);

    logic request_in;

    // Every pin has its own register. A request from one neighbour is never
    // passed on to the other, which keeps a ring of clusters from locking.
    always_ff @(posedge clk) begin
        if (reset) begin
            request_in <= 1'b0;
            ack_in <= 1'b0;
            nbr_stop_req_out <= 1'b0;
            nbr_stop_ack_out <= 1'b0;
        end else begin
            request_in <= nbr_stop_req_in;
            ack_in <= nbr_stop_ack_in;
            nbr_stop_req_out <= stop_request;
            nbr_stop_ack_out <= request_in & (nbr_stop_ack_out | drained);
        end
    end

    // Issue resumes only after the acknowledge has fallen.
    assign pause = request_in | nbr_stop_ack_out;

endmodule
