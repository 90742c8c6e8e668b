// ==============================================================================
// scan_shift_tb.sv
// Shift through every scan chain of the stitched netlist
// ==============================================================================

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS        = 8;
  localparam real PERIOD_NS     = 50.0;
  localparam real INPUT_NS      = 10.0;
  localparam real SAMPLE_NS     = 40.0;
  localparam int  EXTRA_SHIFTS  = 96;
  localparam real SPREAD_LIMIT  = 5.0;

  // ----------------------------------------------------------------------------
  // Pins
  // ----------------------------------------------------------------------------

  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [23:0] vin_rgb;

  wire         PCLK_OUT;
  wire         VOUT_HSYNC;
  wire         VOUT_VSYNC;
  wire         VOUT_DE;
  wire  [23:0] VOUT_RGB;
  wire         SPI_MISO;
  wire         FAULT_N;

  dolerite_wrp dut (
    .PCLK_IN    (1'b0),
    .VIN_HSYNC  (1'b0),
    .VIN_VSYNC  (1'b0),
    .VIN_DE     (1'b0),
    .VIN_RGB    (vin_rgb),
    .PCLK_OUT   (PCLK_OUT),
    .VOUT_HSYNC (VOUT_HSYNC),
    .VOUT_VSYNC (VOUT_VSYNC),
    .VOUT_DE    (VOUT_DE),
    .VOUT_RGB   (VOUT_RGB),
    .SCK        (1'b0),
    .SPI_CS_N   (1'b1),
    .SPI_MOSI   (1'b0),
    .SPI_MISO   (SPI_MISO),
    .CORE_CLK   (core_clk),
    .RST_N      (rst_n),
    .TEST_MODE  (test_mode),
    .SCAN_EN    (scan_en),
    .FAULT_N    (FAULT_N)
  );

  // ----------------------------------------------------------------------------
  // Results
  // ----------------------------------------------------------------------------

  int errors;

  task automatic fail(string message);
    errors++;
    if (errors <= 40) begin
      $display("ERROR at %0t: %s", $realtime, message);
    end
  endtask

  // ----------------------------------------------------------------------------
  // Chain report
  // ----------------------------------------------------------------------------

  // Each chain starts with a line "chain I length L in PAD out PAD", followed by
  // one indented line per flop, scan input first.
  int lengths [CHAINS];
  int members [CHAINS];

  task automatic read_chains(string path);
    int    file;
    int    chain;
    int    length;
    int    current;
    string line;

    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "FAIL cannot open the chain report %s", path);
    end
    for (int i = 0; i < CHAINS; i++) begin
      lengths[i] = -1;
      members[i] = 0;
    end
    current = -1;
    while ($fgets(line, file) > 0) begin
      if ($sscanf(line, "chain %d length %d", chain, length) == 2) begin
        if (chain < 0 || chain >= CHAINS) begin
          fail($sformatf("chain report names chain %0d", chain));
          current = -1;
        end else begin
          lengths[chain] = length;
          current = chain;
        end
      end else if (line.len() > 1 && line[0] == " " && current >= 0) begin
        members[current]++;
      end else if (line.len() > 1) begin
        fail($sformatf("chain report line not understood: %s", line));
      end
    end
    $fclose(file);

    for (int i = 0; i < CHAINS; i++) begin
      if (lengths[i] <= 0) begin
        fail($sformatf("chain %0d is missing from the chain report", i));
      end else if (members[i] != lengths[i]) begin
        fail($sformatf("chain %0d is given length %0d but lists %0d flops", i, lengths[i],
                       members[i]));
      end
    end
  endtask

  // ----------------------------------------------------------------------------
  // Clock
  // ----------------------------------------------------------------------------

  initial begin
    core_clk = 1'b0;
    forever #(PERIOD_NS / 2.0) core_clk = ~core_clk;
  end

  // ----------------------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------------------

  // The pattern is drawn once per chain. Bit k is applied before shift edge k+1,
  // so a chain of length L shows bit e-L after edge e.
  bit pattern [CHAINS][$];
  int mismatches [CHAINS];

  initial begin
    string path;
    int    shortest;
    int    longest;
    int    shifts;
    real   spread;
    logic [31:0] state;

    $timeformat(-9, 1, " ns", 0);
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "FAIL no chain report given (+chains=FILE)");
    end
    read_chains(path);

    shortest = lengths[0];
    longest  = lengths[0];
    for (int i = 1; i < CHAINS; i++) begin
      shortest = (lengths[i] < shortest) ? lengths[i] : shortest;
      longest  = (lengths[i] > longest) ? lengths[i] : longest;
    end
    if (shortest <= 0) begin
      $fatal(1, "FAIL chain report incomplete, %0d errors", errors);
    end
    shifts = longest + EXTRA_SHIFTS;

    // Each chain gets its own xorshift sequence, so no two chains carry the same bits.
    for (int i = 0; i < CHAINS; i++) begin
      state = 32'h9E37_79B9 ^ (i * 32'h0101_0101 + 1);
      for (int k = 0; k < shifts; k++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        pattern[i].push_back(state[0]);
      end
    end

    // Reset, then shift with RST_N held high
    test_mode = 1'b1;
    scan_en   = 1'b0;
    rst_n     = 1'b0;
    vin_rgb   = '0;
    repeat (4) @(posedge core_clk);
    #(INPUT_NS);
    rst_n   = 1'b1;
    scan_en = 1'b1;

    for (int i = 0; i < CHAINS; i++) begin
      vin_rgb[i] = pattern[i][0];
    end

    // Inputs change INPUT_NS after each edge and outputs are sampled SAMPLE_NS
    // after it, as the tester does.
    for (int shift_edge = 1; shift_edge <= shifts; shift_edge++) begin
      @(posedge core_clk);
      #(INPUT_NS);
      for (int i = 0; i < CHAINS; i++) begin
        vin_rgb[i] = (shift_edge < shifts) ? pattern[i][shift_edge] : 1'b0;
      end
      #(SAMPLE_NS - INPUT_NS);
      for (int i = 0; i < CHAINS; i++) begin
        if (VOUT_RGB[i] !== 1'b0 && VOUT_RGB[i] !== 1'b1) begin
          fail($sformatf("chain %0d output is %b after shift edge %0d", i, VOUT_RGB[i], shift_edge));
        end else if (shift_edge >= lengths[i]) begin
          if (VOUT_RGB[i] !== pattern[i][shift_edge - lengths[i]]) begin
            mismatches[i]++;
          end
        end
      end
    end
    scan_en = 1'b0;

    // Report
    for (int i = 0; i < CHAINS; i++) begin
      $display("chain %0d length %0d: %0d of %0d pattern bits seen after exactly %0d shifts",
               i, lengths[i], shifts - lengths[i] + 1 - mismatches[i], shifts - lengths[i] + 1,
               lengths[i]);
      if (mismatches[i] != 0) begin
        fail($sformatf("chain %0d does not show its pattern after %0d shifts (%0d bits differ)",
                       i, lengths[i], mismatches[i]));
      end
    end
    spread = 100.0 * (longest - shortest) / shortest;
    $display("chain lengths %0d to %0d, spread %0.2f%% (limit %0.1f%%)", shortest, longest, spread,
             SPREAD_LIMIT);
    if (spread > SPREAD_LIMIT) begin
      fail($sformatf("chain length spread %0.2f%% exceeds %0.1f%%", spread, SPREAD_LIMIT));
    end

    if (errors == 0) begin
      $display("PASS scan shift: %0d chains, %0d shifts at %0.0f ns", CHAINS, shifts, PERIOD_NS);
    end else begin
      $error("FAIL scan shift: %0d errors", errors);
    end
    $finish;
  end

endmodule
