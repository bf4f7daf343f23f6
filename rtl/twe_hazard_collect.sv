// Round-robin collection of hazard records into two log SRAMs used in turn.
module twe_hazard_collect
    import twe_pkg::*;
(
    input  logic                        clk,
    input  logic                        core_reset,
    input  logic                        link_reset,
    input  logic                        scan_en,

    input  logic [TILES-1:0]            fifo_valid,
    input  logic [TILES-1:0][58:0]      fifo_head,          // {pass, tile record}
    output logic [TILES-1:0]            fifo_pop,

    input  logic                        drain_empty,        // nothing left to read in the drained log
    input  logic                        drain_idle,         // and no read in flight
    input  logic                        drain_read,
    input  logic [7:0]                  drain_address,
    input  logic                        drain_log,
    output logic                        swap,
    output logic [8:0]                  swap_count,
    output logic                        swap_log,

    output logic [1:0]                  log_ce,
    output logic [1:0]                  log_we,
    output logic [1:0][7:0]             log_addr,
    output logic [63:0]                 log_wdata,

    output logic [31:0]                 hazard_count,
    output logic                        idle
);

    logic [TILES-1:1]       after_mask;        // tiles after the last grant
    logic [TILES-1:0]       after_last;
    logic [TILES-1:0]       candidates;
    logic [TILES-1:0]       grant_onehot;
    logic [2:0]             grant_tile;
    logic [58:0]            record_head;
    logic                   room;
    logic                   grant;
    logic [61:0]            record;
    logic [61:0]            write_record;
    logic                   fill_log;
    logic [8:0]             fill_count;
    logic                   write_valid;
    logic                   write_log;
    logic [7:0]             write_address;
    logic [1:0]             write_here;
    logic [1:0]             read_here;
    logic [15:0]            count_low;
    logic [15:0]            count_high;
    logic                   count_carry;

    // ARBITER
    // Round robin from a registered mask of the tiles after the last grant,
    // so that both priority searches run in parallel from the requests.
    assign after_last = fifo_valid & {after_mask, 1'b0};
    assign candidates = (|after_last) ? after_last : fifo_valid;
    assign grant_onehot = candidates & (~candidates + TILES'(1));

    always_comb begin
        grant_tile = 3'd0;
        record_head = '0;
        for (int t = 0; t < TILES; t++) begin
            if (grant_onehot[t]) begin
                grant_tile = grant_tile | 3'(t);
            end
            record_head = record_head | ({59{grant_onehot[t]}} & fifo_head[t]);
        end
    end

    // LOG ROOM
    // Records stay in the FIFOs while the link side is in reset, because the
    // fill count that would hold them is being cleared.
    assign swap = drain_empty & (fill_count != 9'd0) & ~link_reset;
    assign room = (fill_count != 9'(LOG_DEPTH)) | swap;
    assign grant = (|fifo_valid) & room & ~link_reset;
    assign fifo_pop = grant ? grant_onehot : '0;
    assign record = {record_head[58:43], grant_tile, record_head[42:0]};
    assign swap_count = fill_count;
    assign swap_log = fill_log;

    always_ff @(posedge clk) begin
        if (core_reset) begin
            after_mask <= '0;
            write_valid <= 1'b0;
            count_low <= 16'd0;
            count_carry <= 1'b0;
            count_high <= 16'd0;
        end else begin
            if (grant) begin
                after_mask <= ~((grant_onehot[TILES-2:0] << 1) - (TILES-1)'(1));
            end
            write_valid <= grant;
            count_low <= count_low + 16'(write_valid);
            count_carry <= write_valid & (&count_low);
            count_high <= count_high + 16'(count_carry);
        end
    end

    // Records written, with the upper half one cycle behind the lower as in
    // the performance counters.
    assign hazard_count = {count_high + 16'(count_carry), count_low};

    // LOG OWNERSHIP
    always_ff @(posedge clk) begin
        if (link_reset) begin
            fill_log <= 1'b0;
            fill_count <= 9'd0;
        end else if (swap) begin
            fill_log <= ~fill_log;
            fill_count <= 9'(grant);
        end else begin
            fill_count <= fill_count + 9'(grant);
        end
    end

    // WRITE STAGE
    // A record granted in the cycle of a swap goes to the first word of the
    // log that has just emptied.
    twe_gated_register #(
        .WIDTH (71)
    ) u_write (
        .clk     (clk),
        .reset   (core_reset),
        .scan_en (scan_en),
        .load    (grant),
        .d       ({swap ? ~fill_log : fill_log, swap ? 8'd0 : fill_count[7:0], record}),
        .q       ({write_log, write_address, write_record})
    );

    assign log_wdata = {write_record, 2'b00};

    // LOG PORTS
    // The filled log and the drained log are never the same SRAM while a
    // write or a read is under way.
    always_comb begin
        for (int l = 0; l < 2; l++) begin
            write_here[l] = write_valid & (write_log == 1'(l));
            read_here[l] = drain_read & (drain_log == 1'(l));
            log_ce[l] = write_here[l] | read_here[l];
            log_we[l] = write_here[l];
            log_addr[l] = write_here[l] ? write_address : drain_address;
        end
    end

    assign idle = ~(|fifo_valid) & ~write_valid & (fill_count == 9'd0) & drain_idle;

    assert property (@(posedge clk) disable iff (core_reset !== 1'b0) !(|(write_here & read_here)));

endmodule
