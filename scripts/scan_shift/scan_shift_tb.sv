// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;
  import scan_chains_pkg::*;

  // Twice the longest chain, so every flop is filled and emptied once
  localparam int CYCLES = 2 * MAX_LENGTH + 8;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  bit pattern [CHAINS][CYCLES];

  scan_harness u_harness (
    .clk(clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // 100 MHz shift clock on every clock port
  always #5 clk = ~clk;

  initial begin
    int unsigned seed;
    int errors;
    int early;
    int checked;
    int expected;

    // draw one pattern a chain
    seed = 32'h5ca1ab1e;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = bit'($urandom(seed + chain * CYCLES + cycle) >> 7);
      end
    end
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, MAX_LENGTH, CYCLES);

    // shift, sampling each output on the falling edge after a shift
    errors = 0;
    early = 0;
    checked = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = pattern[chain][0];
    end
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle < LENGTH[chain] - 1) begin
          // The chain still holds its unknown start state. A known value
          // here means that the chain is shorter than traced.
          if (!$isunknown(scan_out[chain])) begin
            early++;
            if (early <= 10) begin
              $display("scan_shift: chain %0d known at cycle %0d, before its %0d flops are filled",
                       chain, cycle, LENGTH[chain]);
            end
          end
        end else begin
          expected = pattern[chain][cycle - LENGTH[chain] + 1] ^ INVERT[chain];
          checked++;
          if (scan_out[chain] !== 1'(expected)) begin
            errors++;
            if (errors <= 10) begin
              $display("scan_shift: chain %0d cycle %0d out %b, expected %0d", chain, cycle, scan_out[chain],
                       expected);
            end
          end
        end
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = (cycle + 1 < CYCLES) ? pattern[chain][cycle + 1] : 1'b0;
      end
      if (cycle % 256 == 255) begin
        $display("scan_shift: %0d cycles shifted, %0d mismatches", cycle + 1, errors);
      end
    end

    $display("scan_shift: %0d bits compared, %0d mismatches, %0d early outputs", checked, errors, early);
    if (errors == 0 && early == 0 && checked > 0) begin
      $display("PASS scan_shift");
    end else begin
      $error("FAIL scan_shift");
    end
    $finish;
  end

endmodule
