// ==============================================================================
// bank2_macro1_stuck.sv
// Stuck data bit in one macro of the netlist
// ==============================================================================

// Bit 5 of the read data of bank 2 macro 1 is held low, so the March run must
// report that macro alone.
module bank2_macro1_stuck;

  initial begin
    force bist_netlist_tb.dut.\u_core/u_bank2/u_ram1/u_macro .A_DOUT[5] = 1'b0;
  end

endmodule

bind bist_netlist_tb bank2_macro1_stuck u_stuck ();
