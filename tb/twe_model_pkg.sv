// Untimed reference model of the cluster, executed slot by slot.
package twe_model_pkg;

    import twe_pkg::*;

    typedef bit [23:0]  net_t;
    typedef bit [63:0]  record_t;
    typedef bit [127:0] beat_t;

    localparam int STATE_DEPTH = BANK_DEPTH;

    // NET FIELDS
    function automatic bit [1:0] net_value(net_t n);
        return n[23:22];
    endfunction

    function automatic bit [10:0] net_min(net_t n);
        return n[21:11];
    endfunction

    function automatic bit [10:0] net_max(net_t n);
        return n[10:0];
    endfunction

    function automatic net_t make_net(bit [1:0] value, bit [10:0] min, bit [10:0] max);
        return {value, min, max};
    endfunction

    function automatic bit [10:0] saturate(int unsigned sum);
        return (sum > 2047) ? 11'd2047 : sum[10:0];
    endfunction

    // EVALUATION
    function automatic bit [3:0] dependence(bit [15:0] truth);
        bit [3:0] mask = '0;
        for (int k = 0; k < 4; k++)
            for (int m = 0; m < 16; m++)
                if (truth[m] != truth[m ^ (1 << k)])
                    mask[k] = 1'b1;
        return mask;
    endfunction

    function automatic bit [1:0] truth_value(bit [15:0] truth, bit [1:0] pin_value [4]);
        bit seen_zero = 1'b0;
        bit seen_one = 1'b0;
        for (int m = 0; m < 16; m++) begin
            bit consistent = 1'b1;
            for (int k = 0; k < 4; k++)
                if (pin_value[k][1] == 1'b0 && pin_value[k][0] != m[k])
                    consistent = 1'b0;
            if (consistent) begin
                if (truth[m])
                    seen_one = 1'b1;
                else
                    seen_zero = 1'b1;
            end
        end
        if (seen_one && !seen_zero)
            return V_ONE;
        if (seen_zero && !seen_one)
            return V_ZERO;
        return V_X;
    endfunction

    // One eval slot. Returns the output net and the hazard kind {capture[3:0], glitch}.
    function automatic void evaluate(input bit [63:0] instr, input bit [127:0] delay,
                                     input net_t pin [4], input bit [10:0] edges [4],
                                     input bit [10:0] threshold,
                                     output net_t out, output bit [4:0] kind);
        bit [15:0] truth = instr[18:3];
        bit [3:0] depends = dependence(truth);
        bit [1:0] values [4];
        bit [1:0] value;
        bit any = 1'b0;
        bit [10:0] rise_min = 2047, rise_max = 0, fall_min = 2047, fall_max = 0;
        bit [10:0] latest_min = 0, earliest_max = 2047;
        bit [10:0] out_min, out_max;

        for (int k = 0; k < 4; k++)
            values[k] = net_value(pin[k]);
        value = truth_value(truth, values);

        for (int k = 0; k < 4; k++) begin
            bit [10:0] in_min = net_min(pin[k]);
            bit [10:0] in_max = net_max(pin[k]);
            bit [31:0] d = delay[32*k +: 32];
            if (depends[k] && in_min <= in_max) begin
                bit [10:0] r_min = saturate(in_min + d[7:0]);
                bit [10:0] r_max = saturate(in_max + d[15:8]);
                bit [10:0] f_min = saturate(in_min + d[23:16]);
                bit [10:0] f_max = saturate(in_max + d[31:24]);
                if (!any || r_min < rise_min) rise_min = r_min;
                if (!any || r_max > rise_max) rise_max = r_max;
                if (!any || f_min < fall_min) fall_min = f_min;
                if (!any || f_max > fall_max) fall_max = f_max;
                if (!any || in_min > latest_min) latest_min = in_min;
                if (!any || in_max < earliest_max) earliest_max = in_max;
                any = 1'b1;
            end
        end

        if (!any) begin
            out_min = 2047;
            out_max = 0;
        end else if (value == V_ONE) begin
            out_min = rise_min;
            out_max = rise_max;
        end else if (value == V_ZERO) begin
            out_min = fall_min;
            out_max = fall_max;
        end else begin
            out_min = (rise_min < fall_min) ? rise_min : fall_min;
            out_max = (rise_max > fall_max) ? rise_max : fall_max;
        end
        out = make_net(value, out_min, out_max);

        kind = '0;
        if (instr[I_CHECK_CAPTURE] && out_min <= out_max)
            for (int j = 0; j < 4; j++)
                if (edges[j] >= out_min && edges[j] <= out_max)
                    kind[1 + j] = 1'b1;
        if (instr[I_CHECK_GLITCH] && any)
            if (int'(latest_min) - int'(earliest_max) > int'(threshold))
                kind[0] = 1'b1;
    endfunction

    function automatic record_t make_record(bit [15:0] pass, bit [2:0] tile, bit [7:0] slot,
                                            bit [5:0] index, bit [4:0] kind, net_t out);
        return {pass, tile, slot, index, kind, out, 2'b00};
    endfunction

    function automatic string record_text(record_t r);
        return $sformatf("pass %0d tile %0d slot %0d net %0d kind %05b value %0d window [%0d, %0d]",
                         r[63:48], r[47:45], r[44:37], r[36:31], r[30:26], r[25:24], r[23:13], r[12:2]);
    endfunction

    // PACKETS
    function automatic beat_t make_request(bit [7:0] opcode, bit [2:0] tile, bit [8:0] address,
                                           bit [7:0] tag, bit [63:0] data);
        beat_t b = '0;
        b[127:120] = opcode;
        b[119:117] = tile;
        b[116:108] = address;
        b[103:96] = tag;
        b[63:0] = data;
        return b;
    endfunction

    function automatic beat_t make_response(bit [7:0] status, bit [7:0] opcode, bit [7:0] tag,
                                            bit [63:0] data);
        beat_t b = '0;
        b[127:120] = status;
        b[119:112] = opcode;
        b[103:96] = tag;
        b[63:0] = data;
        return b;
    endfunction

    // Fields of a response that the model defines.
    localparam beat_t RESPONSE_FIELDS = {8'hFF, 8'hFF, 8'h00, 8'hFF, 32'h0, 64'hFFFF_FFFF_FFFF_FFFF};

    // CLUSTER MODEL
    class twe_model;

        // SRAM contents, with a flag for each word written since the start
        bit [63:0]  imem [8][256];
        bit [127:0] dmem [8][256];
        bit         imem_written [8][256];
        bit         dmem_written [8][256];

        // Tile state and registers
        net_t       bank [8][4][STATE_DEPTH];
        bit         bank_known [8][4][STATE_DEPTH];
        bit [10:0]  capture_edge [8][4];
        bit [10:0]  glitch_threshold [8];

        // Program rule history: issue number of the last write, and whether it was an import
        longint     last_write [8][4][STATE_DEPTH];

        // Cluster registers
        bit [7:0]   start_slot;
        bit [7:0]   end_slot;
        bit [7:0]   run_mask;
        bit [15:0]  pass_limit;
        bit [15:0]  pass_count;
        bit [7:0]   next_slot;
        bit         nbr_ctrl;
        bit [31:0]  hazard_count;
        bit [31:0]  perf_evals;
        bit         run;

        // Decoder
        bit         held_valid;
        bit [2:0]   held_tile;
        bit [7:0]   held_slot;
        bit [63:0]  held_data;

        // Issue history and outputs
        longint     issued;
        record_t    records [$];
        longint unsigned imem_reads [8];
        longint unsigned dmem_reads [8];
        longint unsigned imem_writes [8];
        longint unsigned dmem_writes [8];

        function new();
            for (int t = 0; t < 8; t++) begin
                for (int s = 0; s < 256; s++) begin
                    imem_written[t][s] = 1'b0;
                    dmem_written[t][s] = 1'b0;
                end
            end
            core_reset();
            clear_counts();
        endfunction

        function void fail(string text);
            $display("BENCH FAIL model: %s", text);
            $error("model: %s", text);
            $finish;
        endfunction

        // Core reset clears every flop of the core domain. SRAM contents are kept, and a state
        // entry holds no value that the model relies on until it is loaded.
        function void core_reset();
            for (int t = 0; t < 8; t++) begin
                for (int b = 0; b < 4; b++) begin
                    for (int i = 0; i < STATE_DEPTH; i++) begin
                        bank[t][b][i] = '0;
                        bank_known[t][b][i] = 1'b0;
                        last_write[t][b][i] = -100;
                    end
                end
                for (int j = 0; j < 4; j++)
                    capture_edge[t][j] = '0;
                glitch_threshold[t] = '0;
            end
            start_slot = 8'd0;
            end_slot = 8'd255;
            run_mask = 8'hFF;
            pass_limit = 16'd0;
            pass_count = 16'd0;
            next_slot = 8'd0;
            nbr_ctrl = 1'b0;
            hazard_count = '0;
            perf_evals = '0;
            run = 1'b0;
            held_valid = 1'b0;
            issued = 0;
        endfunction

        function void host_reset();
            held_valid = 1'b0;
        endfunction

        function void clear_counts();
            for (int t = 0; t < 8; t++) begin
                imem_reads[t] = 0;
                dmem_reads[t] = 0;
                imem_writes[t] = 0;
                dmem_writes[t] = 0;
            end
        endfunction

        // REQUESTS
        // Executes one request beat and returns the response that the cluster must send. The
        // caller says whether the cluster is busy, since only the testbench knows the timing.
        function beat_t request(beat_t req, bit busy);
            bit [7:0]  opcode = req[127:120];
            bit [2:0]  tile = req[119:117];
            bit [8:0]  cfg_address = req[116:108];
            bit [7:0]  address = req[115:108];
            bit [7:0]  tag = req[103:96];
            bit [63:0] data = req[63:0];
            bit [63:0] result = '0;

            case (opcode)
                OP_IWRITE, OP_DWRLO, OP_DWRHI, OP_TWRITE, OP_TREAD, OP_RWRITE, OP_RREAD,
                OP_START, OP_STOP: ;
                default: return make_response(RSP_REFUSED, opcode, tag, 64'(ERR_OPCODE));
            endcase

            if (busy && refused_while_busy(opcode, cfg_address, address)) begin
                if (opcode == OP_DWRHI)
                    held_valid = 1'b0;
                return make_response(RSP_REFUSED, opcode, tag, 64'(ERR_BUSY));
            end

            case (opcode)
                OP_IWRITE: begin
                    imem[tile][address] = data;
                    imem_written[tile][address] = 1'b1;
                    imem_writes[tile]++;
                end
                OP_DWRLO: begin
                    held_valid = 1'b1;
                    held_tile = tile;
                    held_slot = address;
                    held_data = data;
                end
                OP_DWRHI: begin
                    bit matched = held_valid && held_tile == tile && held_slot == address;
                    held_valid = 1'b0;
                    if (!matched)
                        return make_response(RSP_REFUSED, opcode, tag, 64'(ERR_DELAY_HALF));
                    dmem[tile][address] = {data, held_data};
                    dmem_written[tile][address] = 1'b1;
                    dmem_writes[tile]++;
                end
                OP_TWRITE: tile_write(tile, cfg_address, data[23:0]);
                OP_TREAD: result = 64'(tile_read(tile, cfg_address));
                OP_RWRITE: register_write(address, data[31:0]);
                OP_RREAD: result = register_read(address);
                OP_START: run = 1'b1;
                OP_STOP: run = 1'b0;
                default: ;
            endcase
            return make_response(RSP_DONE, opcode, tag, result);
        endfunction

        function bit refused_while_busy(bit [7:0] opcode, bit [8:0] cfg_address, bit [7:0] address);
            case (opcode)
                OP_IWRITE, OP_DWRLO, OP_DWRHI, OP_TWRITE, OP_START: return 1'b1;
                OP_RWRITE: return address != R_NBR_CTRL;
                OP_TREAD: return cfg_address < 9'h100;
                default: return 1'b0;
            endcase
        endfunction

        function void tile_write(bit [2:0] tile, bit [8:0] address, bit [23:0] data);
            if (address < 9'h100) begin
                int b = address[7:6];
                int i = address[5:0];
                if (i < STATE_DEPTH) begin
                    bank[tile][b][i] = data;
                    bank_known[tile][b][i] = 1'b1;
                    last_write[tile][b][i] = -100;
                end
            end else if (address <= 9'h103) begin
                capture_edge[tile][address[1:0]] = data[10:0];
            end else if (address == TA_GLITCH) begin
                glitch_threshold[tile] = data[10:0];
            end
        endfunction

        function bit [23:0] tile_read(bit [2:0] tile, bit [8:0] address);
            if (address < 9'h100) begin
                int b = address[7:6];
                int i = address[5:0];
                if (i >= STATE_DEPTH)
                    return '0;
                if (!bank_known[tile][b][i])
                    fail($sformatf("unload of tile %0d bank %0d entry %0d, which holds no known value", tile, b, i));
                return bank[tile][b][i];
            end
            if (address <= 9'h103)
                return 24'(capture_edge[tile][address[1:0]]);
            if (address == TA_GLITCH)
                return 24'(glitch_threshold[tile]);
            if (address == TA_DEPTH)
                return 24'(STATE_DEPTH);
            return '0;
        endfunction

        function void register_write(bit [7:0] address, bit [31:0] data);
            case (address)
                R_START_SLOT: start_slot = data[7:0];
                R_END_SLOT: end_slot = data[7:0];
                R_RUN_MASK: run_mask = data[7:0];
                R_PASS_LIMIT: pass_limit = data[15:0];
                R_PASS_COUNT: pass_count = data[15:0];
                R_NEXT_SLOT: next_slot = data[7:0];
                R_NBR_CTRL: nbr_ctrl = data[0];
                default: ;
            endcase
        endfunction

        // STATUS, BIST_RESULT and PERF's cycle count depend on timing; the testbench masks them.
        function bit [63:0] register_read(bit [7:0] address);
            case (address)
                R_CONFIG: return 64'({4'd8, 8'(STATE_DEPTH)});
                R_START_SLOT: return 64'(start_slot);
                R_END_SLOT: return 64'(end_slot);
                R_RUN_MASK: return 64'(run_mask);
                R_PASS_LIMIT: return 64'(pass_limit);
                R_PASS_COUNT: return 64'(pass_count);
                R_NEXT_SLOT: return 64'(next_slot);
                R_NBR_CTRL: return 64'(nbr_ctrl);
                R_HAZARD_COUNT: return 64'(hazard_count);
                R_PERF: return {32'h0, perf_evals};
                default: return '0;
            endcase
        endfunction

        // ISSUE
        // Issues the slot at NEXT_SLOT in every tile of RUN_MASK.
        function void issue();
            bit [7:0]  slot = next_slot;
            bit [63:0] instr [8];
            net_t      result [8];
            bit        evaluated [8];

            // Reads and evaluation
            for (int t = 0; t < 8; t++) begin
                evaluated[t] = 1'b0;
                if (!run_mask[t])
                    continue;
                if (!imem_written[t][slot])
                    fail($sformatf("tile %0d issues slot %0d, whose instruction was never written", t, slot));
                instr[t] = imem[t][slot];
                imem_reads[t]++;
                check_instruction(t, slot, instr[t]);
                if (instr[t][I_EVAL]) begin
                    net_t pin [4];
                    bit [4:0] kind;
                    bit [3:0] depends = dependence(instr[t][18:3]);
                    if (!dmem_written[t][slot])
                        fail($sformatf("tile %0d evaluates slot %0d, whose delay word was never written", t, slot));
                    dmem_reads[t]++;
                    for (int k = 0; k < 4; k++) begin
                        bit [7:0] field = instr[t][I_PIN_LSB + 8*k +: 8];
                        pin[k] = read_pin(t, slot, k, field[7:6], field[5:0], depends[k]);
                    end
                    evaluate(instr[t], dmem[t][slot], pin, capture_edge[t], glitch_threshold[t],
                             result[t], kind);
                    evaluated[t] = 1'b1;
                    perf_evals++;
                    if (kind != 0) begin
                        records.push_back(make_record(pass_count, 3'(t), slot, instr[t][24:19], kind, result[t]));
                        hazard_count++;
                    end
                end
            end

            // Home writes, then imports of the same slot
            for (int t = 0; t < 8; t++) begin
                if (evaluated[t])
                    write_entry(t, 0, instr[t][24:19], result[t]);
            end
            for (int t = 0; t < 8; t++) begin
                bit [1:0] import_bank;
                bit [2:0] source;
                if (!run_mask[t])
                    continue;
                import_bank = instr[t][58:57];
                source = instr[t][61:59];
                if (import_bank != 0 && source != t && evaluated[source])
                    write_entry(t, import_bank, instr[t][24:19], result[source]);
            end

            // Next slot and pass
            issued++;
            if (next_slot == end_slot) begin
                next_slot = start_slot;
                pass_count++;
                if (pass_limit != 0 && pass_count == pass_limit)
                    run = 1'b0;
            end else begin
                next_slot++;
            end
        endfunction

        function void check_instruction(int t, bit [7:0] slot, bit [63:0] instr);
            if (instr[63:62] != 0)
                fail($sformatf("tile %0d slot %0d sets the reserved bits", t, slot));
            if ((instr[I_EVAL] || instr[58:57] != 0) && instr[24:19] >= STATE_DEPTH)
                fail($sformatf("tile %0d slot %0d writes entry %0d, beyond the bank", t, slot, instr[24:19]));
        endfunction

        // Reads one pin and holds the program to the compiler's rules. The distance rules and
        // the loaded state matter only on a pin that the truth table depends on.
        function net_t read_pin(int t, bit [7:0] slot, int k, int b, int i, bit depends);
            longint distance;
            if (i >= STATE_DEPTH)
                fail($sformatf("tile %0d slot %0d pin %0d reads entry %0d, beyond the bank", t, slot, k, i));
            if (!depends)
                return bank_known[t][b][i] ? bank[t][b][i] : make_net(V_X, 11'd2047, 11'd0);
            distance = issued - last_write[t][b][i];
            if (b == 0 && distance >= 1 && distance <= 2)
                fail($sformatf("tile %0d slot %0d pin %0d reads bank 0 entry %0d %0d slots after its write",
                               t, slot, k, i, distance));
            if (b != 0 && distance >= 1 && distance <= 4)
                fail($sformatf("tile %0d slot %0d pin %0d reads bank %0d entry %0d %0d slots after its import",
                               t, slot, k, b, i, distance));
            if (!bank_known[t][b][i])
                fail($sformatf("tile %0d slot %0d pin %0d reads bank %0d entry %0d, which was never loaded",
                               t, slot, k, b, i));
            return bank[t][b][i];
        endfunction

        function void write_entry(int t, int b, int i, net_t value);
            bank[t][b][i] = value;
            bank_known[t][b][i] = 1'b1;
            last_write[t][b][i] = issued;
        endfunction

        // Issues slots until the run command clears, as PASS_LIMIT sets it.
        function void run_to_limit(int most);
            int count = 0;
            while (run) begin
                issue();
                count++;
                if (count > most)
                    fail($sformatf("the run did not end within %0d slots", most));
            end
        endfunction

        // Issues slots until the position that the cluster reports after a stop.
        function void run_to(bit [15:0] pass, bit [7:0] slot, int most);
            int count = 0;
            while (pass_count != pass || next_slot != slot) begin
                issue();
                count++;
                if (count > most)
                    fail($sformatf("pass %0d slot %0d is not reached within %0d slots", pass, slot, most));
            end
            run = 1'b0;
        endfunction

    endclass

endpackage
