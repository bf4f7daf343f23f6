// Reset synchronizers and the reset sequence of the host link's two sides.
module twe_link_reset (
    input  logic clk,
    input  logic host_clk,
    input  logic rst_n,
    input  logic host_rst_n,
    output logic core_reset,       // clk domain, active high
    output logic link_reset,       // clk domain, core side of the link blocked
    output logic core_clear,       // clk domain, clears the core side pointers
    output logic host_hold,        // host_clk domain, host side of the link blocked
    output logic host_clear        // host_clk domain, clears the host side pointers
);

    // CORE SEQUENCE STATES
    // Bit 0 orders the clear, bit 2 the release and bit 3 opens the link. These bits
    // cross to host_clk, so the codes must stay as written, one flop per bit.
    localparam logic [3:0] LINK_BLOCK   = 4'b0000;
    localparam logic [3:0] LINK_CLEAR   = 4'b0001;
    localparam logic [3:0] LINK_WAIT    = 4'b0010;
    localparam logic [3:0] LINK_RELEASE = 4'b0100;
    localparam logic [3:0] LINK_OPEN    = 4'b1100;

    logic       core_rst_n_sync;
    logic       host_rst_n_seen;
    logic       core_force;
    logic [3:0] core_state;
    logic       core_released;
    logic       core_open;
    logic       host_blocked_seen;
    logic       host_clear_done_seen;
    logic       host_needs_clear_seen;

    logic       host_rst_n_sync;
    logic       core_rst_n_seen;
    logic       host_reset;
    logic       host_force;
    logic       host_blocked;
    logic       host_needs_clear;
    logic       host_clear_done;
    logic       core_released_seen;
    logic       core_clear_seen;
    logic       core_open_seen;

    // CORE RESET
    twe_sync2 u_core_reset_sync (
        .clk      (clk),
        .reset    (1'b0),
        .async_in (rst_n),
        .sync_out (core_rst_n_sync)
    );

    assign core_reset = !core_rst_n_sync;

    twe_sync2 u_host_reset_seen (
        .clk      (clk),
        .reset    (core_reset),
        .async_in (host_rst_n_sync),
        .sync_out (host_rst_n_seen)
    );

    assign core_force = core_reset || !host_rst_n_seen;

    // HOST STATUS SEEN FROM THE CORE
    twe_sync2 u_host_blocked_seen (
        .clk      (clk),
        .reset    (core_force),
        .async_in (host_blocked),
        .sync_out (host_blocked_seen)
    );

    twe_sync2 u_host_clear_done_seen (
        .clk      (clk),
        .reset    (core_force),
        .async_in (host_clear_done),
        .sync_out (host_clear_done_seen)
    );

    twe_sync2 u_host_needs_clear_seen (
        .clk      (clk),
        .reset    (core_force),
        .async_in (host_needs_clear),
        .sync_out (host_needs_clear_seen)
    );

    // CORE SEQUENCE
    // A clear acknowledge left over from a sequence that a reset cut short can let the
    // core side leave LINK_CLEAR early. That is safe, because a host side that still
    // needs a clear stays blocked and sends the core side back to LINK_BLOCK.
    always_ff @(posedge clk) begin
        if (core_force) begin
            core_state <= LINK_BLOCK;
        end else begin
            case (core_state)
                LINK_BLOCK:
                    if (host_blocked_seen && !host_clear_done_seen)
                        core_state <= LINK_CLEAR;
                LINK_CLEAR:
                    if (host_clear_done_seen && !host_needs_clear_seen)
                        core_state <= LINK_WAIT;
                LINK_WAIT:
                    core_state <= LINK_RELEASE;
                LINK_RELEASE:
                    if (host_needs_clear_seen)
                        core_state <= LINK_BLOCK;
                    else if (!host_blocked_seen)
                        core_state <= LINK_OPEN;
                LINK_OPEN:
                    if (host_blocked_seen)
                        core_state <= LINK_BLOCK;
                default:
                    core_state <= LINK_BLOCK;
            endcase
        end
    end

    assign core_clear = core_state[0];
    assign core_released = core_state[2];
    assign core_open = core_state[3];
    assign link_reset = core_force || !core_open;

    // HOST RESET
    twe_sync2 u_host_reset_sync (
        .clk      (host_clk),
        .reset    (1'b0),
        .async_in (host_rst_n),
        .sync_out (host_rst_n_sync)
    );

    assign host_reset = !host_rst_n_sync;

    twe_sync2 u_core_reset_seen (
        .clk      (host_clk),
        .reset    (host_reset),
        .async_in (core_rst_n_sync),
        .sync_out (core_rst_n_seen)
    );

    assign host_force = host_reset || !core_rst_n_seen;

    // CORE ORDERS SEEN FROM THE HOST
    twe_sync2 u_core_released_seen (
        .clk      (host_clk),
        .reset    (host_force),
        .async_in (core_released),
        .sync_out (core_released_seen)
    );

    twe_sync2 u_core_clear_seen (
        .clk      (host_clk),
        .reset    (host_force),
        .async_in (core_clear),
        .sync_out (core_clear_seen)
    );

    twe_sync2 u_core_open_seen (
        .clk      (host_clk),
        .reset    (host_force),
        .async_in (core_open),
        .sync_out (core_open_seen)
    );

    // HOST SEQUENCE
    // The host side stays blocked while needs_clear is set, so after a reset, or once
    // it has moved data, it waits for a clear ordered after that.
    always_ff @(posedge host_clk) begin
        if (host_force) begin
            host_blocked <= 1'b1;
            host_needs_clear <= 1'b1;
            host_clear_done <= 1'b0;
        end else begin
            host_clear_done <= core_clear_seen;
            if (core_clear_seen) begin
                host_blocked <= 1'b1;
                host_needs_clear <= 1'b0;
            end else if (host_blocked) begin
                if (core_released_seen && !host_needs_clear)
                    host_blocked <= 1'b0;
            end else if (!core_released_seen) begin
                host_blocked <= 1'b1;
                host_needs_clear <= 1'b1;
            end
        end
    end

    assign host_clear = core_clear_seen;
    assign host_hold = host_force || host_blocked || core_clear_seen || !core_open_seen;

    // ASSERTIONS
    core_clear_blocked: assert property (@(posedge clk) core_clear |-> link_reset);
    core_clear_after_host_block: assert property (@(posedge clk)
        $rose(core_clear) |-> $past(host_blocked_seen));
    core_open_after_host_clear: assert property (@(posedge clk)
        $rose(core_open) |-> $past(!host_blocked_seen && !host_needs_clear_seen));
    host_clear_blocked: assert property (@(posedge host_clk) host_clear |-> host_hold);
    host_open_after_clear: assert property (@(posedge host_clk)
        $fell(host_blocked) |-> $past(!host_needs_clear));

endmodule
