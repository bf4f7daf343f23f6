// Evaluator tile: four state banks, the evaluation pipeline and the access port.
module twe_tile
    import twe_pkg::*;
(
    input  logic            clk,
    input  logic            rst_n,

    input  logic            issue_valid,
    input  logic [7:0]      issue_slot,
    input  logic [63:0]     issue_instr,
    input  logic            issue_delay_valid,
    input  logic [127:0]    issue_delay,

    input  logic            xin_valid,
    input  logic [1:0]      xin_value,
    input  logic [10:0]     xin_min,
    input  logic [10:0]     xin_max,

    output logic            xout_valid,
    output logic [1:0]      xout_value,
    output logic [10:0]     xout_min,
    output logic [10:0]     xout_max,

    output logic            hz_valid,
    output logic [42:0]     hz_record,

    input  logic            cfg_valid,
    input  logic            cfg_write,
    input  logic [8:0]      cfg_addr,
    input  logic [23:0]     cfg_wdata,
    output logic            cfg_rvalid,
    output logic [23:0]     cfg_rdata,

    input  logic            ctl_run,
    output logic            ctl_busy,

    input  logic            scan_en,
    input  logic [7:0]      scan_in,
    output logic [7:0]      scan_out
);

    // Instruction fields that travel with a slot to the end of the pipeline.
    typedef struct packed {
        logic       eval;
        logic       check_capture;
        logic       check_glitch;
        logic [5:0] out_index;
        logic [1:0] import_bank;
        logic [7:0] slot;
    } slot_fields_t;

    logic                                       reset;
    logic                                       activity;
    logic                                       root_enable;
    logic                                       tile_clk;

    logic                                       t0_valid;
    logic [58:0]                                t0_instr;
    logic [7:0]                                 t0_slot;
    slot_fields_t                               t0_fields;
    logic                                       issue_clk;

    logic [127:0]                               delay;
    logic                                       delay_clk;

    logic [3:0][BANK_DEPTH-1:0][NET_BITS-1:0]   bank_entries;
    logic [3:0][7:0]                            read_address;
    logic [3:0][NET_BITS-1:0]                   read_net;
    logic [3:0]                                 t0_depend;
    logic                                       e1_valid;
    logic [3:0][NET_BITS-1:0]                   e1_net;
    logic [3:0]                                 e1_depend;
    logic [15:0]                                e1_truth;
    slot_fields_t                               e1_fields;
    logic                                       e1_clk;

    logic [10:0]                                window_rise_min;
    logic [10:0]                                window_rise_max;
    logic [10:0]                                window_fall_min;
    logic [10:0]                                window_fall_max;
    logic [10:0]                                window_late;
    logic [10:0]                                window_early;
    logic [3:0][1:0]                            pin_value;
    logic [1:0]                                 truth_value;
    logic                                       e2_valid;
    logic [1:0]                                 e2_value;
    logic [10:0]                                e2_rise_min;
    logic [10:0]                                e2_rise_max;
    logic [10:0]                                e2_fall_min;
    logic [10:0]                                e2_fall_max;
    logic [10:0]                                e2_late;
    logic [10:0]                                e2_early;
    slot_fields_t                               e2_fields;
    logic                                       e2_clk;

    logic [10:0]                                out_min;
    logic [10:0]                                out_max;
    logic [3:0]                                 capture;
    logic                                       glitch;
    logic                                       home_write;
    logic [NET_BITS-1:0]                        home_net;
    logic                                       e3_valid;
    logic [5:0]                                 e3_out_index;
    logic [1:0]                                 e3_import_bank;
    logic                                       e3_clk;

    logic                                       hop_valid;
    logic                                       hop_xin_valid;
    logic [NET_BITS-1:0]                        hop_net;
    logic [5:0]                                 hop_out_index;
    logic [1:0]                                 hop_import_bank;
    logic                                       hop_clk;
    logic                                       import_write;

    logic                                       state_read;
    logic                                       state_write;
    logic [7:0]                                 state_address;
    logic [NET_BITS-1:0]                        state_wdata;
    logic [3:0][10:0]                           capture_edge;
    logic [10:0]                                glitch_threshold;
    logic                                       access_busy_next;
    logic                                       access_active;
    logic                                       busy_next;

    // CLOCK ROOT AND RESET
    // The pins enter the root enable without a register, so that a stopped
    // tile still takes a reset, an access or a run. The registered terms keep
    // the clock on until every port and pipeline register holds its idle 0.
    assign root_enable = !rst_n || ctl_run || cfg_valid || activity;

    twe_clock_gate u_root_gate (
        .clk         (clk),
        .enable      (root_enable),
        .test_enable (scan_en),
        .gated_clk   (tile_clk)
    );

    always_ff @(posedge tile_clk) begin
        reset <= !rst_n;
    end

    // T0: ISSUE PORT
    twe_clock_gate u_issue_gate (
        .clk         (tile_clk),
        .enable      (reset || issue_valid),
        .test_enable (scan_en),
        .gated_clk   (issue_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            t0_valid <= 1'b0;
        end else begin
            t0_valid <= issue_valid;
        end
    end

    always_ff @(posedge issue_clk) begin
        if (reset) begin
            t0_instr <= '0;
            t0_slot <= '0;
        end else begin
            t0_instr <= issue_instr[58:0];
            t0_slot <= issue_slot;
        end
    end

    assign t0_fields.eval = t0_instr[I_EVAL];
    assign t0_fields.check_capture = t0_instr[I_CHECK_CAPTURE];
    assign t0_fields.check_glitch = t0_instr[I_CHECK_GLITCH];
    assign t0_fields.out_index = t0_instr[I_OUT_INDEX_LSB +: 6];
    assign t0_fields.import_bank = t0_instr[I_IMPORT_BANK_LSB +: 2];
    assign t0_fields.slot = t0_slot;

    // DEPENDENCE MASK
    always_comb begin
        for (int pin = 0; pin < 4; pin++) begin
            t0_depend[pin] = 1'b0;
            for (int minterm = 0; minterm < 16; minterm++) begin
                if (t0_instr[I_TRUTH_LSB + minterm] != t0_instr[I_TRUTH_LSB + (minterm ^ (1 << pin))]) begin
                    t0_depend[pin] = 1'b1;
                end
            end
        end
    end

    // E1: BANK READ
    // Pin 0 takes the access address while no slot is in T0, so a state
    // unload reuses its select instead of a fifth one.
    assign read_address[0] = t0_valid ? t0_instr[I_PIN_LSB +: 8] : state_address;
    assign read_address[1] = t0_instr[I_PIN_LSB + 8 +: 8];
    assign read_address[2] = t0_instr[I_PIN_LSB + 16 +: 8];
    assign read_address[3] = t0_instr[I_PIN_LSB + 24 +: 8];

    for (genvar pin = 0; pin < 4; pin++) begin : g_read
        twe_tile_read u_read (
            .address (read_address[pin]),
            .entries (bank_entries),
            .net     (read_net[pin])
        );
    end

    // E1: REGISTERS
    twe_clock_gate u_e1_gate (
        .clk         (tile_clk),
        .enable      (reset || t0_valid || state_read),
        .test_enable (scan_en),
        .gated_clk   (e1_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            e1_valid <= 1'b0;
        end else begin
            e1_valid <= t0_valid;
        end
    end

    always_ff @(posedge e1_clk) begin
        if (reset) begin
            e1_net <= '0;
            e1_depend <= '0;
            e1_truth <= '0;
            e1_fields <= '0;
        end else begin
            e1_net <= read_net;
            e1_depend <= t0_depend;
            e1_truth <= t0_instr[I_TRUTH_LSB +: 16];
            e1_fields <= t0_fields;
        end
    end

    // E1: DELAY PORT
    twe_clock_gate u_delay_gate (
        .clk         (tile_clk),
        .enable      (reset || issue_delay_valid),
        .test_enable (scan_en),
        .gated_clk   (delay_clk)
    );

    always_ff @(posedge delay_clk) begin
        if (reset) begin
            delay <= '0;
        end else begin
            delay <= issue_delay;
        end
    end

    // E2: WINDOWS AND VALUE
    twe_tile_window u_window (
        .net      (e1_net),
        .delay    (delay),
        .depend   (e1_depend),
        .rise_min (window_rise_min),
        .rise_max (window_rise_max),
        .fall_min (window_fall_min),
        .fall_max (window_fall_max),
        .late     (window_late),
        .early    (window_early)
    );

    always_comb begin
        for (int pin = 0; pin < 4; pin++) begin
            pin_value[pin] = e1_net[pin][23:22];
        end
    end

    twe_tile_truth u_truth (
        .truth     (e1_truth),
        .pin_value (pin_value),
        .value     (truth_value)
    );

    // E2: REGISTERS
    twe_clock_gate u_e2_gate (
        .clk         (tile_clk),
        .enable      (reset || e1_valid),
        .test_enable (scan_en),
        .gated_clk   (e2_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            e2_valid <= 1'b0;
        end else begin
            e2_valid <= e1_valid;
        end
    end

    always_ff @(posedge e2_clk) begin
        if (reset) begin
            e2_value <= V_ZERO;
            e2_rise_min <= '0;
            e2_rise_max <= '0;
            e2_fall_min <= '0;
            e2_fall_max <= '0;
            e2_late <= '0;
            e2_early <= '0;
            e2_fields <= '0;
        end else begin
            e2_value <= truth_value;
            e2_rise_min <= window_rise_min;
            e2_rise_max <= window_rise_max;
            e2_fall_min <= window_fall_min;
            e2_fall_max <= window_fall_max;
            e2_late <= window_late;
            e2_early <= window_early;
            e2_fields <= e1_fields;
        end
    end

    // E3: OUTPUT AND CHECKS
    twe_tile_check u_check (
        .value            (e2_value),
        .rise_min         (e2_rise_min),
        .rise_max         (e2_rise_max),
        .fall_min         (e2_fall_min),
        .fall_max         (e2_fall_max),
        .late             (e2_late),
        .early            (e2_early),
        .check_capture    (e2_fields.check_capture),
        .check_glitch     (e2_fields.check_glitch),
        .capture_edge     (capture_edge),
        .glitch_threshold (glitch_threshold),
        .out_min          (out_min),
        .out_max          (out_max),
        .capture          (capture),
        .glitch           (glitch)
    );

    assign home_write = e2_valid && e2_fields.eval;
    assign home_net = {e2_value, out_min, out_max};

    // E3: EXCHANGE AND HAZARD PORTS
    twe_clock_gate u_e3_gate (
        .clk         (tile_clk),
        .enable      (reset || e2_valid),
        .test_enable (scan_en),
        .gated_clk   (e3_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            e3_valid <= 1'b0;
            xout_valid <= 1'b0;
            hz_valid <= 1'b0;
        end else begin
            e3_valid <= e2_valid;
            xout_valid <= home_write;
            hz_valid <= home_write && (capture != 4'b0 || glitch);
        end
    end

    always_ff @(posedge e3_clk) begin
        if (reset) begin
            xout_value <= V_ZERO;
            xout_min <= '0;
            xout_max <= '0;
            hz_record <= '0;
            e3_out_index <= '0;
            e3_import_bank <= '0;
        end else begin
            xout_value <= e2_value;
            xout_min <= out_min;
            xout_max <= out_max;
            hz_record <= {e2_fields.slot, e2_fields.out_index, capture, glitch, home_net};
            e3_out_index <= e2_fields.out_index;
            e3_import_bank <= e2_fields.import_bank;
        end
    end

    // HOP: EXCHANGE INPUT PORT
    twe_clock_gate u_hop_gate (
        .clk         (tile_clk),
        .enable      (reset || (e3_valid && e3_import_bank != 2'd0)),
        .test_enable (scan_en),
        .gated_clk   (hop_clk)
    );

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            hop_valid <= 1'b0;
            hop_xin_valid <= 1'b0;
        end else begin
            hop_valid <= e3_valid;
            hop_xin_valid <= xin_valid;
        end
    end

    always_ff @(posedge hop_clk) begin
        if (reset) begin
            hop_net <= '0;
            hop_out_index <= '0;
            hop_import_bank <= '0;
        end else begin
            hop_net <= {xin_value, xin_min, xin_max};
            hop_out_index <= e3_out_index;
            hop_import_bank <= e3_import_bank;
        end
    end

    assign import_write = hop_valid && hop_xin_valid && hop_import_bank != 2'd0;

    // STATE BANKS
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
        twe_tile_bank u_bank (
            .clk          (tile_clk),
            .reset        (reset),
            .scan_en      (scan_en),
            .pipe_write   (bank == 0 ? home_write : import_write && hop_import_bank == 2'(bank)),
            .pipe_index   (bank == 0 ? e2_fields.out_index : hop_out_index),
            .pipe_data    (bank == 0 ? home_net : hop_net),
            .access_write (state_write && state_address[7:6] == 2'(bank)),
            .access_index (state_address[5:0]),
            .access_data  (state_wdata),
            .entries      (bank_entries[bank])
        );
    end

    // ACCESS PORT
    twe_tile_access u_access (
        .clk              (tile_clk),
        .reset            (reset),
        .scan_en          (scan_en),
        .cfg_valid        (cfg_valid),
        .cfg_write        (cfg_write),
        .cfg_addr         (cfg_addr),
        .cfg_wdata        (cfg_wdata),
        .cfg_rvalid       (cfg_rvalid),
        .cfg_rdata        (cfg_rdata),
        .state_read       (state_read),
        .state_write      (state_write),
        .state_address    (state_address),
        .state_wdata      (state_wdata),
        .state_rdata      (e1_net[0]),
        .capture_edge     (capture_edge),
        .glitch_threshold (glitch_threshold),
        .busy_next        (access_busy_next),
        .active           (access_active)
    );

    // BUSY AND ACTIVITY
    assign busy_next = issue_valid || t0_valid || e1_valid || e2_valid || e3_valid || access_busy_next;

    always_ff @(posedge tile_clk) begin
        if (reset) begin
            ctl_busy <= 1'b0;
        end else begin
            ctl_busy <= busy_next;
        end
    end

    assign activity = reset || t0_valid || e1_valid || e2_valid || e3_valid || hop_valid
                   || hop_xin_valid || xout_valid || hz_valid || ctl_busy || access_active;

    // SCAN
    // The chains are stitched after synthesis, and scan_in is connected then.
    assign scan_out = '0;

    // UNUSED INPUTS
    // import_source and the reserved bits of the instruction serve the top.
    logic unused_inputs;
    assign unused_inputs = ^{issue_instr[63:59], scan_in};

endmodule
