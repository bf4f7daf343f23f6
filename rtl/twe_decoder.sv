// Host request decoder: one request at a time, each answered by one response.
module twe_decoder
    import twe_pkg::*;
(
    input  logic                clk,
    input  logic                reset,
    input  logic                scan_en,

    input  logic                rx_valid,
    input  logic [7:0]          rx_opcode,
    input  logic [2:0]          rx_tile,
    input  logic [8:0]          rx_address,
    input  logic [7:0]          rx_tag,
    input  logic [63:0]         rx_data,
    output logic                rx_ready,

    output logic                resp_valid,
    output logic                resp_refused,
    output logic [7:0]          resp_opcode,
    output logic [7:0]          resp_tag,
    output logic [63:0]         resp_data,
    input  logic                resp_ready,

    input  logic                busy,

    output logic [TILES-1:0]    imem_write,
    output logic [TILES-1:0]    dmem_write,
    output logic [7:0]          write_slot,
    output logic [63:0]         imem_wdata,
    output logic [127:0]        dmem_wdata,

    output logic                reg_write,
    output logic [7:0]          reg_address,
    output logic [15:0]         reg_wdata,
    input  logic [63:0]         reg_rdata,

    output logic                run_start,
    output logic                run_stop,

    output logic                access_start,
    output logic [2:0]          access_tile,
    output logic                access_write,
    output logic [8:0]          access_address,
    output logic [23:0]         access_wdata,
    input  logic                access_ready,
    input  logic                access_done,
    input  logic [23:0]         access_rdata
);

    typedef enum logic [1:0] {
        S_IDLE,
        S_EXECUTE,
        S_ACCESS,
        S_RESPOND
    } state_t;

    state_t         state;
    logic           accept;
    logic [7:0]     req_opcode;
    logic [2:0]     req_tile;
    logic [8:0]     req_address;
    logic [7:0]     req_tag;
    logic [63:0]    req_data;
    logic           known;
    logic           needs_idle;
    logic           half_match;
    logic           refuse;
    logic [7:0]     reason;
    logic           accepted;
    logic           tile_access;
    logic           answer;
    logic [64:0]    answer_next;
    logic           hold_half;
    logic           held_valid;
    logic [2:0]     held_tile;
    logic [7:0]     held_slot;
    logic [63:0]    held_data;
    logic [7:0]     tile_select;

    // REQUEST REGISTER
    assign rx_ready = (state == S_IDLE) & ~reset;
    assign accept = rx_valid & rx_ready;

    twe_gated_register #(
        .WIDTH (92)
    ) u_request (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (accept),
        .d       ({rx_opcode, rx_tile, rx_address, rx_tag, rx_data}),
        .q       ({req_opcode, req_tile, req_address, req_tag, req_data})
    );

    // REFUSAL RULES
    always_comb begin
        known = 1'b1;
        needs_idle = 1'b0;
        case (req_opcode)
            OP_IWRITE, OP_DWRLO, OP_DWRHI, OP_TWRITE, OP_START: needs_idle = 1'b1;
            OP_TREAD: needs_idle = ~req_address[8];
            OP_RWRITE: needs_idle = req_address[7:0] != R_NBR_CTRL;
            OP_RREAD, OP_STOP: needs_idle = 1'b0;
            default: known = 1'b0;
        endcase
    end

    assign half_match = held_valid & (held_tile == req_tile) & (held_slot == req_address[7:0]);

    always_comb begin
        refuse = 1'b1;
        reason = 8'd0;
        if (!known) begin
            reason = ERR_OPCODE;
        end else if (needs_idle && busy) begin
            reason = ERR_BUSY;
        end else if (req_opcode == OP_DWRHI && !half_match) begin
            reason = ERR_DELAY_HALF;
        end else begin
            refuse = 1'b0;
        end
    end

    assign accepted = (state == S_EXECUTE) & ~refuse;
    assign tile_access = (req_opcode == OP_TWRITE) | (req_opcode == OP_TREAD);
    assign tile_select = TILES'(1) << req_tile;
    assign hold_half = accepted & (req_opcode == OP_DWRLO);

    // SEQUENCE
    always_ff @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            resp_valid <= 1'b0;
            imem_write <= '0;
            dmem_write <= '0;
            reg_write <= 1'b0;
            run_start <= 1'b0;
            run_stop <= 1'b0;
            access_start <= 1'b0;
            held_valid <= 1'b0;
        end else begin
            imem_write <= '0;
            dmem_write <= '0;
            reg_write <= 1'b0;
            run_start <= 1'b0;
            run_stop <= 1'b0;
            access_start <= 1'b0;
            case (state)
                S_IDLE: begin
                    if (accept) begin
                        state <= S_EXECUTE;
                    end
                end
                S_EXECUTE: begin
                    if (!refuse && tile_access) begin
                        if (access_ready) begin
                            access_start <= 1'b1;
                            state <= S_ACCESS;
                        end
                    end else begin
                        resp_valid <= 1'b1;
                        state <= S_RESPOND;
                        if (!refuse) begin
                            imem_write <= (req_opcode == OP_IWRITE) ? tile_select : '0;
                            dmem_write <= (req_opcode == OP_DWRHI) ? tile_select : '0;
                            reg_write <= req_opcode == OP_RWRITE;
                            run_start <= req_opcode == OP_START;
                            run_stop <= req_opcode == OP_STOP;
                        end
                        if (hold_half) begin
                            held_valid <= 1'b1;
                        end else if (req_opcode == OP_DWRHI) begin
                            held_valid <= 1'b0;
                        end
                    end
                end
                S_ACCESS: begin
                    if (access_done) begin
                        resp_valid <= 1'b1;
                        state <= S_RESPOND;
                    end
                end
                S_RESPOND: begin
                    if (resp_ready) begin
                        resp_valid <= 1'b0;
                        state <= S_IDLE;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // RESPONSE DATA
    always_comb begin
        answer = 1'b0;
        answer_next = 65'd0;
        if (state == S_EXECUTE && (refuse || !tile_access)) begin
            answer = 1'b1;
            if (refuse) begin
                answer_next = {1'b1, 56'd0, reason};
            end else if (req_opcode == OP_RREAD) begin
                answer_next = {1'b0, reg_rdata};
            end
        end else if (state == S_ACCESS && access_done) begin
            answer = 1'b1;
            if (req_opcode == OP_TREAD) begin
                answer_next = {1'b0, 40'd0, access_rdata};
            end
        end
    end

    twe_gated_register #(
        .WIDTH (65)
    ) u_response (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (answer),
        .d       (answer_next),
        .q       ({resp_refused, resp_data})
    );

    assign resp_opcode = req_opcode;
    assign resp_tag = req_tag;

    // HELD DELAY HALF
    twe_gated_register #(
        .WIDTH (75)
    ) u_held (
        .clk     (clk),
        .reset   (reset),
        .scan_en (scan_en),
        .load    (hold_half),
        .d       ({req_tile, req_address[7:0], req_data}),
        .q       ({held_tile, held_slot, held_data})
    );

    // REQUEST FIELDS TO THE UNITS
    assign write_slot = req_address[7:0];
    assign imem_wdata = req_data;
    assign dmem_wdata = {req_data, held_data};
    assign reg_address = req_address[7:0];
    assign reg_wdata = req_data[15:0];
    assign access_tile = req_tile;
    assign access_write = req_opcode == OP_TWRITE;
    assign access_address = req_address;
    assign access_wdata = req_data[23:0];

endmodule
