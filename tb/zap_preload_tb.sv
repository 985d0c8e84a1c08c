`timescale 1ns / 1ps

module zap_preload_tb;

    zap_tb bench ();

    // The counters are set at the falling edge, away from every clocked update.
    always @(negedge bench.clk) begin
        if (bench.preload_due) begin
            bench.dut.u_wedge0.windows = bench.preload_windows[0];
            bench.dut.u_wedge1.windows = bench.preload_windows[1];
            bench.preload_due = 1'b0;
            $display("preload: WINDOWS0 %h and WINDOWS1 %h set after edge %0d", bench.preload_windows[0],
                     bench.preload_windows[1], bench.cycle);
        end
    end

endmodule
