// ==============================================================================
// sram_fault_pkg.sv
// Fault selection for the SRAM macro models
// ==============================================================================

package sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // A macro is named by its BIST_FAIL bit: 2b+m for bank b macro m, 8 for the
  // mesh. A negative fault_address makes the whole bit column stuck.
  int faulty_macro  = -1;
  int fault_address = 0;
  int fault_bit     = 0;
  bit fault_value   = 1'b0;

  function automatic int find_digit_after(string path, string key, int start);
    for (int k = start; k + key.len() < path.len(); k++) begin
      if (path.substr(k, k + key.len() - 1) == key) begin
        if (path[k + key.len()] >= "0" && path[k + key.len()] <= "9") begin
          return k + key.len();
        end
      end
    end
    return -1;
  endfunction

  // Works on hierarchical, flattened and escaped instance names alike.
  function automatic int macro_index(string path);
    int bank_at;
    int ram_at;
    for (int k = 0; k + 4 <= path.len(); k++) begin
      if (path.substr(k, k + 3) == "mesh") begin
        return 8;
      end
    end
    bank_at = find_digit_after(path, "bank", 0);
    if (bank_at < 0) begin
      return -1;
    end
    ram_at = find_digit_after(path, "ram", bank_at);
    if (ram_at < 0) begin
      return -1;
    end
    return 2 * int'(path[bank_at] - "0") + int'(path[ram_at] - "0");
  endfunction

endpackage
