`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 64;
  localparam real PERIOD_NS = 10.0;

  logic clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  ibadan_cfr dut (
    .dsp_clk      (clk),
    .dsp_rst_n    (1'b1),
    .in_b0_valid  (1'b0),
    .in_b0_sym    (1'b0),
    .in_b0_i      (16'h0000),
    .in_b0_q      (16'h0000),
    .in_b1_valid  (1'b0),
    .in_b1_sym    (1'b0),
    .in_b1_i      (16'h0000),
    .in_b1_q      (16'h0000),
    .out_b0_valid (),
    .out_b0_sym   (),
    .out_b0_i     (),
    .out_b0_q     (),
    .out_b1_valid (),
    .out_b1_sym   (),
    .out_b1_i     (),
    .out_b1_q     (),
    .apb_clk      (clk),
    .apb_rst_n    (1'b1),
    .apb_psel     (1'b0),
    .apb_penable  (1'b0),
    .apb_pwrite   (1'b0),
    .apb_paddr    (14'h0000),
    .apb_pwdata   (32'h0000_0000),
    .apb_prdata   (),
    .apb_pready   (),
    .apb_pslverr  (),
    .scan_en      (1'b1),
    .scan_mode    (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // the tester runs both clocks from one 10 ns source in shift mode
  always #(PERIOD_NS / 2) clk = ~clk;

  // set and reset pins of chained non-scan flops, from trace_chains.py
  int async_pins;
  int async_errors;
  scan_shift_async async_watch (.clk(clk), .pins(async_pins), .errors(async_errors));

  int length [CHAINS];
  bit invert [CHAINS];
  int errors [CHAINS];
  logic [15:0] sent [PATTERN];
  logic [15:0] state = 16'hace1;

  initial begin : shift
    string path;
    int file, index, chain_length, chain_invert, longest, cycles, failed;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "SCAN FAIL: no +chains= file");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "SCAN FAIL: cannot read %s", path);
    for (int chain = 0; chain < CHAINS; chain++) length[chain] = -1;
    while ($fscanf(file, "%d %d %d", index, chain_length, chain_invert) == 3) begin
      length[index] = chain_length;
      invert[index] = chain_invert[0];
    end
    $fclose(file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] < 1) $fatal(1, "SCAN FAIL: %s gives no length for chain %0d", path, chain);
      if (length[chain] > longest) longest = length[chain];
    end

    // shift cycle: new scan_in bits after the rising edge, scan_out compared just before the next
    cycles = longest + PATTERN;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      state = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
      scan_in = cycle < PATTERN ? state : '0;
      if (cycle < PATTERN) sent[cycle] = scan_in;
      #(PERIOD_NS - 2);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        logic [15:0] word;
        logic expected;
        from = cycle - length[chain];
        if (from >= 0 && from < PATTERN) begin
          word = sent[from];
          expected = word[chain] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (errors[chain] == 0)
              $display("chain %0d: bit %0d of the pattern came out as %b after %0d cycles, %b expected",
                       chain, from, scan_out[chain], length[chain], expected);
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] > 0) begin
        $display("SCAN FAIL: chain %0d, %0d of %0d bits wrong at scan_out[%0d]", chain, errors[chain], PATTERN, chain);
        failed++;
      end
    end
    if (async_errors > 0)
      $display("SCAN FAIL: a set or reset pin of a chained flop was not at 1 at %0d clock edges", async_errors);
    if (failed > 0 || async_errors > 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d bits through each of %0d chains of %0d cycles at most, %0d set and reset pins held at 1",
             PATTERN, CHAINS, longest, async_pins);
    $finish;
  end

endmodule
