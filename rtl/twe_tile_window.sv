// Pin delays and window trees of one evaluation.
module twe_tile_window
    import twe_pkg::*;
(
    input  logic [3:0][NET_BITS-1:0]   net,        // pin 0 to 3
    input  logic [127:0]               delay,
    input  logic [3:0]                 depend,
    output logic [10:0]                rise_min,
    output logic [10:0]                rise_max,
    output logic [10:0]                fall_min,
    output logic [10:0]                fall_max,
    output logic [10:0]                late,       // largest input min
    output logic [10:0]                early       // smallest input max
);

    function automatic logic [10:0] add_delay(input logic [10:0] arrival, input logic [7:0] pin_delay);
        logic [11:0] sum;
        sum = {1'b0, arrival} + {4'b0, pin_delay};
        return sum[11] ? WINDOW_MAX : sum[10:0];
    endfunction

    // All six pairs are compared at once and the winner is picked one-hot,
    // one compare deep instead of two. Ties go to the lower pin.
    function automatic logic [10:0] earliest(input logic [3:0][10:0] times);
        logic [5:0]      not_after;   // pairs 01, 02, 03, 12, 13, 23
        logic [3:0]      wins;
        logic [10:0]     result;
        not_after[0] = times[0] <= times[1];
        not_after[1] = times[0] <= times[2];
        not_after[2] = times[0] <= times[3];
        not_after[3] = times[1] <= times[2];
        not_after[4] = times[1] <= times[3];
        not_after[5] = times[2] <= times[3];
        wins[0] = not_after[0] && not_after[1] && not_after[2];
        wins[1] = !not_after[0] && not_after[3] && not_after[4];
        wins[2] = !not_after[1] && !not_after[3] && not_after[5];
        wins[3] = !not_after[2] && !not_after[4] && !not_after[5];
        result = '0;
        for (int pin = 0; pin < 4; pin++) begin
            result = result | ({11{wins[pin]}} & times[pin]);
        end
        return result;
    endfunction

    function automatic logic [10:0] latest(input logic [3:0][10:0] times);
        logic [5:0]      not_before;   // pairs 01, 02, 03, 12, 13, 23
        logic [3:0]      wins;
        logic [10:0]     result;
        not_before[0] = times[0] >= times[1];
        not_before[1] = times[0] >= times[2];
        not_before[2] = times[0] >= times[3];
        not_before[3] = times[1] >= times[2];
        not_before[4] = times[1] >= times[3];
        not_before[5] = times[2] >= times[3];
        wins[0] = not_before[0] && not_before[1] && not_before[2];
        wins[1] = !not_before[0] && not_before[3] && not_before[4];
        wins[2] = !not_before[1] && !not_before[3] && not_before[5];
        wins[3] = !not_before[2] && !not_before[4] && !not_before[5];
        result = '0;
        for (int pin = 0; pin < 4; pin++) begin
            result = result | ({11{wins[pin]}} & times[pin]);
        end
        return result;
    endfunction

    logic [3:0]         take_part;
    logic [3:0][10:0]   pin_rise_min;
    logic [3:0][10:0]   pin_rise_max;
    logic [3:0][10:0]   pin_fall_min;
    logic [3:0][10:0]   pin_fall_max;
    logic [3:0][10:0]   pin_late;
    logic [3:0][10:0]   pin_early;

    // PIN WINDOWS
    // A pin that takes no part gives 2047 to the min trees and 0 to the max
    // trees, so that with no pin taking part the result is the empty window
    // and the glitch compare cannot fire.
    always_comb begin
        for (int pin = 0; pin < 4; pin++) begin
            logic [10:0] in_min;
            logic [10:0] in_max;
            in_min = net[pin][21:11];
            in_max = net[pin][10:0];
            take_part[pin] = depend[pin] && (in_min <= in_max);
            pin_rise_min[pin] = take_part[pin] ? add_delay(in_min, delay[32*pin +: 8]) : WINDOW_MAX;
            pin_rise_max[pin] = take_part[pin] ? add_delay(in_max, delay[32*pin+8 +: 8]) : '0;
            pin_fall_min[pin] = take_part[pin] ? add_delay(in_min, delay[32*pin+16 +: 8]) : WINDOW_MAX;
            pin_fall_max[pin] = take_part[pin] ? add_delay(in_max, delay[32*pin+24 +: 8]) : '0;
            pin_late[pin] = take_part[pin] ? in_min : '0;
            pin_early[pin] = take_part[pin] ? in_max : WINDOW_MAX;
        end
    end

    // MIN AND MAX TREES
    assign rise_min = earliest(pin_rise_min);
    assign rise_max = latest(pin_rise_max);
    assign fall_min = earliest(pin_fall_min);
    assign fall_max = latest(pin_fall_max);
    assign late = latest(pin_late);
    assign early = earliest(pin_early);

endmodule
