// ==============================================================================
// bist_stuck.sv
// One stuck read data bit in a chosen macro
// ==============================================================================

// +stuck_macro=N picks the macro of BIST_FAIL bit N. Bits and polarities differ
// from macro to macro, so that a wrong bit order or a lost stuck-at-1 is seen.
module bist_stuck;

  int macro_index;

  initial begin
    if ($value$plusargs("stuck_macro=%d", macro_index)) begin
      case (macro_index)
        0: begin
          force bist_netlist_tb.dut.\u_core/u_bank0/u_ram0/u_macro .A_DOUT[0] = 1'b0;
          $display("stuck: bank 0 macro 0 A_DOUT[0] at 0");
        end
        1: begin
          force bist_netlist_tb.dut.\u_core/u_bank0/u_ram1/u_macro .A_DOUT[63] = 1'b0;
          $display("stuck: bank 0 macro 1 A_DOUT[63] at 0");
        end
        2: begin
          force bist_netlist_tb.dut.\u_core/u_bank1/u_ram0/u_macro .A_DOUT[17] = 1'b1;
          $display("stuck: bank 1 macro 0 A_DOUT[17] at 1");
        end
        3: begin
          force bist_netlist_tb.dut.\u_core/u_bank1/u_ram1/u_macro .A_DOUT[32] = 1'b0;
          $display("stuck: bank 1 macro 1 A_DOUT[32] at 0");
        end
        4: begin
          force bist_netlist_tb.dut.\u_core/u_bank2/u_ram0/u_macro .A_DOUT[46] = 1'b0;
          $display("stuck: bank 2 macro 0 A_DOUT[46] at 0");
        end
        5: begin
          force bist_netlist_tb.dut.\u_core/u_bank2/u_ram1/u_macro .A_DOUT[5] = 1'b0;
          $display("stuck: bank 2 macro 1 A_DOUT[5] at 0");
        end
        6: begin
          force bist_netlist_tb.dut.\u_core/u_bank3/u_ram0/u_macro .A_DOUT[24] = 1'b0;
          $display("stuck: bank 3 macro 0 A_DOUT[24] at 0");
        end
        7: begin
          force bist_netlist_tb.dut.\u_core/u_bank3/u_ram1/u_macro .A_DOUT[11] = 1'b0;
          $display("stuck: bank 3 macro 1 A_DOUT[11] at 0");
        end
        8: begin
          force bist_netlist_tb.dut.\u_core/u_interp/u_mesh_ram/u_macro .A_DOUT[31] = 1'b1;
          $display("stuck: mesh macro A_DOUT[31] at 1");
        end
        default: begin
          $fatal(1, "FAIL +stuck_macro=%0d names no macro", macro_index);
        end
      endcase
    end
  end

endmodule

bind bist_netlist_tb bist_stuck u_stuck ();
