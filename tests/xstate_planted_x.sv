`timescale 1ns / 1ps

module xstate_planted_x;

  // PLANTED FAULT
  // One decision-history bit of the DFE is forced unknown for one core cycle
  // in the idle gap between the two bursts.
  initial begin
    wait (xstate_tb.pairs == xstate_tb.PAIRS_PER_BURST);
    repeat (40) @(posedge xstate_tb.core_clk);
    #1ns;
    force xstate_tb.dut.\u_core.u_dfe.past[3]  = 1'bx;
    $display("planted X on u_core.u_dfe.past[3] at core cycle %0d", xstate_tb.core_cycles);
    @(posedge xstate_tb.core_clk);
    #1ns;
    release xstate_tb.dut.\u_core.u_dfe.past[3] ;
  end

endmodule
