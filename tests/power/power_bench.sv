// Locked testbench with the activity of its run written as SAIF.
module power_bench;

    capon_bf_tb bench ();

    string activity_file;

    initial begin
        if (!$value$plusargs("activity=%s", activity_file)) begin
            activity_file = "activity.saif";
        end
        $dumpfile(activity_file);
        $dumpvars(0, bench.dut);
    end

endmodule
