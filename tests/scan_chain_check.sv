`timescale 1ns/1ps

module scan_chain_check #(
  parameter int INDEX = 0
) (
  input  logic clock,
  input  logic start,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic failed
);

  int          length = -1;
  int          inversions = -1;
  int          cycles;
  int          checked = 0;
  int          mismatches = 0;
  int          first_mismatch = -1;
  logic        expected;
  logic [31:0] source_state;
  logic [31:0] check_state;
  logic        sent[$];
  logic        seen[$];
  int          delay;
  int          polarity;

  function automatic logic [31:0] step(input logic [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  initial begin
    scan_in = 1'b0;
    done = 1'b0;
    failed = 1'b0;
    source_state = 32'h1234_5678 ^ INDEX;
    check_state = source_state;
    void'($value$plusargs($sformatf("chain%0d_length=%%d", INDEX), length));
    void'($value$plusargs($sformatf("chain%0d_inversions=%%d", INDEX), inversions));
    if (length < 0 || inversions < 0) begin
      $display("SCAN chain %0d: no length or inversions given", INDEX);
      failed = 1'b1;
      done = 1'b1;
    end else begin
      wait (start);

      // The pattern fills the chain, then each bit is compared as it leaves.
      // Bits are driven and sampled just after the falling edge, so a head of
      // negative-edge flops adds no cycle.
      cycles = 2 * length + 64;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        @(negedge clock);
        #0.1;
        seen.push_back(scan_out);
        if (cycle >= length) begin
          expected = check_state[0] ^ inversions[0];
          check_state = step(check_state);
          checked++;
          if (scan_out !== expected) begin
            mismatches++;
            if (first_mismatch < 0) first_mismatch = cycle;
          end
        end
        scan_in = source_state[0];
        sent.push_back(source_state[0]);
        source_state = step(source_state);
      end

      failed = mismatches != 0;
      if (failed) begin
        $display("SCAN chain %0d: length %0d, inversions %0d, %0d of %0d bits wrong, first in cycle %0d",
                 INDEX, length, inversions, mismatches, checked, first_mismatch);

        // the delay and polarity that the output does follow, if any
        delay = -1;
        for (int candidate = 0; candidate + 64 <= cycles && delay < 0; candidate++) begin
          for (int inverted = 0; inverted < 2 && delay < 0; inverted++) begin
            int cycle;
            for (cycle = candidate; cycle < cycles; cycle++) begin
              if (seen[cycle] !== (sent[cycle - candidate] ^ inverted[0])) break;
            end
            if (cycle == cycles) begin
              delay = candidate;
              polarity = inverted;
            end
          end
        end
        if (delay >= 0) begin
          $display("SCAN chain %0d: the output follows the input after %0d cycles, %0s",
                   INDEX, delay, polarity == 1 ? "inverted" : "not inverted");
        end else begin
          $display("SCAN chain %0d: the output follows the input at no delay", INDEX);
        end
      end else begin
        $display("SCAN chain %0d: length %0d, inversions %0d, %0d bits out as shifted in",
                 INDEX, length, inversions, checked);
      end
      done = 1'b1;
    end
  end

endmodule
