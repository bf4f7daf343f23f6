// Evaluator cluster: eight tiles, instruction fetch, crossbar, hazard logs and host link.
module twe_cluster
    import twe_pkg::*;
(
    input  logic            clk,
    input  logic            host_clk,
    input  logic            rst_n,
    input  logic            host_rst_n,

    input  logic            host_rx_valid,
    input  logic [127:0]    host_rx_data,
    output logic            host_rx_ready,
    output logic            host_tx_valid,
    output logic [127:0]    host_tx_data,
    input  logic            host_tx_ready,

    input  logic            nbr_stop_req_in,
    output logic            nbr_stop_ack_out,
    output logic            nbr_stop_req_out,
    input  logic            nbr_stop_ack_in,

    input  logic            scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [9:0]      scan_in,        // chains 8 and 9 are stitched after synthesis
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [9:0]      scan_out
);

    localparam int SRAMS = 2 * TILES + 2;

    // RESETS AND HOST STREAMS
    logic                               core_reset;
    logic                               link_reset;
    logic [TILES-1:0]                   tile_rst_n;
    logic                               rx_valid;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [127:0]                       rx_data;        // reserved request bits are not decoded
    /* verilator lint_on UNUSEDSIGNAL */
    logic                               rx_ready;
    logic                               tx_valid;
    logic [127:0]                       tx_data;
    logic                               tx_ready;

    // FETCH AND ISSUE
    logic                               run_command;
    logic                               in_flight;
    logic                               hazard_stall;
    logic [7:0]                         next_slot;
    logic [15:0]                        pass_count;
    logic [15:0]                        record_pass;
    logic [TILES-1:0]                   issue_valid;
    logic [7:0]                         issue_slot;
    logic [TILES-1:0]                   issue_delay_valid;
    logic [TILES-1:0]                   ctl_run;
    logic [TILES-1:0]                   ctl_busy;
    logic [TILES-1:0]                   tile_busy;
    logic                               slots_active;
    logic                               busy;

    // SRAM PORTS
    logic [TILES-1:0]                   imem_ce;
    logic [TILES-1:0]                   imem_we;
    logic [7:0]                         imem_addr;
    logic [63:0]                        imem_wdata;
    logic [TILES-1:0][63:0]             imem_rdata;
    logic [TILES-1:0][2:0]              imem_flags;
    logic [TILES-1:0]                   dmem_ce;
    logic [TILES-1:0]                   dmem_we;
    logic [7:0]                         dmem_addr;
    logic [127:0]                       dmem_wdata;
    logic [TILES-1:0][127:0]            dmem_rdata;
    logic [1:0]                         log_ce;
    logic [1:0]                         log_we;
    logic [1:0][7:0]                    log_addr;
    logic [63:0]                        log_wdata;
    logic [1:0][63:0]                   log_rdata;

    // MEMORY BIST
    logic                               bist_enable;
    logic                               bist_ce;
    logic                               bist_we;
    logic [7:0]                         bist_addr;
    logic                               bist_data;
    logic                               bist_check;
    logic [SRAMS-1:0]                   bist_fail;
    logic                               bist_start;
    logic                               bist_running;
    logic                               bist_done;
    logic                               bist_failed;
    logic [4:0]                         bist_fail_sram;
    logic [7:0]                         bist_fail_address;

    // EXCHANGE
    logic [TILES-1:0][TILES-1:0]        import_select;
    logic [TILES-1:0]                   xout_valid;
    logic [TILES-1:0][NET_BITS-1:0]     xout_net;
    logic [TILES-1:0]                   xin_valid;
    logic [TILES-1:0][NET_BITS-1:0]     xin_net;

    // HAZARDS
    logic [TILES-1:0]                   hz_valid;
    logic [TILES-1:0][42:0]             hz_record;
    logic [TILES-1:0]                   fifo_valid;
    logic [TILES-1:0][58:0]             fifo_head;
    logic [TILES-1:0]                   fifo_pop;
    logic [TILES-1:0][3:0]              fifo_count;
    logic                               swap;
    logic [8:0]                         swap_count;
    logic                               swap_log;
    logic                               drain_empty;
    logic                               drain_idle;
    logic                               drain_read;
    logic [7:0]                         drain_address;
    logic                               drain_log;
    logic                               beat_valid;
    logic [63:0]                        beat_record;
    logic                               beat_ready;
    logic [31:0]                        hazard_count;
    logic                               hazard_idle;

    // REQUESTS AND RESPONSES
    logic                               resp_valid;
    logic                               resp_refused;
    logic [7:0]                         resp_opcode;
    logic [7:0]                         resp_tag;
    logic [63:0]                        resp_data;
    logic                               resp_ready;
    logic [TILES-1:0]                   imem_write;
    logic [TILES-1:0]                   dmem_write;
    logic [7:0]                         write_slot;
    logic                               reg_write;
    logic [7:0]                         reg_address;
    logic [15:0]                        reg_wdata;
    logic [63:0]                        reg_rdata;
    logic                               run_start;
    logic                               run_stop;
    logic                               access_start;
    logic [2:0]                         access_tile;
    logic                               access_write;
    logic [8:0]                         access_address;
    logic [NET_BITS-1:0]                access_wdata;
    logic                               access_ready;
    logic                               access_done;
    logic [NET_BITS-1:0]                access_rdata;
    logic [TILES-1:0]                   cfg_valid;
    logic                               cfg_write;
    logic [8:0]                         cfg_addr;
    logic [NET_BITS-1:0]                cfg_wdata;
    logic [TILES-1:0]                   cfg_rvalid;
    logic [TILES-1:0][NET_BITS-1:0]     cfg_rdata;

    // REGISTERS AND NEIGHBOURS
    logic [7:0]                         start_slot;
    logic [7:0]                         end_slot;
    logic [TILES-1:0]                   run_mask;
    logic [15:0]                        pass_limit;
    logic                               stop_request;
    logic                               next_slot_write;
    logic                               pass_count_write;
    logic                               neighbor_pause;
    logic                               neighbor_ack_in;

    // SCAN
    logic [TILES:0][7:0]                scan_chain;

    // HOST LINK
    twe_host_link u_host_link (
        .clk           (clk),
        .host_clk      (host_clk),
        .rst_n         (rst_n),
        .host_rst_n    (host_rst_n),
        .core_reset    (core_reset),
        .link_reset    (link_reset),
        .host_rx_valid (host_rx_valid),
        .host_rx_data  (host_rx_data),
        .host_rx_ready (host_rx_ready),
        .host_tx_valid (host_tx_valid),
        .host_tx_data  (host_tx_data),
        .host_tx_ready (host_tx_ready),
        .rx_valid      (rx_valid),
        .rx_data       (rx_data),
        .rx_ready      (rx_ready),
        .tx_valid      (tx_valid),
        .tx_data       (tx_data),
        .tx_ready      (tx_ready),
        .scan_en       (scan_en)
    );

    // TILE RESETS
    // Each tile takes its reset from a register of its own next to its port.
    always_ff @(posedge clk) begin
        tile_rst_n <= {TILES{~core_reset}};
    end

    // BUSY
    // The tiles' busy flags are registered at their ports, which only holds
    // busy one cycle longer, because in_flight already covers every slot
    // from its issue until the tile reports it.
    always_ff @(posedge clk) begin
        if (core_reset) begin
            tile_busy <= '0;
        end else begin
            tile_busy <= ctl_busy;
        end
    end

    assign slots_active = in_flight | (|tile_busy);
    assign busy = run_command | slots_active | bist_running;

    // FETCH
    always_comb begin
        for (int t = 0; t < TILES; t++) begin
            imem_flags[t] = imem_rdata[t][I_CHECK_GLITCH:I_EVAL];
        end
    end

    twe_fetch u_fetch (
        .clk               (clk),
        .reset             (core_reset),
        .scan_en           (scan_en),
        .run_start         (run_start),
        .run_stop          (run_stop),
        .next_slot_write   (next_slot_write),
        .pass_count_write  (pass_count_write),
        .write_value       (reg_wdata),
        .start_slot        (start_slot),
        .end_slot          (end_slot),
        .run_mask          (run_mask),
        .pass_limit        (pass_limit),
        .pause_neighbor    (neighbor_pause),
        .pause_bist        (bist_running),
        .run_command       (run_command),
        .in_flight         (in_flight),
        .hazard_stall      (hazard_stall),
        .next_slot         (next_slot),
        .pass_count        (pass_count),
        .fifo_count        (fifo_count),
        .fifo_push         (hz_valid),
        .fifo_pop          (fifo_pop),
        .record_pass       (record_pass),
        .imem_write        (imem_write),
        .dmem_write        (dmem_write),
        .write_slot        (write_slot),
        .imem_ce           (imem_ce),
        .imem_we           (imem_we),
        .imem_addr         (imem_addr),
        .imem_flags        (imem_flags),
        .dmem_ce           (dmem_ce),
        .dmem_we           (dmem_we),
        .dmem_addr         (dmem_addr),
        .issue_valid       (issue_valid),
        .issue_slot        (issue_slot),
        .issue_delay_valid (issue_delay_valid),
        .ctl_run           (ctl_run)
    );

    // INSTRUCTION SRAMS
    twe_sram_256x64 u_imem_0 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[0]),
        .we          (imem_we[0]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[0]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[0])
    );

    twe_sram_256x64 u_imem_1 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[1]),
        .we          (imem_we[1]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[1]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[1])
    );

    twe_sram_256x64 u_imem_2 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[2]),
        .we          (imem_we[2]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[2]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[2])
    );

    twe_sram_256x64 u_imem_3 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[3]),
        .we          (imem_we[3]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[3]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[3])
    );

    twe_sram_256x64 u_imem_4 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[4]),
        .we          (imem_we[4]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[4]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[4])
    );

    twe_sram_256x64 u_imem_5 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[5]),
        .we          (imem_we[5]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[5]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[5])
    );

    twe_sram_256x64 u_imem_6 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[6]),
        .we          (imem_we[6]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[6]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[6])
    );

    twe_sram_256x64 u_imem_7 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (imem_ce[7]),
        .we          (imem_we[7]),
        .addr        (imem_addr),
        .wdata       (imem_wdata),
        .rdata       (imem_rdata[7]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[7])
    );

    // DELAY SRAMS
    twe_sram_256x128 u_dmem_0 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[0]),
        .we          (dmem_we[0]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[0]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[8])
    );

    twe_sram_256x128 u_dmem_1 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[1]),
        .we          (dmem_we[1]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[1]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[9])
    );

    twe_sram_256x128 u_dmem_2 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[2]),
        .we          (dmem_we[2]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[2]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[10])
    );

    twe_sram_256x128 u_dmem_3 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[3]),
        .we          (dmem_we[3]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[3]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[11])
    );

    twe_sram_256x128 u_dmem_4 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[4]),
        .we          (dmem_we[4]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[4]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[12])
    );

    twe_sram_256x128 u_dmem_5 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[5]),
        .we          (dmem_we[5]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[5]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[13])
    );

    twe_sram_256x128 u_dmem_6 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[6]),
        .we          (dmem_we[6]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[6]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[14])
    );

    twe_sram_256x128 u_dmem_7 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (dmem_ce[7]),
        .we          (dmem_we[7]),
        .addr        (dmem_addr),
        .wdata       (dmem_wdata),
        .rdata       (dmem_rdata[7]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[15])
    );

    // IMPORT SELECT AND CROSSBAR
    for (genvar t = 0; t < TILES; t++) begin : g_import
        twe_import_select #(
            .TILE (t)
        ) u_import_select (
            .clk           (clk),
            .reset         (core_reset),
            .scan_en       (scan_en),
            .issue_valid   (issue_valid[t]),
            .import_bank   (imem_rdata[t][I_IMPORT_BANK_LSB +: 2]),
            .import_source (imem_rdata[t][I_IMPORT_SOURCE_LSB +: 3]),
            .select        (import_select[t])
        );
    end

    twe_crossbar u_crossbar (
        .xout_valid (xout_valid),
        .xout_net   (xout_net),
        .select     (import_select),
        .xin_valid  (xin_valid),
        .xin_net    (xin_net)
    );

    // TILES
    twe_tile u_tile_0 (
        .clk               (clk),
        .rst_n             (tile_rst_n[0]),
        .issue_valid       (issue_valid[0]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[0]),
        .issue_delay_valid (issue_delay_valid[0]),
        .issue_delay       (dmem_rdata[0]),
        .xin_valid         (xin_valid[0]),
        .xin_value         (xin_net[0][23:22]),
        .xin_min           (xin_net[0][21:11]),
        .xin_max           (xin_net[0][10:0]),
        .xout_valid        (xout_valid[0]),
        .xout_value        (xout_net[0][23:22]),
        .xout_min          (xout_net[0][21:11]),
        .xout_max          (xout_net[0][10:0]),
        .hz_valid          (hz_valid[0]),
        .hz_record         (hz_record[0]),
        .cfg_valid         (cfg_valid[0]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[0]),
        .cfg_rdata         (cfg_rdata[0]),
        .ctl_run           (ctl_run[0]),
        .ctl_busy          (ctl_busy[0]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[0]),
        .scan_out          (scan_chain[1])
    );

    twe_tile u_tile_1 (
        .clk               (clk),
        .rst_n             (tile_rst_n[1]),
        .issue_valid       (issue_valid[1]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[1]),
        .issue_delay_valid (issue_delay_valid[1]),
        .issue_delay       (dmem_rdata[1]),
        .xin_valid         (xin_valid[1]),
        .xin_value         (xin_net[1][23:22]),
        .xin_min           (xin_net[1][21:11]),
        .xin_max           (xin_net[1][10:0]),
        .xout_valid        (xout_valid[1]),
        .xout_value        (xout_net[1][23:22]),
        .xout_min          (xout_net[1][21:11]),
        .xout_max          (xout_net[1][10:0]),
        .hz_valid          (hz_valid[1]),
        .hz_record         (hz_record[1]),
        .cfg_valid         (cfg_valid[1]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[1]),
        .cfg_rdata         (cfg_rdata[1]),
        .ctl_run           (ctl_run[1]),
        .ctl_busy          (ctl_busy[1]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[1]),
        .scan_out          (scan_chain[2])
    );

    twe_tile u_tile_2 (
        .clk               (clk),
        .rst_n             (tile_rst_n[2]),
        .issue_valid       (issue_valid[2]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[2]),
        .issue_delay_valid (issue_delay_valid[2]),
        .issue_delay       (dmem_rdata[2]),
        .xin_valid         (xin_valid[2]),
        .xin_value         (xin_net[2][23:22]),
        .xin_min           (xin_net[2][21:11]),
        .xin_max           (xin_net[2][10:0]),
        .xout_valid        (xout_valid[2]),
        .xout_value        (xout_net[2][23:22]),
        .xout_min          (xout_net[2][21:11]),
        .xout_max          (xout_net[2][10:0]),
        .hz_valid          (hz_valid[2]),
        .hz_record         (hz_record[2]),
        .cfg_valid         (cfg_valid[2]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[2]),
        .cfg_rdata         (cfg_rdata[2]),
        .ctl_run           (ctl_run[2]),
        .ctl_busy          (ctl_busy[2]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[2]),
        .scan_out          (scan_chain[3])
    );

    twe_tile u_tile_3 (
        .clk               (clk),
        .rst_n             (tile_rst_n[3]),
        .issue_valid       (issue_valid[3]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[3]),
        .issue_delay_valid (issue_delay_valid[3]),
        .issue_delay       (dmem_rdata[3]),
        .xin_valid         (xin_valid[3]),
        .xin_value         (xin_net[3][23:22]),
        .xin_min           (xin_net[3][21:11]),
        .xin_max           (xin_net[3][10:0]),
        .xout_valid        (xout_valid[3]),
        .xout_value        (xout_net[3][23:22]),
        .xout_min          (xout_net[3][21:11]),
        .xout_max          (xout_net[3][10:0]),
        .hz_valid          (hz_valid[3]),
        .hz_record         (hz_record[3]),
        .cfg_valid         (cfg_valid[3]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[3]),
        .cfg_rdata         (cfg_rdata[3]),
        .ctl_run           (ctl_run[3]),
        .ctl_busy          (ctl_busy[3]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[3]),
        .scan_out          (scan_chain[4])
    );

    twe_tile u_tile_4 (
        .clk               (clk),
        .rst_n             (tile_rst_n[4]),
        .issue_valid       (issue_valid[4]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[4]),
        .issue_delay_valid (issue_delay_valid[4]),
        .issue_delay       (dmem_rdata[4]),
        .xin_valid         (xin_valid[4]),
        .xin_value         (xin_net[4][23:22]),
        .xin_min           (xin_net[4][21:11]),
        .xin_max           (xin_net[4][10:0]),
        .xout_valid        (xout_valid[4]),
        .xout_value        (xout_net[4][23:22]),
        .xout_min          (xout_net[4][21:11]),
        .xout_max          (xout_net[4][10:0]),
        .hz_valid          (hz_valid[4]),
        .hz_record         (hz_record[4]),
        .cfg_valid         (cfg_valid[4]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[4]),
        .cfg_rdata         (cfg_rdata[4]),
        .ctl_run           (ctl_run[4]),
        .ctl_busy          (ctl_busy[4]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[4]),
        .scan_out          (scan_chain[5])
    );

    twe_tile u_tile_5 (
        .clk               (clk),
        .rst_n             (tile_rst_n[5]),
        .issue_valid       (issue_valid[5]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[5]),
        .issue_delay_valid (issue_delay_valid[5]),
        .issue_delay       (dmem_rdata[5]),
        .xin_valid         (xin_valid[5]),
        .xin_value         (xin_net[5][23:22]),
        .xin_min           (xin_net[5][21:11]),
        .xin_max           (xin_net[5][10:0]),
        .xout_valid        (xout_valid[5]),
        .xout_value        (xout_net[5][23:22]),
        .xout_min          (xout_net[5][21:11]),
        .xout_max          (xout_net[5][10:0]),
        .hz_valid          (hz_valid[5]),
        .hz_record         (hz_record[5]),
        .cfg_valid         (cfg_valid[5]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[5]),
        .cfg_rdata         (cfg_rdata[5]),
        .ctl_run           (ctl_run[5]),
        .ctl_busy          (ctl_busy[5]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[5]),
        .scan_out          (scan_chain[6])
    );

    twe_tile u_tile_6 (
        .clk               (clk),
        .rst_n             (tile_rst_n[6]),
        .issue_valid       (issue_valid[6]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[6]),
        .issue_delay_valid (issue_delay_valid[6]),
        .issue_delay       (dmem_rdata[6]),
        .xin_valid         (xin_valid[6]),
        .xin_value         (xin_net[6][23:22]),
        .xin_min           (xin_net[6][21:11]),
        .xin_max           (xin_net[6][10:0]),
        .xout_valid        (xout_valid[6]),
        .xout_value        (xout_net[6][23:22]),
        .xout_min          (xout_net[6][21:11]),
        .xout_max          (xout_net[6][10:0]),
        .hz_valid          (hz_valid[6]),
        .hz_record         (hz_record[6]),
        .cfg_valid         (cfg_valid[6]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[6]),
        .cfg_rdata         (cfg_rdata[6]),
        .ctl_run           (ctl_run[6]),
        .ctl_busy          (ctl_busy[6]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[6]),
        .scan_out          (scan_chain[7])
    );

    twe_tile u_tile_7 (
        .clk               (clk),
        .rst_n             (tile_rst_n[7]),
        .issue_valid       (issue_valid[7]),
        .issue_slot        (issue_slot),
        .issue_instr       (imem_rdata[7]),
        .issue_delay_valid (issue_delay_valid[7]),
        .issue_delay       (dmem_rdata[7]),
        .xin_valid         (xin_valid[7]),
        .xin_value         (xin_net[7][23:22]),
        .xin_min           (xin_net[7][21:11]),
        .xin_max           (xin_net[7][10:0]),
        .xout_valid        (xout_valid[7]),
        .xout_value        (xout_net[7][23:22]),
        .xout_min          (xout_net[7][21:11]),
        .xout_max          (xout_net[7][10:0]),
        .hz_valid          (hz_valid[7]),
        .hz_record         (hz_record[7]),
        .cfg_valid         (cfg_valid[7]),
        .cfg_write         (cfg_write),
        .cfg_addr          (cfg_addr),
        .cfg_wdata         (cfg_wdata),
        .cfg_rvalid        (cfg_rvalid[7]),
        .cfg_rdata         (cfg_rdata[7]),
        .ctl_run           (ctl_run[7]),
        .ctl_busy          (ctl_busy[7]),
        .scan_en           (scan_en),
        .scan_in           (scan_chain[7]),
        .scan_out          (scan_chain[8])
    );

    // Chains 0 to 7 run through the tiles in order; the top's own flops and the
    // host domain's chains 8 and 9 are stitched after synthesis.
    assign scan_chain[0] = scan_in[7:0];
    assign scan_out[7:0] = scan_chain[TILES];
    assign scan_out[9:8] = 2'b00;

    // HAZARD FIFOS
    for (genvar t = 0; t < TILES; t++) begin : g_hazard
        twe_hazard_fifo u_hazard_fifo (
            .clk        (clk),
            .reset      (core_reset),
            .scan_en    (scan_en),
            .push       (hz_valid[t]),
            .push_data  ({record_pass, hz_record[t]}),
            .pop        (fifo_pop[t]),
            .valid      (fifo_valid[t]),
            .head       (fifo_head[t]),
            .count      (fifo_count[t])
        );
    end

    // HAZARD LOGS
    twe_hazard_collect u_hazard_collect (
        .clk           (clk),
        .core_reset    (core_reset),
        .link_reset    (link_reset),
        .scan_en       (scan_en),
        .fifo_valid    (fifo_valid),
        .fifo_head     (fifo_head),
        .fifo_pop      (fifo_pop),
        .drain_empty   (drain_empty),
        .drain_idle    (drain_idle),
        .drain_read    (drain_read),
        .drain_address (drain_address),
        .drain_log     (drain_log),
        .swap          (swap),
        .swap_count    (swap_count),
        .swap_log      (swap_log),
        .log_ce        (log_ce),
        .log_we        (log_we),
        .log_addr      (log_addr),
        .log_wdata     (log_wdata),
        .hazard_count  (hazard_count),
        .idle          (hazard_idle)
    );

    twe_sram_256x64 u_log_0 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (log_ce[0]),
        .we          (log_we[0]),
        .addr        (log_addr[0]),
        .wdata       (log_wdata),
        .rdata       (log_rdata[0]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[16])
    );

    twe_sram_256x64 u_log_1 (
        .clk         (clk),
        .reset       (core_reset),
        .ce          (log_ce[1]),
        .we          (log_we[1]),
        .addr        (log_addr[1]),
        .wdata       (log_wdata),
        .rdata       (log_rdata[1]),
        .bist_enable (bist_enable),
        .bist_ce     (bist_ce),
        .bist_we     (bist_we),
        .bist_addr   (bist_addr),
        .bist_data   (bist_data),
        .bist_check  (bist_check),
        .bist_fail   (bist_fail[17])
    );

    twe_log_drain u_log_drain (
        .clk          (clk),
        .reset        (link_reset),
        .scan_en      (scan_en),
        .swap         (swap),
        .swap_count   (swap_count),
        .swap_log     (swap_log),
        .empty        (drain_empty),
        .idle         (drain_idle),
        .read         (drain_read),
        .read_address (drain_address),
        .read_log     (drain_log),
        .log_rdata    (log_rdata),
        .beat_valid   (beat_valid),
        .beat_record  (beat_record),
        .beat_ready   (beat_ready)
    );

    // REQUEST DECODER
    twe_decoder u_decoder (
        .clk            (clk),
        .reset          (link_reset),
        .scan_en        (scan_en),
        .rx_valid       (rx_valid),
        .rx_opcode      (rx_data[127:120]),
        .rx_tile        (rx_data[119:117]),
        .rx_address     (rx_data[116:108]),
        .rx_tag         (rx_data[103:96]),
        .rx_data        (rx_data[63:0]),
        .rx_ready       (rx_ready),
        .resp_valid     (resp_valid),
        .resp_refused   (resp_refused),
        .resp_opcode    (resp_opcode),
        .resp_tag       (resp_tag),
        .resp_data      (resp_data),
        .resp_ready     (resp_ready),
        .busy           (busy),
        .imem_write     (imem_write),
        .dmem_write     (dmem_write),
        .write_slot     (write_slot),
        .imem_wdata     (imem_wdata),
        .dmem_wdata     (dmem_wdata),
        .reg_write      (reg_write),
        .reg_address    (reg_address),
        .reg_wdata      (reg_wdata),
        .reg_rdata      (reg_rdata),
        .run_start      (run_start),
        .run_stop       (run_stop),
        .access_start   (access_start),
        .access_tile    (access_tile),
        .access_write   (access_write),
        .access_address (access_address),
        .access_wdata   (access_wdata),
        .access_ready   (access_ready),
        .access_done    (access_done),
        .access_rdata   (access_rdata)
    );

    // TILE ACCESS
    // Reset with the core only, so that an access under way when the link
    // resets still completes.
    twe_cfg_access u_cfg_access (
        .clk        (clk),
        .reset      (core_reset),
        .scan_en    (scan_en),
        .start      (access_start),
        .tile       (access_tile),
        .write      (access_write),
        .address    (access_address),
        .wdata      (access_wdata),
        .ready      (access_ready),
        .done       (access_done),
        .rdata      (access_rdata),
        .cfg_valid  (cfg_valid),
        .cfg_write  (cfg_write),
        .cfg_addr   (cfg_addr),
        .cfg_wdata  (cfg_wdata),
        .cfg_rvalid (cfg_rvalid),
        .cfg_rdata  (cfg_rdata)
    );

    // RESPONSE PACKER
    twe_packer u_packer (
        .clk          (clk),
        .reset        (link_reset),
        .scan_en      (scan_en),
        .resp_valid   (resp_valid),
        .resp_refused (resp_refused),
        .resp_opcode  (resp_opcode),
        .resp_tag     (resp_tag),
        .resp_data    (resp_data),
        .resp_ready   (resp_ready),
        .beat_valid   (beat_valid),
        .beat_record  (beat_record),
        .beat_ready   (beat_ready),
        .tx_valid     (tx_valid),
        .tx_data      (tx_data),
        .tx_ready     (tx_ready)
    );

    // CLUSTER REGISTERS
    twe_registers u_registers (
        .clk               (clk),
        .reset             (core_reset),
        .write             (reg_write),
        .address           (reg_address),
        .wdata             (reg_wdata),
        .rdata             (reg_rdata),
        .start_slot        (start_slot),
        .end_slot          (end_slot),
        .run_mask          (run_mask),
        .pass_limit        (pass_limit),
        .stop_request      (stop_request),
        .next_slot_write   (next_slot_write),
        .pass_count_write  (pass_count_write),
        .bist_start        (bist_start),
        .run_command       (run_command),
        .busy              (busy),
        .neighbor_pause    (neighbor_pause),
        .hazard_stall      (hazard_stall),
        .bist_running      (bist_running),
        .bist_done         (bist_done),
        .bist_failed       (bist_failed),
        .neighbor_ack_in   (neighbor_ack_in),
        .neighbor_req_out  (nbr_stop_req_out),
        .next_slot         (next_slot),
        .pass_count        (pass_count),
        .bist_fail_sram    (bist_fail_sram),
        .bist_fail_address (bist_fail_address),
        .hazard_count      (hazard_count),
        .eval_issued       (issue_delay_valid)
    );

    // NEIGHBOUR HANDSHAKE
    twe_neighbor u_neighbor (
        .clk              (clk),
        .reset            (core_reset),
        .nbr_stop_req_in  (nbr_stop_req_in),
        .nbr_stop_ack_in  (nbr_stop_ack_in),
        .nbr_stop_req_out (nbr_stop_req_out),
        .nbr_stop_ack_out (nbr_stop_ack_out),
        .stop_request     (stop_request),
        .drained          (~slots_active),
        .pause            (neighbor_pause),
        .ack_in           (neighbor_ack_in)
    );

    // MEMORY BIST
    twe_bist #(
        .SRAMS (SRAMS)
    ) u_bist (
        .clk          (clk),
        .reset        (core_reset),
        .start        (bist_start),
        .hazard_idle  (hazard_idle),
        .bist_enable  (bist_enable),
        .bist_ce      (bist_ce),
        .bist_we      (bist_we),
        .bist_addr    (bist_addr),
        .bist_data    (bist_data),
        .bist_check   (bist_check),
        .bist_fail    (bist_fail),
        .running      (bist_running),
        .done         (bist_done),
        .failed       (bist_failed),
        .fail_sram    (bist_fail_sram),
        .fail_address (bist_fail_address)
    );

endmodule
