// Reads the drained log in order into a two-beat buffer ahead of the packer.
module twe_log_drain (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                swap,
    input  logic [8:0]          swap_count,
    input  logic                swap_log,
    output logic                empty,
    output logic                idle,

    output logic                read,
    output logic [7:0]          read_address,
    output logic                read_log,
    input  logic [1:0][63:0]    log_rdata,

    output logic                beat_valid,
    output logic [63:0]         beat_record,
    input  logic                beat_ready
);

    logic [8:0]         remaining;
    logic               in_flight;
    logic [1:0]         occupancy;
    logic [1:0]         committed;
    logic               pop;
    logic               fill_slot;
    logic               take_slot;
    logic [63:0]        write_data;
    logic [1:0]         entry_clk;
    logic [1:0][63:0]   entry;

    // READ CREDIT
    // A read is started only when its word will find a free buffer entry on
    // the next edge, so every word read from the SRAM is registered.
    assign pop = beat_valid & beat_ready;
    assign committed = occupancy + 2'(in_flight) - 2'(pop);
    assign read = (remaining != 9'd0) & (committed <= 2'd1);
    assign empty = remaining == 9'd0;
    assign idle = empty & ~in_flight;
    assign beat_valid = occupancy != 2'd0;
    assign beat_record = entry[take_slot];

    always_ff @(posedge clk) begin
        if (reset) begin
            remaining <= 9'd0;
            read_address <= 8'd0;
            read_log <= 1'b0;
            in_flight <= 1'b0;
            occupancy <= 2'd0;
            fill_slot <= 1'b0;
            take_slot <= 1'b0;
        end else begin
            if (swap) begin
                remaining <= swap_count;
                read_address <= 8'd0;
                read_log <= swap_log;
            end else if (read) begin
                remaining <= remaining - 9'd1;
                read_address <= read_address + 8'd1;
            end
            in_flight <= read;
            occupancy <= committed;
            fill_slot <= fill_slot ^ in_flight;
            take_slot <= take_slot ^ pop;
        end
    end

    // BEAT BUFFER
    assign write_data = reset ? '0 : log_rdata[read_log];

    for (genvar e = 0; e < 2; e++) begin : g_entry
        twe_clock_gate u_gate (
            .clk         (clk),
            .enable      ((in_flight & (fill_slot == 1'(e))) | reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic [63:0] word;

        always_ff @(posedge entry_clk[e]) begin
            word <= write_data;
        end

        assign entry[e] = word;
    end

endmodule
