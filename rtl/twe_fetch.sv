// Slot counter, run control and instruction issue to the tiles.
module twe_fetch
    import twe_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    input  logic                    run_start,
    input  logic                    run_stop,
    input  logic                    next_slot_write,
    input  logic                    pass_count_write,
    input  logic [15:0]             write_value,
    input  logic [7:0]              start_slot,
    input  logic [7:0]              end_slot,
    input  logic [TILES-1:0]        run_mask,
    input  logic [15:0]             pass_limit,
    input  logic                    pause_neighbor,
    input  logic                    pause_bist,
    output logic                    run_command,
    output logic                    in_flight,
    output logic                    hazard_stall,
    output logic [7:0]              next_slot,
    output logic [15:0]             pass_count,

    input  logic [TILES-1:0][3:0]   fifo_count,
    input  logic [TILES-1:0]        fifo_push,
    input  logic [TILES-1:0]        fifo_pop,
    output logic [15:0]             record_pass,        // pass of the slot whose record reaches the FIFOs

    input  logic [TILES-1:0]        imem_write,
    input  logic [TILES-1:0]        dmem_write,
    input  logic [7:0]              write_slot,

    output logic [TILES-1:0]        imem_ce,
    output logic [TILES-1:0]        imem_we,
    output logic [7:0]              imem_addr,
    input  logic [TILES-1:0][2:0]   imem_flags,         // eval and check bits of the word read
    output logic [TILES-1:0]        dmem_ce,
    output logic [TILES-1:0]        dmem_we,
    output logic [7:0]              dmem_addr,

    output logic [TILES-1:0]        issue_valid,
    output logic [7:0]              issue_slot,
    output logic [TILES-1:0]        issue_delay_valid,
    output logic [TILES-1:0]        ctl_run
);

    logic                       issue;
    logic                       issue_any;
    logic                       last_slot;
    logic [15:0]                pass_next;
    logic                       limit_reached;
    logic [6:0]                 issue_history;
    logic [TILES-1:0]           eval;
    logic [TILES-1:0]           checked;
    logic [TILES-1:0][2:0]      checked_history;
    logic [TILES-1:0][3:0]      reserved;           // FIFO records plus checked slots read 2 to 5 cycles ago
    logic [TILES-1:0][3:0]      reserved_base;
    logic [TILES-1:0][3:0]      reserved_next;
    logic [TILES-1:0]           tile_full;
    logic                       hazard_pause;
    logic                       pass_line_load;
    logic [4:0][15:0]           pass_line;

    // HAZARD RESERVATION
    // The slot read in the last cycle is counted from the SRAM output, so the
    // registered sum leaves it out and the compare below adds it back. The
    // arbiter's pop arrives late and is taken off last.
    always_comb begin
        for (int t = 0; t < TILES; t++) begin
            eval[t] = issue_valid[t] & imem_flags[t][I_EVAL];
            checked[t] = eval[t] & (imem_flags[t][I_CHECK_CAPTURE] | imem_flags[t][I_CHECK_GLITCH]);
            reserved_base[t] = fifo_count[t] + 4'(fifo_push[t]) + 4'(checked[t])
                             + 4'(checked_history[t][0]) + 4'(checked_history[t][1]) + 4'(checked_history[t][2]);
            reserved_next[t] = reserved_base[t] - 4'(fifo_pop[t]);
            tile_full[t] = reserved[t][3] | ((reserved[t] == 4'd7) & checked[t]);
        end
    end

    assign hazard_pause = |tile_full;

    // ISSUE DECISION
    assign issue = run_command & ~pause_neighbor & ~pause_bist & ~hazard_pause;
    assign issue_any = issue & (|run_mask);
    assign last_slot = next_slot == end_slot;
    assign pass_next = pass_count + 16'd1;
    assign limit_reached = last_slot & (pass_limit != 16'd0) & (pass_next == pass_limit);
    assign in_flight = |issue_history;

    // RUN COMMAND
    always_ff @(posedge clk) begin
        if (reset) begin
            run_command <= 1'b0;
        end else if (run_stop) begin
            run_command <= 1'b0;
        end else if (run_start) begin
            run_command <= 1'b1;
        end else if (issue & limit_reached) begin
            run_command <= 1'b0;
        end
    end

    // SLOT COUNTER
    always_ff @(posedge clk) begin
        if (reset) begin
            next_slot <= 8'd0;
            pass_count <= 16'd0;
        end else if (issue) begin
            if (last_slot) begin
                next_slot <= start_slot;
                pass_count <= pass_next;
            end else begin
                next_slot <= next_slot + 8'd1;
            end
        end else begin
            if (next_slot_write) begin
                next_slot <= write_value[7:0];
            end
            if (pass_count_write) begin
                pass_count <= write_value;
            end
        end
    end

    // ISSUE REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            issue_valid <= '0;
            issue_slot <= 8'd0;
            issue_delay_valid <= '0;
            ctl_run <= '0;
            issue_history <= '0;
            checked_history <= '0;
            reserved <= '0;
            hazard_stall <= 1'b0;
        end else begin
            issue_valid <= {TILES{issue}} & run_mask;
            issue_slot <= next_slot;
            issue_delay_valid <= eval;
            ctl_run <= {TILES{run_command}} & run_mask;
            issue_history <= {issue_history[5:0], issue_any};
            for (int t = 0; t < TILES; t++) begin
                checked_history[t] <= {checked_history[t][1:0], checked[t]};
            end
            reserved <= reserved_next;
            hazard_stall <= run_command & hazard_pause;
        end
    end

    // SRAM PORTS
    // Program writes are accepted only while the cluster is idle, so they never
    // meet a fetch or a delay read.
    assign imem_ce = ({TILES{issue}} & run_mask) | imem_write;
    assign imem_we = imem_write;
    assign imem_addr = (|imem_write) ? write_slot : next_slot;
    assign dmem_ce = eval | dmem_write;
    assign dmem_we = dmem_write;
    assign dmem_addr = (|dmem_write) ? write_slot : issue_slot;

    // PASS COUNT DELAY LINE
    // Five stages match the tile's latency from fetch to hazard output.
    assign pass_line_load = issue_any | (|issue_history[3:0]);

    twe_gated_register #(
        .WIDTH (80)
    ) u_pass_line (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (pass_line_load),
        .d       ({pass_line[3:0], pass_count}),
        .q       (pass_line)
    );

    assign record_pass = pass_line[4];

endmodule
