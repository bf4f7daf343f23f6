// Shared sizes, field positions and codes of the evaluator cluster.
package twe_pkg;

    // SIZES
    localparam int BANK_DEPTH   = 48;   // nets per state bank, set from the first synthesis count
    localparam int TILES        = 8;
    localparam int SLOTS        = 256;
    localparam int WINDOW_BITS  = 11;
    localparam int NET_BITS     = 24;
    localparam int HZ_FIFO_DEPTH = 8;
    localparam int LOG_DEPTH    = 256;
    localparam logic [10:0] WINDOW_MAX = 11'd2047;

    // FOUR-STATE VALUES
    localparam logic [1:0] V_ZERO = 2'b00;
    localparam logic [1:0] V_ONE  = 2'b01;
    localparam logic [1:0] V_X    = 2'b10;
    localparam logic [1:0] V_Z    = 2'b11;

    // INSTRUCTION WORD FIELDS
    localparam int I_EVAL          = 0;
    localparam int I_CHECK_CAPTURE = 1;
    localparam int I_CHECK_GLITCH  = 2;
    localparam int I_TRUTH_LSB     = 3;    // 16 bits
    localparam int I_OUT_INDEX_LSB = 19;   // 6 bits
    localparam int I_PIN_LSB       = 25;   // four slots of 8 bits
    localparam int I_IMPORT_BANK_LSB   = 57;   // 2 bits
    localparam int I_IMPORT_SOURCE_LSB = 59;   // 3 bits

    // TILE ADDRESS MAP
    localparam logic [8:0] TA_CAPTURE_EDGE0 = 9'h100;
    localparam logic [8:0] TA_GLITCH        = 9'h104;
    localparam logic [8:0] TA_DEPTH         = 9'h105;

    // HOST PACKET OPCODES
    localparam logic [7:0] OP_IWRITE = 8'h01;
    localparam logic [7:0] OP_DWRLO  = 8'h02;
    localparam logic [7:0] OP_DWRHI  = 8'h03;
    localparam logic [7:0] OP_TWRITE = 8'h04;
    localparam logic [7:0] OP_TREAD  = 8'h05;
    localparam logic [7:0] OP_RWRITE = 8'h06;
    localparam logic [7:0] OP_RREAD  = 8'h07;
    localparam logic [7:0] OP_START  = 8'h08;
    localparam logic [7:0] OP_STOP   = 8'h09;
    localparam logic [7:0] RSP_DONE    = 8'h80;
    localparam logic [7:0] RSP_REFUSED = 8'h81;
    localparam logic [7:0] RSP_HAZARD  = 8'h82;

    // REFUSAL REASONS
    localparam logic [7:0] ERR_BUSY       = 8'd1;
    localparam logic [7:0] ERR_OPCODE     = 8'd2;
    localparam logic [7:0] ERR_DELAY_HALF = 8'd3;

    // CLUSTER REGISTERS
    localparam logic [7:0] R_CONFIG       = 8'h00;
    localparam logic [7:0] R_STATUS       = 8'h01;
    localparam logic [7:0] R_START_SLOT   = 8'h02;
    localparam logic [7:0] R_END_SLOT     = 8'h03;
    localparam logic [7:0] R_RUN_MASK     = 8'h04;
    localparam logic [7:0] R_PASS_LIMIT   = 8'h05;
    localparam logic [7:0] R_PASS_COUNT   = 8'h06;
    localparam logic [7:0] R_NEXT_SLOT    = 8'h07;
    localparam logic [7:0] R_NBR_CTRL     = 8'h09;
    localparam logic [7:0] R_BIST_CTRL    = 8'h0A;
    localparam logic [7:0] R_BIST_RESULT  = 8'h0B;
    localparam logic [7:0] R_HAZARD_COUNT = 8'h0C;
    localparam logic [7:0] R_PERF         = 8'h0D;

endpackage
