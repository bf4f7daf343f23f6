// Tile access port: state loads and unloads, and the tile registers.
module twe_tile_access
    import twe_pkg::*;
(
    input  logic                    clk,
    input  logic                    reset,
    input  logic                    scan_en,

    input  logic                    cfg_valid,
    input  logic                    cfg_write,
    input  logic [8:0]              cfg_addr,
    input  logic [NET_BITS-1:0]     cfg_wdata,
    output logic                    cfg_rvalid,
    output logic [NET_BITS-1:0]     cfg_rdata,

    output logic                    state_read,     // load pin 0 of E1 from state_address
    output logic                    state_write,
    output logic [7:0]              state_address,  // {bank, index}
    output logic [NET_BITS-1:0]     state_wdata,
    input  logic [NET_BITS-1:0]     state_rdata,    // pin 0 of E1

    output logic [3:0][10:0]        capture_edge,
    output logic [10:0]             glitch_threshold,

    output logic                    busy_next,      // access in progress after this edge
    output logic                    active
);

    logic                   request;            // cfg_valid port register
    logic                   request_write;
    logic [8:0]             request_addr;
    logic [NET_BITS-1:0]    request_wdata;
    logic                   port_clk;
    logic                   taken;
    logic                   start;
    logic                   reply;
    logic                   register_space;
    logic [NET_BITS-1:0]    register_rdata;
    logic [NET_BITS-1:0]    read_data;

    // PORT REGISTERS
    twe_clock_gate u_port_gate (
        .clk         (clk),
        .enable      (reset || cfg_valid),
        .test_enable (scan_en),
        .gated_clk   (port_clk)
    );

    always_ff @(posedge clk) begin
        if (reset) begin
            request <= 1'b0;
        end else begin
            request <= cfg_valid;
        end
    end

    always_ff @(posedge port_clk) begin
        if (reset) begin
            request_write <= 1'b0;
            request_addr <= '0;
            request_wdata <= '0;
        end else begin
            request_write <= cfg_write;
            request_addr <= cfg_addr;
            request_wdata <= cfg_wdata;
        end
    end

    // ACCESS SEQUENCE
    // The access starts on the rise of the registered request, so a request
    // held for many cycles is performed once. Writes land at the end of the
    // start cycle. A state read goes through the pin 0 select into E1, and the
    // reply follows one cycle later.
    always_ff @(posedge clk) begin
        if (reset) begin
            taken <= 1'b0;
            reply <= 1'b0;
        end else begin
            taken <= request;
            reply <= start;
        end
    end

    assign start = request && !taken;
    assign register_space = request_addr[8];

    assign state_read = start && !request_write && !register_space;
    assign state_write = start && request_write && !register_space;
    assign state_address = request_addr[7:0];
    assign state_wdata = request_wdata;

    // TILE REGISTERS
    always_ff @(posedge clk) begin
        if (reset) begin
            capture_edge <= '0;
            glitch_threshold <= '0;
        end else if (start && request_write) begin
            for (int edge_number = 0; edge_number < 4; edge_number++) begin
                if (request_addr == TA_CAPTURE_EDGE0 + 9'(edge_number)) begin
                    capture_edge[edge_number] <= request_wdata[10:0];
                end
            end
            if (request_addr == TA_GLITCH) begin
                glitch_threshold <= request_wdata[10:0];
            end
        end
    end

    always_comb begin
        register_rdata = '0;
        for (int edge_number = 0; edge_number < 4; edge_number++) begin
            if (request_addr == TA_CAPTURE_EDGE0 + 9'(edge_number)) begin
                register_rdata = NET_BITS'(capture_edge[edge_number]);
            end
        end
        if (request_addr == TA_GLITCH) begin
            register_rdata = NET_BITS'(glitch_threshold);
        end
        if (request_addr == TA_DEPTH) begin
            register_rdata = NET_BITS'(BANK_DEPTH);
        end
    end

    // REPLY
    assign read_data = register_space ? register_rdata : state_rdata;

    always_ff @(posedge clk) begin
        if (reset) begin
            cfg_rvalid <= 1'b0;
            cfg_rdata <= '0;
        end else begin
            cfg_rvalid <= reply;
            cfg_rdata <= (reply && !request_write) ? read_data : '0;
        end
    end

    // ACTIVITY
    assign busy_next = cfg_valid || start || reply;
    assign active = request || taken || reply || cfg_rvalid;

endmodule
