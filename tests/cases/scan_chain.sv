`timescale 1ns/1ps

// Drives one scan chain with a known pattern and checks that it leaves after exactly LENGTH shifts.
module scan_chain #(
  parameter string NAME = "chain",
  parameter int LENGTH = 1,
  parameter bit INVERT = 1'b0,       // odd number of inverting stages
  parameter int SEED = 1
) (
  input  logic clk,
  output logic scan_in,
  input  logic scan_out
);

  // Alternating bits, then a one walking through frames of 17 zeros, then a pseudo-random tail; the
  // pattern is longer than the chain, so every flip-flop holds every kind of bit once.
  localparam int PATTERN = LENGTH + 64;
  localparam int TOTAL = LENGTH + PATTERN;

  bit pattern[TOTAL];
  logic observed[TOTAL];
  int errors = 0;
  int unknown = 0;
  bit finished = 1'b0;

  function automatic void build();
    bit [30:0] lfsr = 31'(SEED * 7919 + 1);
    for (int t = 0; t < TOTAL; t++) begin
      if (t < 64) begin
        pattern[t] = t[0];
      end else if (t < 64 + 17 * 17) begin
        pattern[t] = ((t - 64) % 17) == ((t - 64) / 17);
      end else begin
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
        pattern[t] = lfsr[0];
      end
    end
  endfunction

  // Shift count at which the output hits the pattern best, to tell a short or long chain
  function automatic int best_delay();
    int best = -1;
    int best_hits = -1;
    for (int delay = LENGTH - 4; delay <= LENGTH + 4; delay++) begin
      int hits = 0;
      for (int n = delay; n < TOTAL; n++) begin
        if (n - delay < PATTERN && observed[n] === (pattern[n - delay] ^ INVERT)) hits++;
      end
      if (hits > best_hits) begin
        best_hits = hits;
        best = delay;
      end
    end
    return best;
  endfunction

  initial begin
    build();
    scan_in = pattern[0];
    for (int n = 1; n < TOTAL; n++) begin
      @(negedge clk);
      observed[n] = scan_out;

      // After n rising edges the last flip-flop holds the bit driven n - LENGTH cycles ago
      if (n >= LENGTH) begin
        if ($isunknown(scan_out)) begin
          unknown++;
        end
        if (scan_out !== (pattern[n - LENGTH] ^ INVERT)) begin
          errors++;
          if (errors <= 3) begin
            $display("%s: shift %0d out %b, expected %b", NAME, n, scan_out, pattern[n - LENGTH] ^ INVERT);
          end
        end
      end
      scan_in = pattern[n];
    end

    if (errors == 0) begin
      $display("CHAIN %s: %0d bits after %0d shifts, inverted %0d: ok", NAME, PATTERN, LENGTH, INVERT);
    end else begin
      $display("CHAIN %s: %0d of %0d bits wrong, %0d unknown, best match after %0d shifts against %0d",
               NAME, errors, TOTAL - LENGTH, unknown, best_delay(), LENGTH);
    end
    finished = 1'b1;
  end

endmodule
