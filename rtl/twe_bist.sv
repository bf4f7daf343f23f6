// March C- memory BIST controller for all SRAMs of the cluster.
module twe_bist #(
    parameter int SRAMS = 18
) (
    input  logic                clk,
    input  logic                reset,

    input  logic                start,
    input  logic                hazard_idle,        // logs and hazard FIFOs hold no record

    output logic                bist_enable,
    output logic                bist_ce,
    output logic                bist_we,
    output logic [7:0]          bist_addr,
    output logic                bist_data,
    output logic                bist_check,
    input  logic [SRAMS-1:0]    bist_fail,

    output logic                running,
    output logic                done,
    output logic                failed,
    output logic [4:0]          fail_sram,
    output logic [7:0]          fail_address
);

    typedef enum logic [1:0] {
        S_IDLE,
        S_WAIT,
        S_MARCH,
        S_FLUSH
    } state_t;

    state_t         state;
    logic [2:0]     element;
    logic           second;             // the write after a read at one address
    logic [7:0]     address;
    logic [1:0][7:0] address_delay;
    logic           flush_count;
    logic           downward;
    logic           has_read;
    logic           read_value;
    logic           last_address;
    logic           last_operation;
    logic [4:0]     first_fail;

    // MARCH ELEMENTS
    // 0 up (w0), 1 up (r0, w1), 2 up (r1, w0), 3 down (r0, w1),
    // 4 down (r1, w0), 5 up (r0). Backgrounds are solid words.
    assign downward = (element == 3'd3) | (element == 3'd4);
    assign has_read = element != 3'd0;
    assign read_value = (element == 3'd2) | (element == 3'd4);
    assign last_address = downward ? (address == 8'd0) : (address == 8'd255);
    assign last_operation = (element == 3'd0) | (element == 3'd5) | second;

    assign bist_enable = state == S_MARCH;
    assign bist_ce = state == S_MARCH;
    assign bist_we = (element == 3'd0) | second;
    assign bist_addr = address;
    assign bist_data = (element == 3'd0) ? 1'b0 : (second ? ~read_value : read_value);
    assign bist_check = has_read & ~second;

    always_ff @(posedge clk) begin
        if (reset) begin
            state <= S_IDLE;
            element <= 3'd0;
            second <= 1'b0;
            address <= 8'd0;
            flush_count <= 1'b0;
            running <= 1'b0;
            done <= 1'b0;
        end else begin
            case (state)
                S_IDLE: begin
                    if (start) begin
                        state <= S_WAIT;
                        running <= 1'b1;
                        done <= 1'b0;
                    end
                end
                S_WAIT: begin
                    if (hazard_idle) begin
                        state <= S_MARCH;
                        element <= 3'd0;
                        second <= 1'b0;
                        address <= 8'd0;
                    end
                end
                S_MARCH: begin
                    second <= has_read & ~second & (element != 3'd5);
                    if (last_operation) begin
                        if (last_address) begin
                            if (element == 3'd5) begin
                                state <= S_FLUSH;
                                flush_count <= 1'b0;
                            end else begin
                                element <= element + 3'd1;
                                address <= (element == 3'd2 || element == 3'd3) ? 8'd255 : 8'd0;
                            end
                        end else begin
                            address <= downward ? address - 8'd1 : address + 8'd1;
                        end
                    end
                end
                S_FLUSH: begin
                    // Two cycles for the last compare to come back from the wrappers.
                    flush_count <= 1'b1;
                    if (flush_count) begin
                        state <= S_IDLE;
                        running <= 1'b0;
                        done <= 1'b1;
                    end
                end
                default: begin
                    state <= S_IDLE;
                end
            endcase
        end
    end

    // FAIL CAPTURE
    always_comb begin
        first_fail = 5'd0;
        for (int s = SRAMS - 1; s >= 0; s--) begin
            if (bist_fail[s]) begin
                first_fail = 5'(s);
            end
        end
    end

    always_ff @(posedge clk) begin
        if (reset) begin
            address_delay <= '0;
            failed <= 1'b0;
            fail_sram <= 5'd0;
            fail_address <= 8'd0;
        end else begin
            address_delay <= {address_delay[0], address};
            if (state == S_IDLE && start) begin
                failed <= 1'b0;
                fail_sram <= 5'd0;
                fail_address <= 8'd0;
            end else if (!failed && (|bist_fail)) begin
                failed <= 1'b1;
                fail_sram <= first_fail;
                fail_address <= address_delay[1];
            end
        end
    end

endmodule
