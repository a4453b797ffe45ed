module scan_driver #(
  parameter int CHAINS = 2,
  parameter int COMPARED = 256,
  parameter real PERIOD_NS = 4.0
) (
  output logic              clk,
  output logic              scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int  length [CHAINS];
  bit  invert [CHAINS];
  bit  sent [CHAINS][$];
  int  longest;
  int  errors [CHAINS];
  int  compared [CHAINS];
  int  seed;
  int  value;
  int  failures;

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2) clk = ~clk;
  end

  // chain lengths and inversions, as traced in the layout
  initial begin
    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", k), length[k])) begin
        $error("no length for chain %0d", k);
        $finish;
      end
      value = 0;
      void'($value$plusargs($sformatf("invert%0d=%%d", k), value));
      invert[k] = value[0];
      longest = (length[k] > longest) ? length[k] : longest;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
  end

  // shift: a new bit before each rising edge, scan_out read at the falling edge after it
  initial begin
    scan_en = 1'b1;
    scan_in = '0;
    #1;
    for (int k = 0; k < CHAINS; k++) begin
      sent[k].push_back(1'b0);
    end
    for (int cycle = 1; cycle <= longest + COMPARED; cycle++) begin
      @(negedge clk);
      for (int k = 0; k < CHAINS; k++) begin
        if (cycle >= length[k] && compared[k] < COMPARED) begin
          compared[k]++;
          if (scan_out[k] !== (sent[k][cycle - length[k]] ^ invert[k])) begin
            if (errors[k] < 4) begin
              $display("SCAN chain %0d after %0d shifts: scan_out %b, expected %b", k, cycle, scan_out[k],
                       sent[k][cycle - length[k]] ^ invert[k]);
            end
            errors[k]++;
          end
        end
        scan_in[k] = 1'($urandom);
        sent[k].push_back(scan_in[k]);
      end
    end
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("SCAN chain %0d: %0d flops, %0d bits compared, %0d wrong", k, length[k], compared[k], errors[k]);
      failures += errors[k] + ((compared[k] < COMPARED) ? 1 : 0);
    end
    if (failures == 0) $display("SCAN PASS");
    else $error("SCAN FAIL");
    $finish;
  end

endmodule
