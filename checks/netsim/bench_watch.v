// ============================================================================
// bench_watch.v  Macro pins and activity dump beside the testbench
// ============================================================================

`timescale 1ns/1ps

module bench_watch;

    // macro_pins.vh is written from the netlist. It probes every control pin
    // of every macro in leola_mud_tb.dut and marks the enables.
    `include "macro_pins.vh"

    // ------------------------------------------------------------------
    // enables after reset
    // ------------------------------------------------------------------
    // From the first release of rst_n on, every rise and fall of a macro
    // enable is printed with its time, for the run's window to be judged.
    reg     watching = 1'b0;
    reg     [MACRO_PINS-1:0] seen;
    integer index;
    integer events  = 0;
    integer enables = 0;

    initial begin
        @(negedge leola_mud_tb.rst_n);
        @(posedge leola_mud_tb.rst_n);
        seen     = macro_pin & macro_enable;
        watching = 1'b1;
        for (index = 0; index < MACRO_PINS; index = index + 1)
            enables = enables + macro_enable[index];
        $display("WATCH start %0.3f ns, %0d macro enables", $realtime, enables);
        for (index = 0; index < MACRO_PINS; index = index + 1)
            if (seen[index])
                $display("ENABLE high %0.3f %0s", $realtime, macro_pin_name(index));
    end

    always @(macro_pin)
        if (watching)
            for (index = 0; index < MACRO_PINS; index = index + 1)
                if (macro_enable[index] && macro_pin[index] !== seen[index]) begin
                    seen[index] = macro_pin[index];
                    events      = events + 1;
                    if (events <= 2000)
                        $display("ENABLE %0s %0.3f %0s", macro_pin[index] === 1'b1 ? "high" : "low",
                                 $realtime, macro_pin_name(index));
                end

    final
        $display("WATCH end %0.3f ns, %0d enable changes", $realtime, events);

    // ------------------------------------------------------------------
    // activity dump
    // ------------------------------------------------------------------
    // The simulator dumps every traced signal from the time of $dumpvars
    // on and ignores $dumpoff, so the run ends at the window's end.
    reg  [8*512-1:0] dump_file;
    real             dump_from_ns;
    real             dump_to_ns;

    initial begin
        if ($value$plusargs("dump_file=%s", dump_file)) begin
            if (!$value$plusargs("dump_from_ns=%f", dump_from_ns) || !$value$plusargs("dump_to_ns=%f", dump_to_ns)) begin
                $display("WATCH FAIL dump window not given");
                $finish;
            end
            #(dump_from_ns);
            $dumpfile(dump_file);
            $dumpvars(0, leola_mud_tb.dut);
            $display("WATCH dump from %0.3f ns", $realtime);
            #(dump_to_ns - dump_from_ns);
            $dumpflush;
            $display("WATCH dump to %0.3f ns", $realtime);
            $finish;
        end
    end

endmodule
