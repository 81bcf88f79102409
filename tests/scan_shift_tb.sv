// Scan shift through every chain of a gate netlist, at 100 MHz from an unknown start
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = `SCAN_CHAINS;
  localparam int PATTERN_BITS = 96;
  localparam int WARM_UP_CYCLES = 4;

  logic              clk = 1'b0;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Only the clock and the scan pins are driven. While scan_en is high every
  // flop takes its scan input, so the functional inputs may stay unknown.
  `SCAN_DUT dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  always #5 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][];
  logic seen [CHAINS][];
  int longest;
  int failures;

  // The shortest delay at which the bits seen follow the bits shifted in, or
  // -1, to tell a chain of the wrong length from a broken one
  function automatic int lag_found(int chain, int cycles);
    for (int lag = 0; lag + PATTERN_BITS <= cycles; lag++) begin
      bit match;
      match = 1'b1;
      for (int bit_index = 0; bit_index < PATTERN_BITS && match; bit_index++) begin
        if (seen[chain][bit_index + lag] !== (pattern[chain][bit_index] ^ inverted[chain])) match = 1'b0;
      end
      if (match) return lag;
    end
    return -1;
  endfunction

  initial begin
    int cycles;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])
          || !$value$plusargs($sformatf("invert%0d=%%d", chain), value)) begin
        $fatal(1, "scan-shift: no length or inversion given for chain %0d", chain);
      end
      inverted[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      seen[chain] = new[cycles];
      for (int index = 0; index < cycles; index++) pattern[chain][index] = (index < PATTERN_BITS) ? 1'($urandom) : 1'b0;
    end

    // The clock gates' latches start unknown, so the clock runs a few
    // cycles in shift mode before the first bit goes in.
    @(negedge clk);
    scan_en = 1'b1;
    repeat (WARM_UP_CYCLES) @(negedge clk);

    // One bit in and one bit out per cycle. A bit put in at cycle c leaves
    // the last flop of a chain of n flops at cycle c + n, and the lockup
    // latch passes it on in the low phase.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      @(negedge clk);
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int wrong;
      wrong = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        if (seen[chain][bit_index + length[chain]] !== (pattern[chain][bit_index] ^ inverted[chain])) wrong++;
      end
      if (wrong == 0) begin
        $display("scan-shift: pass chain %0d: %0d bits out after %0d cycles, %s", chain, PATTERN_BITS,
                 length[chain], inverted[chain] ? "inverted" : "not inverted");
      end else begin
        int lag;
        lag = lag_found(chain, cycles);
        failures++;
        if (lag >= 0) begin
          $error("scan-shift: fail chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern comes out after %0d",
                 chain, wrong, PATTERN_BITS, length[chain], lag);
        end else begin
          $error("scan-shift: fail chain %0d: %0d of %0d bits wrong after %0d cycles; the pattern never comes out",
                 chain, wrong, PATTERN_BITS, length[chain]);
        end
      end
    end
    if (failures == 0) $display("scan-shift: pass, %0d chains", CHAINS);
    else $display("scan-shift: fail, %0d of %0d chains", failures, CHAINS);
    $finish;
  end

endmodule
