// Testbench wrapper that dumps the named scopes over a window of the run.
module power_bench;

    `POWER_BENCH bench ();

    string file;
    real from_ns;
    real to_ns;
    int prologue_reads;

    // Without the plusargs nothing is dumped, so that a first run can find
    // the window. The dump stops with $dumpoff, whose closing block of
    // unknown values is cut off before the activity is read.
    initial begin
        if ($value$plusargs("dump_file=%s", file)) begin
            if (!$value$plusargs("dump_from_ns=%f", from_ns) || !$value$plusargs("dump_to_ns=%f", to_ns)) begin
                $error("a dump needs +dump_from_ns and +dump_to_ns");
                $finish;
            end
            $dumpfile(file);
            #(from_ns);
            $dumpvars(0, `POWER_SCOPES);
            #(to_ns - from_ns);
            $dumpoff;
            $dumpflush;
        end
    end

    // PROLOGUE
    // Register reads queued as soon as the testbench's monitors start after
    // the first reset. The testbench waits for their answers before its own
    // window begins, and every request and answer passes through its own
    // entry of the host link's FIFOs, whose storage has no reset.
    initial begin
        if ($value$plusargs("prologue_reads=%d", prologue_reads)) begin
            wait (bench.bench != null);
            wait (bench.bench.monitors_on);
            repeat (prologue_reads)
                void'(bench.bench.post_model(twe_pkg::OP_RREAD, 0, twe_pkg::R_CONFIG, 64'h0));
            $display("POWER NOTE %0d register reads queued at %0.1f ns", prologue_reads, $realtime);
        end
    end

endmodule
