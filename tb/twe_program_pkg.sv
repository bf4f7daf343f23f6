// Generator of levelized test programs that keep the compiler's rules.
package twe_program_pkg;

    import twe_pkg::*;
    import twe_bench_pkg::*;
    import twe_model_pkg::*;

    // RANDOM PROGRAM SETTINGS
    typedef struct {
        int eval_pct;
        int import_pct;
        int bad_source_pct;     // imports whose source does not evaluate, or is the tile itself
        int capture_pct;
        int glitch_pct;
        int delay_max;
        int window_spread;
        int unknown_pct;        // X and Z in loaded nets
        int empty_pct;          // empty windows in loaded nets
        int index_span;         // entries used in each bank; a small span packs writes and reads close
    } program_settings_t;

    function automatic program_settings_t default_settings();
        program_settings_t s;
        s.eval_pct = 85;
        s.import_pct = 40;
        s.bad_source_pct = 15;
        s.capture_pct = 30;
        s.glitch_pct = 30;
        s.delay_max = 60;
        s.window_spread = 200;
        s.unknown_pct = 15;
        s.empty_pct = 10;
        s.index_span = 16;
        return s;
    endfunction

    class twe_program;

        int         first_slot;
        int         last_slot;
        bit [7:0]   mask;
        bit [63:0]  instr [8][256];
        bit [127:0] delay [8][256];
        net_t       state [8][4][STATE_DEPTH];
        bit         loaded [8][4][STATE_DEPTH];    // entries that the testbench loads
        bit [10:0]  edges [8][4];
        bit [10:0]  threshold [8];

        function int length();
            return last_slot - first_slot + 1;
        endfunction

        function void clear(int first, int last, bit [7:0] run_mask);
            first_slot = first;
            last_slot = last;
            mask = run_mask;
            for (int t = 0; t < 8; t++) begin
                for (int s = 0; s < 256; s++) begin
                    instr[t][s] = '0;
                    delay[t][s] = '0;
                end
                for (int b = 0; b < 4; b++) begin
                    for (int i = 0; i < STATE_DEPTH; i++) begin
                        state[t][b][i] = make_net(V_ZERO, 0, 0);
                        loaded[t][b][i] = 1'b0;
                    end
                end
                for (int j = 0; j < 4; j++)
                    edges[t][j] = 11'd2047;
                threshold[t] = 11'd2047;
            end
        endfunction

        function void set_net(int t, int b, int i, net_t value);
            state[t][b][i] = value;
            loaded[t][b][i] = 1'b1;
        endfunction

        // FIELDS
        function bit [63:0] pin_field(bit [63:0] word, int k, int b, int i);
            word[I_PIN_LSB + 8*k +: 8] = {2'(b), 6'(i)};
            return word;
        endfunction

        function bit [63:0] make_instr(bit eval, bit capture, bit glitch, bit [15:0] truth,
                                       int out_index, int import_bank, int source);
            bit [63:0] w = '0;
            w[I_EVAL] = eval;
            w[I_CHECK_CAPTURE] = capture;
            w[I_CHECK_GLITCH] = glitch;
            w[18:3] = truth;
            w[24:19] = 6'(out_index);
            w[58:57] = 2'(import_bank);
            w[61:59] = 3'(source);
            return w;
        endfunction

        function bit [127:0] make_delay(int rise_min [4], int rise_max [4], int fall_min [4], int fall_max [4]);
            bit [127:0] d = '0;
            for (int k = 0; k < 4; k++)
                d[32*k +: 32] = {8'(fall_max[k]), 8'(fall_min[k]), 8'(rise_max[k]), 8'(rise_min[k])};
            return d;
        endfunction

        function bit [127:0] random_delay(int most);
            int rise_min [4], rise_max [4], fall_min [4], fall_max [4];
            for (int k = 0; k < 4; k++) begin
                rise_min[k] = chance(3) ? 255 : below(most + 1);
                rise_max[k] = chance(3) ? 255 : below(most + 1);
                fall_min[k] = chance(3) ? 255 : below(most + 1);
                fall_max[k] = chance(3) ? 255 : below(most + 1);
            end
            return make_delay(rise_min, rise_max, fall_min, fall_max);
        endfunction

        // A truth table of a gate on the given pins, or a random table over all four.
        function bit [15:0] random_truth();
            int kind = below(10);
            bit [15:0] truth;
            case (kind)
                0: truth = chance(50) ? 16'h0000 : 16'hFFFF;
                1: truth = chance(50) ? 16'hAAAA : 16'h5555;
                2: truth = 16'hAAAA & 16'hCCCC;
                3: truth = 16'hAAAA | 16'hF0F0;
                4: truth = 16'hAAAA ^ 16'hCCCC ^ 16'hF0F0;
                5: truth = ~(16'hCCCC & 16'hF0F0 & 16'hFF00);
                default: truth = 16'(next_random());
            endcase
            return truth;
        endfunction

        function net_t random_net(program_settings_t s);
            bit [1:0] value = chance(s.unknown_pct) ? (chance(50) ? V_X : V_Z) : (chance(50) ? V_ONE : V_ZERO);
            int low = below(1600);
            int high = low + below(s.window_spread + 1);
            if (chance(s.empty_pct))
                return make_net(value, 11'(high + 1), 11'(low));
            if (chance(3))
                return make_net(value, 11'(2047 - below(20)), 11'd2047);
            return make_net(value, 11'(low), 11'(high > 2047 ? 2047 : high));
        endfunction

        // RANDOM PROGRAM
        // Every write is placed first; each pin then takes an entry that no write within the
        // forbidden distance before it touches, counted around the range as issue wraps.
        // Writes placed by make_random, kept for the pin choice
        bit eval [8][256];
        int out_index [8][256];
        int import_bank [8][256];
        int source [8][256];

        function void make_random(int first, int last, bit [7:0] run_mask, program_settings_t s);
            int n;

            clear(first, last, run_mask);
            n = length();

            for (int t = 0; t < 8; t++) begin
                for (int j = 0; j < 4; j++)
                    edges[t][j] = 11'(below(2048));
                threshold[t] = 11'(below(400));
                for (int b = 0; b < 4; b++)
                    for (int i = 0; i < STATE_DEPTH; i++)
                        state[t][b][i] = random_net(s);
            end

            for (int t = 0; t < 8; t++) begin
                for (int p = 0; p < n; p++) begin
                    eval[t][p] = chance(s.eval_pct);
                    out_index[t][p] = below(s.index_span);
                    import_bank[t][p] = chance(s.import_pct) ? between(1, 3) : 0;
                    source[t][p] = (t + between(1, 7)) % 8;
                    if (import_bank[t][p] != 0 && chance(s.bad_source_pct))
                        source[t][p] = chance(30) ? t : below(8);
                end
            end

            // Imports from a source that evaluates and runs, except for the deliberate bad ones
            for (int t = 0; t < 8; t++) begin
                for (int p = 0; p < n; p++) begin
                    int src = source[t][p];
                    if (import_bank[t][p] != 0 && src != t && !eval[src][p] && !chance(s.bad_source_pct))
                        eval[src][p] = 1'b1;
                end
            end

            for (int t = 0; t < 8; t++) begin
                for (int p = 0; p < n; p++) begin
                    int slot = first + p;
                    bit [63:0] w = make_instr(eval[t][p], chance(s.capture_pct), chance(s.glitch_pct),
                                              random_truth(), out_index[t][p], import_bank[t][p], source[t][p]);
                    bit [3:0] depends = dependence(w[18:3]);
                    for (int k = 0; k < 4; k++) begin
                        int b, i, tries;
                        tries = 0;
                        // A pin that the gate does not depend on may read any entry
                        if (!depends[k]) begin
                            w = pin_field(w, k, below(4), below(STATE_DEPTH));
                            continue;
                        end
                        do begin
                            b = below(4);
                            i = below(tries < 200 ? s.index_span : STATE_DEPTH);
                            tries++;
                        end while (forbidden(n, t, p, b, i) && tries < 1000);
                        if (tries >= 1000)
                            $fatal(1, "program generator found no legal pin");
                        w = pin_field(w, k, b, i);
                    end
                    instr[t][slot] = w;
                    delay[t][slot] = random_delay(s.delay_max);

                    // Load what a pin that matters reads
                    if (eval[t][p] && run_mask[t])
                        for (int k = 0; k < 4; k++)
                            if (depends[k])
                                loaded[t][w[I_PIN_LSB + 8*k + 6 +: 2]][w[I_PIN_LSB + 8*k +: 6]] = 1'b1;
                end
            end
        endfunction

        function bit forbidden(int n, int t, int p, int b, int i);
            for (int d = 1; d <= 4; d++) begin
                int q = ((p - d) % n + n) % n;
                if (b == 0 && d <= 2 && eval[t][q] && out_index[t][q] == i)
                    return 1'b1;
                if (b != 0 && import_bank[t][q] == b && out_index[t][q] == i)
                    return 1'b1;
            end
            return 1'b0;
        endfunction

        // WORKLOAD PROGRAM
        // Every slot of every tile evaluates. Entry 0 of bank 0 is a toggle net with an empty
        // window, inverted once a pass; every other gate folds it in, so each output changes
        // value every pass while its window comes only from loaded nets and gates of the same
        // pass. Bank 1 holds loaded nets, banks 2 and 3 take imports. Each tile has one slot a
        // pass that reads a net whose window holds the capture edges, staggered between tiles,
        // so hazards stay sparse; no tile imports in those slots.
        function void make_workload(int first, int last, bit [7:0] run_mask);
            int n;
            int written_at [4][STATE_DEPTH];
            int chosen_bank, chosen_index;

            clear(first, last, run_mask);
            n = length();

            for (int t = 0; t < 8; t++) begin
                for (int j = 0; j < 4; j++)
                    edges[t][j] = 11'(1900 + j);
                threshold[t] = 11'd1500;
                for (int b = 0; b < 4; b++) begin
                    for (int i = 0; i < STATE_DEPTH; i++) begin
                        state[t][b][i] = make_net(V_ZERO, 11'd2047, 11'd0);
                        loaded[t][b][i] = (b == 1 && i <= 13) || (b == 0 && i == 0);
                    end
                end
                state[t][0][0] = make_net(V_ONE, 11'd2047, 11'd0);
                for (int i = 0; i < 13; i++) begin
                    int low = below(250);
                    state[t][1][i] = make_net(chance(50) ? V_ONE : V_ZERO, 11'(low), 11'(low + below(60)));
                end
                state[t][1][13] = make_net(V_ONE, 11'd1890, 11'd1910);
            end

            for (int t = 0; t < 8; t++) begin
                int hazard_position = 10 + 6 * t;
                int sources [$];
                for (int u = 1; u < 8; u++)
                    if (run_mask[(t + u) % 8])
                        sources.push_back((t + u) % 8);
                for (int b = 0; b < 4; b++)
                    for (int i = 0; i < STATE_DEPTH; i++)
                        written_at[b][i] = -1;

                for (int p = 0; p < n; p++) begin
                    int slot = first + p;
                    bit [63:0] w;
                    int rise_min [4], rise_max [4], fall_min [4], fall_max [4];
                    for (int k = 0; k < 4; k++) begin
                        rise_min[k] = between(1, 8);
                        rise_max[k] = between(9, 16);
                        fall_min[k] = between(2, 10);
                        fall_max[k] = between(11, 20);
                    end

                    if (p == 0) begin
                        // Toggle net: out = not pin 0, pins 1 to 3 unused
                        w = make_instr(1'b1, 1'b1, 1'b1, 16'h5555, 0, 0, 0);
                        for (int k = 0; k < 4; k++)
                            w = pin_field(w, k, 0, 0);
                    end else if (p == hazard_position) begin
                        // Capture hazard: toggle xor the net whose window holds the edges
                        w = make_instr(1'b1, 1'b1, 1'b1, 16'h6666, 31, 0, 0);
                        w = toggle_pin(w, p);
                        w = pin_field(w, 1, 1, 13);
                        w = pin_field(w, 2, 1, 0);
                        w = pin_field(w, 3, 1, 0);
                        for (int k = 0; k < 4; k++) begin
                            rise_min[k] = 0;
                            rise_max[k] = 0;
                            fall_min[k] = 0;
                            fall_max[k] = 0;
                        end
                    end else begin
                        int out = 1 + (p % 30);
                        bit hazard_slot = p >= 10 && p <= 52 && (p - 10) % 6 == 0;
                        int import_to = (p % 4 == 3 || sources.size() == 0 || hazard_slot) ? 0 : 2 + (p % 2);
                        int import_from = (sources.size() == 0) ? 0 : sources[p % sources.size()];
                        bit [7:0] inner = 8'(next_random());
                        bit [15:0] truth;
                        for (int m = 0; m < 16; m++)
                            truth[m] = m[0] ^ inner[m >> 1];
                        if (dependence(truth) == 4'b0001)
                            truth[15] = ~truth[15];
                        w = make_instr(1'b1, 1'b1, 1'b1, truth, out, import_to, import_from);
                        w = toggle_pin(w, p);
                        for (int k = 1; k < 4; k++) begin
                            pick_same_pass(written_at, p, chosen_bank, chosen_index);
                            w = pin_field(w, k, chosen_bank, chosen_index);
                        end
                    end
                    instr[t][slot] = w;
                    delay[t][slot] = make_delay(rise_min, rise_max, fall_min, fall_max);

                    // Record the writes of this position for later pins of the pass
                    if (w[I_EVAL])
                        written_at[0][w[24:19]] = p;
                    if (w[58:57] != 0)
                        written_at[w[58:57]][w[24:19]] = p;
                end
            end
        endfunction

        // Pin 0 reads the toggle net, or a loaded net in the first slots after the toggle's write
        function bit [63:0] toggle_pin(bit [63:0] w, int p);
            return (p >= 3) ? pin_field(w, 0, 0, 0) : pin_field(w, 0, 1, 12);
        endfunction

        // A loaded net, or one written earlier in this pass and not rewritten since, far enough
        // back for the distance rules. Bank 0 entry 0 and 31 are left out.
        function void pick_same_pass(int written_at [4][STATE_DEPTH], int p, output int b, output int i);
            for (int tries = 0; tries < 200; tries++) begin
                b = below(4);
                i = below(STATE_DEPTH);
                if (b == 1 && i < 13 && written_at[1][i] < 0)
                    return;
                if (b == 0 && i != 0 && i != 31 && written_at[0][i] >= 0 && written_at[0][i] <= p - 3)
                    return;
                if (b >= 2 && written_at[b][i] >= 0 && written_at[b][i] <= p - 5)
                    return;
            end
            b = 1;
            i = below(13);
        endfunction

    endclass

endpackage
