// Clock gate checks of every tile, from the tile's pins and the edges of its clock gate cells.
package twe_clock_check_pkg;

    string  tile_paths [$];
    longint root_edges [$];
    longint stage_edges [$];
    int     root_gates [$];
    int     stage_gates [$];

    function automatic int add_tile(string path);
        tile_paths.push_back(path);
        root_edges.push_back(0);
        stage_edges.push_back(0);
        root_gates.push_back(0);
        stage_gates.push_back(0);
        return tile_paths.size() - 1;
    endfunction

    // The owning tile is the one whose scope starts the gate's path. The root gate keeps
    // its RTL name in the flattened tile too, as "u_root_gate.u_icg".
    function automatic int owner_of(string path, output bit root);
        string token = "u_root_gate";
        int owner = -1;
        root = 1'b0;
        foreach (tile_paths[i]) begin
            int length = tile_paths[i].len();
            if (path.len() > length && path.substr(0, length - 1) == tile_paths[i] && path.getc(length) == ".")
                owner = i;
        end
        if (owner < 0)
            return -1;
        for (int i = tile_paths[owner].len(); i + token.len() <= path.len(); i++)
            if (path.substr(i, i + token.len() - 1) == token)
                root = 1'b1;
        if (root)
            root_gates[owner]++;
        else
            stage_gates[owner]++;
        return owner;
    endfunction

endpackage

// Counts the rising edges of one clock gate cell's output.
module twe_gate_edges (
    input logic gated_clk
);

    import twe_clock_check_pkg::*;

    int owner = -1;
    bit root;

    // Tiles register at time 0, so the owner is looked up after that.
    initial begin
        #0.01;
        owner = owner_of($sformatf("%m"), root);
    end

    always @(posedge gated_clk) begin
        if (owner >= 0) begin
            if (root)
                root_edges[owner]++;
            else
                stage_edges[owner]++;
        end
    end

endmodule

// Whole-tile clock gate and stage gates of one tile, judged from its pins in each cycle.
module twe_tile_clock_check (
    input logic clk,
    input logic rst_n,
    input logic ctl_run,
    input logic cfg_valid,
    input logic issue_valid,
    input logic issue_delay_valid,
    input logic xin_valid,
    input logic scan_en
);

    import twe_clock_check_pkg::*;

    // A slot holds work from its issue until its import-write edge, which ends the fifth
    // cycle after the one in which issue_valid is high.
    localparam int SLOT_CYCLES = 5;

    int     tile;
    string  scope;
    bit     armed = 1'b0;
    int     since_wake = 1000;      // cycles since rst_n low, ctl_run or cfg_valid
    int     since_work = 1000;      // cycles since a pipeline or access input
    longint last_root = 0;
    longint last_stage = 0;

    initial begin
        scope = $sformatf("%m");
        scope = scope.substr(0, scope.len() - 15);  // less ".u_clock_check"
        tile = add_tile(scope);
    end

    task automatic fail(string text);
        $display("BENCH FAIL %s: %s at %0.3f ns", scope, text, $realtime);
        $error("%s: %s", scope, text);
        $finish;
    endtask

    // EACH CYCLE
    // The pins are sampled between edges. The gate edges counted since the last sample
    // are those of the edge that ends the sampled cycle.
    always @(negedge clk) begin
        longint root_now, stage_now;
        root_now = root_edges[tile];
        stage_now = stage_edges[tile];

        if (armed && !scan_en) begin
            if (root_now != last_root && since_wake > SLOT_CYCLES && since_work > SLOT_CYCLES)
                fail($sformatf("the tile clock runs %0d cycles after the last reset, run, access or slot",
                               since_work < since_wake ? since_work : since_wake));
            if (stage_now != last_stage && since_work > SLOT_CYCLES)
                fail($sformatf("%0d stage clock gates open in an idle cycle, %0d cycles after the last slot or access",
                               stage_now - last_stage, since_work));
        end
        last_root = root_now;
        last_stage = stage_now;

        if (!rst_n && !armed) begin
            armed = 1'b1;
            if (root_gates[tile] != 1)
                fail($sformatf("%0d root clock gates found", root_gates[tile]));
            else
                $display("BENCH NOTE %s: root and %0d stage clock gates watched", scope, stage_gates[tile]);
        end
        since_wake = (!rst_n || ctl_run || cfg_valid) ? 0 : since_wake + 1;
        since_work = (!rst_n || cfg_valid || issue_valid || issue_delay_valid || xin_valid) ? 0 : since_work + 1;
    end

endmodule

bind ICGx1_ASAP7_75t_R twe_gate_edges u_gate_edges (.gated_clk (GCLK));

bind twe_tile twe_tile_clock_check u_clock_check (
    .clk               (clk),
    .rst_n             (rst_n),
    .ctl_run           (ctl_run),
    .cfg_valid         (cfg_valid),
    .issue_valid       (issue_valid),
    .issue_delay_valid (issue_delay_valid),
    .xin_valid         (xin_valid),
    .scan_en           (scan_en)
);
