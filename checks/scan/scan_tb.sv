`timescale 1ns / 1ps

module scan_tb;

  parameter int CHAINS = 8;
  parameter int EXTRA_BITS = 256;

  logic              clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0]       table_entry [CHAINS];
  int                delay [CHAINS];
  bit                invert [CHAINS];
  bit                history [CHAINS][$];
  int                mismatches [CHAINS];
  int                compared [CHAINS];
  string             table_file;
  int                longest;
  int                failed;

  // shift mode: every flop on clk, chains shifting
  `SCAN_DUT dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .scan_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("table=%s", table_file)) begin
      $fatal(1, "SCAN FAIL: no +table=FILE");
    end
    $readmemh(table_file, table_entry);
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if ($isunknown(table_entry[c]) || table_entry[c] < 2) begin
        $fatal(1, "SCAN FAIL: no shift delay for chain %0d in %s", c, table_file);
      end
      delay[c] = int'(table_entry[c] >> 1);
      invert[c] = table_entry[c][0];
      if (delay[c] > longest) longest = delay[c];
    end

    // a rising edge at 10m + 5: sample at 10m + 4, drive at 10m + 6
    scan_in = '0;
    #4;
    for (int m = 0; m < longest + EXTRA_BITS; m++) begin
      for (int c = 0; c < CHAINS; c++) begin
        if (m >= delay[c] && compared[c] < EXTRA_BITS) begin
          compared[c]++;
          if (scan_out[c] !== (history[c][m - delay[c]] ^ invert[c])) mismatches[c]++;
        end
      end
      #2;
      for (int c = 0; c < CHAINS; c++) begin
        history[c].push_back(1'($urandom));
        scan_in[c] = history[c][m];
      end
      #8;
    end

    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d delay %0d inverting %0d compared %0d mismatches %0d", c, delay[c], invert[c],
               compared[c], mismatches[c]);
      if (mismatches[c] != 0 || compared[c] != EXTRA_BITS) failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains do not shift", failed, CHAINS);
      $fatal(1, "SCAN FAIL");
    end
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
