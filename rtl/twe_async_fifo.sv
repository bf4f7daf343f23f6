// Eight-entry 128-bit asynchronous FIFO with Gray pointers and flop storage.
module twe_async_fifo (
    input  logic         write_clk,
    input  logic         write_clear,    // synchronous, empties the write side
    input  logic         write_hold,     // write side blocked, view of the read pointer held at zero
    input  logic         write_valid,
    input  logic [127:0] write_data,
    output logic         write_ready,
    input  logic         read_clk,
    input  logic         read_clear,     // synchronous, empties the read side
    input  logic         read_hold,      // read side blocked, view of the write pointer held at zero
    output logic         read_valid,
    output logic [127:0] read_data,
    input  logic         read_ready,
    input  logic         scan_en
);

    localparam int DEPTH = 8;
    localparam int POINTER_BITS = 4;     // address and wrap bit

    function automatic logic [POINTER_BITS-1:0] binary_to_gray(input logic [POINTER_BITS-1:0] binary);
        return binary ^ (binary >> 1);
    endfunction

    function automatic logic [POINTER_BITS-1:0] gray_to_binary(input logic [POINTER_BITS-1:0] gray);
        logic [POINTER_BITS-1:0] binary;
        binary[POINTER_BITS-1] = gray[POINTER_BITS-1];
        for (int i = POINTER_BITS - 2; i >= 0; i--) begin
            binary[i] = binary[i+1] ^ gray[i];
        end
        return binary;
    endfunction

    logic [POINTER_BITS-1:0] write_binary;
    logic [POINTER_BITS-1:0] write_binary_next;
    logic [POINTER_BITS-1:0] write_gray;
    logic [POINTER_BITS-1:0] read_gray_seen;
    logic                    full;
    logic                    push;

    logic [POINTER_BITS-1:0] read_binary;
    logic [POINTER_BITS-1:0] read_binary_next;
    logic [POINTER_BITS-1:0] read_gray;
    logic [POINTER_BITS-1:0] write_gray_seen;
    logic                    empty;
    logic                    pop;

    logic [DEPTH-1:0]        entry_clk;
    logic [127:0]            storage [DEPTH];

    // WRITE SIDE
    assign full = write_gray == {~read_gray_seen[POINTER_BITS-1:POINTER_BITS-2], read_gray_seen[POINTER_BITS-3:0]};
    assign write_ready = !write_hold && !full;
    assign push = write_valid && write_ready;
    assign write_binary_next = write_binary + 1'b1;

    always_ff @(posedge write_clk) begin
        if (write_clear) begin
            write_binary <= '0;
            write_gray <= '0;
        end else if (push) begin
            write_binary <= write_binary_next;
            write_gray <= binary_to_gray(write_binary_next);
        end
    end

    // STORAGE
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
        twe_clock_gate u_gate (
            .clk         (write_clk),
            .enable      (push && write_binary[POINTER_BITS-2:0] == entry),
            .test_enable (scan_en),
            .gated_clk   (entry_clk[entry])
        );

        logic [127:0] word;

        always_ff @(posedge entry_clk[entry]) begin
            word <= write_data;
        end

        assign storage[entry] = word;
    end

    // READ SIDE
    assign empty = read_gray == write_gray_seen;
    assign read_valid = !read_hold && !empty;
    assign pop = read_valid && read_ready;
    assign read_binary_next = read_binary + 1'b1;
    assign read_data = storage[read_binary[POINTER_BITS-2:0]];

    always_ff @(posedge read_clk) begin
        if (read_clear) begin
            read_binary <= '0;
            read_gray <= '0;
        end else if (pop) begin
            read_binary <= read_binary_next;
            read_gray <= binary_to_gray(read_binary_next);
        end
    end

    // POINTER SYNCHRONIZERS
    // Each view is held at zero while its side is blocked. The other side's pointer
    // is already cleared when the block ends, so zero is always a value it has held.
    for (genvar bit_index = 0; bit_index < POINTER_BITS; bit_index++) begin : g_pointer_sync
        twe_sync2 u_read_to_write (
            .clk      (write_clk),
            .reset    (write_hold),
            .async_in (read_gray[bit_index]),
            .sync_out (read_gray_seen[bit_index])
        );

        twe_sync2 u_write_to_read (
            .clk      (read_clk),
            .reset    (read_hold),
            .async_in (write_gray[bit_index]),
            .sync_out (write_gray_seen[bit_index])
        );
    end

    // ASSERTIONS
    // A side that sees more than DEPTH entries between its own pointer and its view
    // of the other has taken a stale pointer across a clear.
    write_occupancy: assert property (@(posedge write_clk)
        !write_hold |-> POINTER_BITS'(write_binary - gray_to_binary(read_gray_seen)) <= POINTER_BITS'(DEPTH));
    read_occupancy: assert property (@(posedge read_clk)
        !read_hold |-> POINTER_BITS'(gray_to_binary(write_gray_seen) - read_binary) <= POINTER_BITS'(DEPTH));
    no_write_when_full: assert property (@(posedge write_clk) push |-> !full);
    no_read_when_empty: assert property (@(posedge read_clk) pop |-> !empty);
    no_write_in_hold: assert property (@(posedge write_clk) write_hold |-> !push);
    no_read_in_hold: assert property (@(posedge read_clk) read_hold |-> !pop);
    write_gray_step: assert property (@(posedge write_clk)
        !write_clear && !$isunknown(write_gray) |=> $countones(write_gray ^ $past(write_gray)) <= 1);
    read_gray_step: assert property (@(posedge read_clk)
        !read_clear && !$isunknown(read_gray) |=> $countones(read_gray ^ $past(read_gray)) <= 1);

endmodule
