// A credit pulse shown to the root-gate check while link 2 is stopped
module gate_check_pulse;
  initial begin
    wait (tpg_tb.link_stop_expected[2] === 1'b1);
    repeat (40) @(negedge tpg_tb.core_clk);
    #1 force tpg_tb.dut.u_gate_check.merge_credit = 4'b0100;
    @(negedge tpg_tb.core_clk);
    #1 release tpg_tb.dut.u_gate_check.merge_credit;
  end
endmodule

bind tpg_tb gate_check_pulse u_gate_check_pulse ();
