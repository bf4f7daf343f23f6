// Cluster registers, status and performance counters.
module twe_registers
    import twe_pkg::*;
(
    input  logic                clk,
    input  logic                reset,

    input  logic                write,
    input  logic [7:0]          address,
    input  logic [15:0]         wdata,
    output logic [63:0]         rdata,

    output logic [7:0]          start_slot,
    output logic [7:0]          end_slot,
    output logic [TILES-1:0]    run_mask,
    output logic [15:0]         pass_limit,
    output logic                stop_request,
    output logic                next_slot_write,
    output logic                pass_count_write,
    output logic                bist_start,

    input  logic                run_command,
    input  logic                busy,
    input  logic                neighbor_pause,
    input  logic                hazard_stall,
    input  logic                bist_running,
    input  logic                bist_done,
    input  logic                bist_failed,
    input  logic                neighbor_ack_in,
    input  logic                neighbor_req_out,
    input  logic [7:0]          next_slot,
    input  logic [15:0]         pass_count,
    input  logic [4:0]          bist_fail_sram,
    input  logic [7:0]          bist_fail_address,
    input  logic [31:0]         hazard_count,
    input  logic [TILES-1:0]    eval_issued
);

    logic [3:0]     eval_sum;
    logic [16:0]    eval_low_next;
    logic [15:0]    eval_low;
    logic [15:0]    eval_high;
    logic           eval_carry;
    logic [16:0]    run_low_next;
    logic [15:0]    run_low;
    logic [15:0]    run_high;
    logic           run_carry;
    logic [31:0]    eval_total;
    logic [31:0]    run_cycles;
    logic [31:0]    status;

    // WRITES
    assign next_slot_write = write & (address == R_NEXT_SLOT);
    assign pass_count_write = write & (address == R_PASS_COUNT);
    assign bist_start = write & (address == R_BIST_CTRL) & wdata[0];

    always_ff @(posedge clk) begin
        if (reset) begin
            start_slot <= 8'd0;
            end_slot <= 8'd255;
            run_mask <= '1;
            pass_limit <= 16'd0;
            stop_request <= 1'b0;
        end else if (write) begin
            case (address)
                R_START_SLOT: start_slot <= wdata[7:0];
                R_END_SLOT: end_slot <= wdata[7:0];
                R_RUN_MASK: run_mask <= wdata[TILES-1:0];
                R_PASS_LIMIT: pass_limit <= wdata[15:0];
                R_NBR_CTRL: stop_request <= wdata[0];
                default: ;
            endcase
        end
    end

    // PERFORMANCE COUNTERS
    // Each count is kept in two halves, and the upper half takes the carry
    // one cycle later, so that no 32-bit carry chain sits in one cycle. A
    // read adds a carry still in flight.
    always_comb begin
        eval_sum = 4'd0;
        for (int t = 0; t < TILES; t++) begin
            eval_sum = eval_sum + 4'(eval_issued[t]);
        end
    end

    assign eval_low_next = {1'b0, eval_low} + 17'(eval_sum);
    assign run_low_next = {1'b0, run_low} + 17'(run_command);

    always_ff @(posedge clk) begin
        if (reset) begin
            eval_low <= 16'd0;
            eval_carry <= 1'b0;
            eval_high <= 16'd0;
            run_low <= 16'd0;
            run_carry <= 1'b0;
            run_high <= 16'd0;
        end else begin
            eval_low <= eval_low_next[15:0];
            eval_carry <= eval_low_next[16];
            eval_high <= eval_high + 16'(eval_carry);
            run_low <= run_low_next[15:0];
            run_carry <= run_low_next[16];
            run_high <= run_high + 16'(run_carry);
        end
    end

    assign eval_total = {eval_high + 16'(eval_carry), eval_low};
    assign run_cycles = {run_high + 16'(run_carry), run_low};

    // READS
    assign status = {
        23'd0,
        neighbor_req_out,
        neighbor_ack_in,
        bist_failed,
        bist_done,
        bist_running,
        hazard_stall,
        neighbor_pause,
        busy,
        run_command
    };

    always_comb begin
        case (address)
            R_CONFIG: rdata = {52'd0, 4'(TILES), 8'(BANK_DEPTH)};
            R_STATUS: rdata = {32'd0, status};
            R_START_SLOT: rdata = {56'd0, start_slot};
            R_END_SLOT: rdata = {56'd0, end_slot};
            R_RUN_MASK: rdata = {56'd0, run_mask};
            R_PASS_LIMIT: rdata = {48'd0, pass_limit};
            R_PASS_COUNT: rdata = {48'd0, pass_count};
            R_NEXT_SLOT: rdata = {56'd0, next_slot};
            R_NBR_CTRL: rdata = {63'd0, stop_request};
            R_BIST_RESULT: rdata = {48'd0, bist_fail_address, 1'b0, bist_fail_sram, bist_failed, bist_done};
            R_HAZARD_COUNT: rdata = {32'd0, hazard_count};
            R_PERF: rdata = {run_cycles, eval_total};
            default: rdata = 64'd0;
        endcase
    end

endmodule
