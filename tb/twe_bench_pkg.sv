// Access counters, fault controls and the random source shared by the testbench and the SRAM models.
package twe_bench_pkg;

    // SRAM KINDS
    localparam int KIND_IMEM  = 0;
    localparam int KIND_DMEM  = 1;
    localparam int KIND_LOG   = 2;
    localparam int KIND_OTHER = 3;

    // ENABLED CYCLES PER INSTANCE
    longint unsigned sram_reads  [3][8];
    longint unsigned sram_writes [3][8];
    int              sram_instances [3][8];
    int              sram_unknown = 0;      // models that found no kind or index in their path
    int              sram_x_enables = 0;    // enabled cycles with an unknown enable, address or write enable
    bit              sram_counting = 1'b0;
    int              first_log_written = -1; // log that took the first record since it was last cleared

    // STUCK CELL
    // One bit of one word reads as stuck_value while stuck_on is set.
    bit       stuck_on = 1'b0;
    int       stuck_kind = KIND_DMEM;
    int       stuck_index = 0;
    int       stuck_address = 0;
    int       stuck_bit = 0;
    bit       stuck_value = 1'b0;

    function automatic void clear_counts();
        for (int k = 0; k < 3; k++) begin
            for (int i = 0; i < 8; i++) begin
                sram_reads[k][i] = 0;
                sram_writes[k][i] = 0;
            end
        end
        sram_x_enables = 0;
    endfunction

    // INSTANCE NAMES
    // The kind comes from the wrapper's instance name (u_imem, u_dmem, u_log). The index is the
    // first number after that name, or else the last number before it (a generate index).
    function automatic bit is_digit(byte c);
        return c >= "0" && c <= "9";
    endfunction

    function automatic bit is_letter(byte c);
        return (c >= "a" && c <= "z") || (c >= "A" && c <= "Z");
    endfunction

    function automatic int find_token(string path, string token);
        for (int i = 0; i + token.len() <= path.len(); i++) begin
            if (path.substr(i, i + token.len() - 1) == token) begin
                if (i + token.len() == path.len() || !is_letter(path.getc(i + token.len())))
                    return i;
            end
        end
        return -1;
    endfunction

    function automatic int number_after(string path, int from);
        int value = -1;
        for (int i = from; i < path.len(); i++) begin
            if (is_digit(path.getc(i))) begin
                value = (value < 0 ? 0 : value * 10) + int'(path.getc(i) - "0");
            end else if (value >= 0 || path.getc(i) == ".") begin
                break;
            end
        end
        return value;
    endfunction

    function automatic int number_before(string path, int upto);
        int value = -1;
        int scale = 1;
        for (int i = upto - 1; i >= 0; i--) begin
            if (is_digit(path.getc(i))) begin
                value = (value < 0 ? 0 : value) + scale * int'(path.getc(i) - "0");
                scale = scale * 10;
            end else if (value >= 0) begin
                break;
            end
        end
        return value;
    endfunction

    function automatic void register_sram(string path, output int kind, output int index);
        string tokens [3] = '{"u_imem", "u_dmem", "u_log"};
        int at;
        kind = KIND_OTHER;
        index = -1;
        for (int k = 0; k < 3; k++) begin
            at = find_token(path, tokens[k]);
            if (at >= 0) begin
                kind = k;
                index = number_after(path, at + tokens[k].len());
                if (index < 0)
                    index = number_before(path, at);
                break;
            end
        end
        if (kind == KIND_OTHER || index < 0 || index > 7 || (kind == KIND_LOG && index > 1)) begin
            $display("BENCH NOTE SRAM model at %s has no known kind and index", path);
            sram_unknown++;
            kind = KIND_OTHER;
            index = 0;
        end else begin
            sram_instances[kind][index]++;
        end
    endfunction

    // RANDOM SOURCE
    // A xorshift generator keeps every simulator on the same sequence for a seed.
    int unsigned random_state = 32'h2545_f491;

    function automatic void seed_random(int unsigned seed);
        random_state = seed * 32'h9e37_79b9 + 32'h2545_f491;
        if (random_state == 0)
            random_state = 32'h2545_f491;
        repeat (8) void'(next_random());
    endfunction

    function automatic int unsigned next_random();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned below(int unsigned limit);
        if (limit == 0)
            return 0;
        return next_random() % limit;
    endfunction

    function automatic int unsigned between(int unsigned low, int unsigned high);
        return low + below(high - low + 1);
    endfunction

    function automatic bit chance(int unsigned percent);
        return below(100) < percent;
    endfunction

endpackage
