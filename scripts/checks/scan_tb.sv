// Scan shift of every chain of one level at 25 MHz
`timescale 1ns/1ps

module check_scan_tb;

  `include "scan_dut.svh"

  localparam real PERIOD = 40.0;
  localparam int TAIL = 96;

  `SCAN_LEVEL dut (.*);

  // Both clocks run together in shift
  initial begin
    core_clk = 1'b0;
    forever #(PERIOD / 2) core_clk = ~core_clk;
  end

  int longest;
  int cycles;
  bit pattern [CHAINS][];
  logic seen [CHAINS][];

  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // Delay, in clocks, after which the input pattern matches the output over the tail
  function automatic int fitting_delay(int chain);
    for (int delay = 1; delay <= cycles - TAIL; delay++) begin
      bit fits = 1'b1;
      for (int e = cycles - TAIL; e < cycles && fits; e++)
        if (seen[chain][e] !== logic'(pattern[chain][e - delay])) fits = 1'b0;
      if (fits) return delay;
    end
    return -1;
  endfunction

  initial begin
    bit [31:0] state;
    int failed;
    int errors;
    int unknown;

    longest = 0;
    for (int c = 0; c < CHAINS; c++) longest = LENGTH[c] > longest ? LENGTH[c] : longest;
    cycles = longest + TAIL;
    for (int c = 0; c < CHAINS; c++) begin
      pattern[c] = new[cycles];
      seen[c] = new[cycles];
      state = 32'h1234_5678 + 32'h9E37_79B9 * (c + 1);
      for (int e = 0; e < cycles; e++) begin
        state = next_random(state);
        pattern[c][e] = state[7];
      end
    end

    // Shift mode, resets released by the tester
    hold_inputs();
    scan_en = 1'b1;
    scan_mode = 1'b1;
    scan_in = '0;

    // Sample on the falling edge, half a period after the shift edge, then drive the next bit
    for (int e = 0; e < cycles; e++) begin
      @(negedge core_clk);
      for (int c = 0; c < CHAINS; c++) begin
        seen[c][e] = scan_out[c];
        scan_in[c] = pattern[c][e];
      end
    end

    // After e shift edges the last flop holds the bit driven before edge e - LENGTH + 1
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      errors = 0;
      unknown = 0;
      for (int e = LENGTH[c]; e < cycles; e++) begin
        if ($isunknown(seen[c][e])) unknown++;
        else if (seen[c][e] !== logic'(pattern[c][e - LENGTH[c]])) errors++;
      end
      if (errors == 0 && unknown == 0) begin
        $display("scan: chain %0d passes, %0d flops", c, LENGTH[c]);
      end
      else begin
        failed++;
        $display("scan: chain %0d fails, %0d flops expected, %0d wrong and %0d unknown bits, pattern fits a delay of %0d",
                 c, LENGTH[c], errors, unknown, fitting_delay(c));
      end
    end
    $display("SCAN %s %0d", failed == 0 ? "PASS" : "FAIL", failed);
    $finish;
  end

endmodule
