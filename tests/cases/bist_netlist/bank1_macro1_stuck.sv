// ==============================================================================
// bank1_macro1_stuck.sv
// Stuck data bit in the wrong macro
// ==============================================================================

// Bit 32 of bank 1 macro 1 is held low while the run is told +stuck_macro=4,
// so bank 2 macro 0 passes where the bench expects its fail bit.
module bank1_macro1_stuck;

  initial begin
    force bist_netlist_tb.dut.\u_core/u_bank1/u_ram1/u_macro .A_DOUT[32] = 1'b0;
  end

endmodule

bind bist_netlist_tb bank1_macro1_stuck u_stuck ();
