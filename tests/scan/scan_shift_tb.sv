`timescale 1ns/1ps

// Shift test of every scan chain of the netlist in scan_dut
module scan_shift_tb;

  parameter int CHAINS = 4;
  localparam int MAX_CYCLES = 16384;
  localparam int CHECKED = 256;             // bits compared after each chain has filled

  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  int                inversions [CHAINS];
  int                mismatches [CHAINS];
  int                first_mismatch [CHAINS];
  logic [MAX_CYCLES-1:0] sent [CHAINS];

  always #5 clk = ~clk;

  scan_dut u_dut (
    .clk      (clk),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // CHAIN LENGTHS
  string  chains_file;
  int     file;
  int     chain;
  int     cycles;
  int     passed;
  int     failed;
  logic [31:0] lfsr [CHAINS];
  logic   expected;
  string  polarity;

  initial begin
    if (!$value$plusargs("chains=%s", chains_file)) begin
      $display("FAIL no +chains file");
      $finish;
    end
    file = $fopen(chains_file, "r");
    if (file == 0) begin
      $display("FAIL cannot open %s", chains_file);
      $finish;
    end
    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($fscanf(file, "%d %d %d\n", chain, length[c], inversions[c]) != 3 || chain != c) begin
        $display("FAIL %s has no line for chain %0d", chains_file, c);
        $finish;
      end
      if (length[c] + CHECKED > cycles) begin
        cycles = length[c] + CHECKED;
      end
      mismatches[c] = 0;
      first_mismatch[c] = -1;
      lfsr[c] = 32'hACE1_0001 + 32'h9E37_79B9 * c;
    end
    $fclose(file);
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains longer than %0d cycles", MAX_CYCLES - CHECKED);
      $finish;
    end

    // SHIFT
    // A bit put on scan_in before edge n is at scan_out before edge n + length.
    for (int n = 0; n < cycles; n++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (n >= length[c]) begin
          expected = sent[c][n - length[c]] ^ inversions[c][0];
          if (scan_out[c] !== expected) begin
            mismatches[c]++;
            if (first_mismatch[c] < 0) begin
              first_mismatch[c] = n;
            end
          end
        end
        lfsr[c] = {lfsr[c][30:0], lfsr[c][31] ^ lfsr[c][21] ^ lfsr[c][1] ^ lfsr[c][0]};
        sent[c][n] = lfsr[c][0];
        scan_in[c] = lfsr[c][0];
      end
    end

    // RESULTS
    passed = 0;
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        passed++;
        polarity = inversions[c][0] ? "inverted" : "true";
        $display("pass chain %0d: %0d flops, %0d bits out after %0d shifts, %s", c, length[c],
                 cycles - length[c], length[c], polarity);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong, first at shift %0d (out %b)", c,
                 length[c], mismatches[c], cycles - length[c], first_mismatch[c], scan_out[c]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
