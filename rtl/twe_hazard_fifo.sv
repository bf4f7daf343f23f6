// Eight-entry FIFO of one tile's hazard records, each tagged with its pass count.
module twe_hazard_fifo
    import twe_pkg::*;
#(
    parameter int WIDTH = 59
) (
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,
    input  logic                push,
    input  logic [WIDTH-1:0]    push_data,
    input  logic                pop,
    output logic                valid,
    output logic [WIDTH-1:0]    head,
    output logic [3:0]          count
);

    logic [3:0]                                 count_kept;
    logic [3:0]                                 count_popped;
    logic [3:0]                                 count_next;
    logic                                       valid_next;
    logic [2:0]                                 write_pointer;
    logic [2:0]                                 read_pointer;
    logic                                       full;
    logic                                       write;
    logic                                       read;
    logic [WIDTH-1:0]                           write_data;
    logic [HZ_FIFO_DEPTH-1:0]                   entry_clk;
    logic [HZ_FIFO_DEPTH-1:0][WIDTH-1:0]        entry;

    assign full = count[3];
    assign write = push & ~full;
    assign read = pop & valid;

    // COUNT
    // The pop comes late from the arbiter, so it only selects between two
    // counts formed ahead of it.
    assign count_kept = count + 4'(write);
    assign count_popped = count_kept - 4'd1;
    assign count_next = read ? count_popped : count_kept;
    assign valid_next = read ? (count_kept != 4'd1) : (count_kept != 4'd0);

    // POINTERS
    // The arbiter starts from a registered valid flag rather than a compare
    // of the count.
    always_ff @(posedge clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
            valid <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 3'(write);
            read_pointer <= read_pointer + 3'(read);
            count <= count_next;
            valid <= valid_next;
        end
    end

    // STORAGE
    // Each entry has its own clock gate. The reset value is formed once on
    // the shared write data instead of in front of every entry.
    assign write_data = reset ? '0 : push_data;

    for (genvar e = 0; e < HZ_FIFO_DEPTH; e++) begin : g_entry
        twe_clock_gate u_gate (
            .clk         (clk),
            .enable      ((write & (write_pointer == 3'(e))) | reset),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[e])
        );

        logic [WIDTH-1:0] word;

        always_ff @(posedge entry_clk[e]) begin
            word <= write_data;
        end

        assign entry[e] = word;
    end

    assign head = entry[read_pointer];

    // The reservation in the fetch unit keeps a full FIFO from being pushed.
    assert property (@(posedge clk) disable iff (reset !== 1'b0) !(push && full));

endmodule
