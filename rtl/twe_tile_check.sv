// Output window select and hazard checks of one evaluation.
module twe_tile_check
    import twe_pkg::*;
(
    input  logic [1:0]          value,          // zero, one or X
    input  logic [10:0]         rise_min,
    input  logic [10:0]         rise_max,
    input  logic [10:0]         fall_min,
    input  logic [10:0]         fall_max,
    input  logic [10:0]         late,
    input  logic [10:0]         early,
    input  logic                check_capture,
    input  logic                check_glitch,
    input  logic [3:0][10:0]    capture_edge,
    input  logic [10:0]         glitch_threshold,
    output logic [10:0]         out_min,
    output logic [10:0]         out_max,
    output logic [3:0]          capture,
    output logic                glitch
);

    logic        is_one;
    logic        is_zero;
    logic        is_unknown;
    logic [10:0] union_min;
    logic [10:0] union_max;
    logic [11:0] early_limit;

    assign is_one = value == V_ONE;
    assign is_zero = value == V_ZERO;
    assign is_unknown = !is_one && !is_zero;

    // UNION AND OUTPUT SELECT
    assign union_min = (fall_min < rise_min) ? fall_min : rise_min;
    assign union_max = (fall_max > rise_max) ? fall_max : rise_max;

    assign out_min = ({11{is_one}} & rise_min) | ({11{is_zero}} & fall_min) | ({11{is_unknown}} & union_min);
    assign out_max = ({11{is_one}} & rise_max) | ({11{is_zero}} & fall_max) | ({11{is_unknown}} & union_max);

    // CAPTURE COMPARES
    // Each edge time is compared with the rise and fall windows in parallel
    // with the union, because an edge lies in the union exactly when it is at
    // or after one of the minima and at or before one of the maxima. An empty
    // window contains no edge, so it needs no separate test.
    always_comb begin
        for (int edge_number = 0; edge_number < 4; edge_number++) begin
            logic after_rise;
            logic before_rise;
            logic after_fall;
            logic before_fall;
            logic in_rise;
            logic in_fall;
            logic in_union;
            after_rise = capture_edge[edge_number] >= rise_min;
            before_rise = capture_edge[edge_number] <= rise_max;
            after_fall = capture_edge[edge_number] >= fall_min;
            before_fall = capture_edge[edge_number] <= fall_max;
            in_rise = after_rise && before_rise;
            in_fall = after_fall && before_fall;
            in_union = (after_rise || after_fall) && (before_rise || before_fall);
            capture[edge_number] = check_capture
                                 && ((is_one && in_rise) || (is_zero && in_fall) || (is_unknown && in_union));
        end
    end

    // GLITCH COMPARE
    // L - E > threshold is tested as L > E + threshold in 12 bits, which
    // cannot overflow and keeps L - E signed.
    assign early_limit = {1'b0, early} + {1'b0, glitch_threshold};
    assign glitch = check_glitch && ({1'b0, late} > early_limit);

endmodule
