// Testbench wrapper that dumps the named scopes over a window of the run.
module power_bench;

    `POWER_BENCH bench ();

    string file;
    real from_ns;
    real to_ns;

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

endmodule
