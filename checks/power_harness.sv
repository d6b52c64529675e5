`timescale 1ns / 1ps

module power_harness;

    shale_blc_tb bench();

    real start_ns;
    real end_ns;
    string dump_file;

    // the flat netlist's nets, from the start to the end of the activity window
    initial begin
        if (!$value$plusargs("activity_start_ns=%f", start_ns) || !$value$plusargs("activity_end_ns=%f", end_ns)
            || !$value$plusargs("dump=%s", dump_file)) begin
            $error("power harness: +activity_start_ns, +activity_end_ns and +dump are all needed");
            $finish;
        end
        #(start_ns);
        $dumpfile(dump_file);
        $dumpvars(1, bench.dut);
        #(end_ns - start_ns);
        $dumpoff;
    end

endmodule
