`timescale 1ns/1ps

package gated_clock_census;
  bit counting = 1'b0;
  bit report = 1'b0;
  int edges [string];
endpackage

module gated_clock_probe (
  input logic gated_clk
);

  string gate;
  int    edges = 0;

  // the gate is the probe's parent scope
  initial begin
    gate = $sformatf("%m");
    for (int index = gate.len() - 1; index > 0; index--) begin
      if (gate[index] == ".") begin
        gate = gate.substr(0, index - 1);
        break;
      end
    end
  end

  always @(posedge gated_clk) begin
    if (gated_clock_census::counting) edges++;
  end

  always @(posedge gated_clock_census::report) begin
    gated_clock_census::edges[gate] = edges;
  end

endmodule

bind cfr_clock_gate gated_clock_probe u_idle_probe (.gated_clk(gated_clk));

module gated_clocks_tb;

  localparam real DSP_HALF_NS = 1.085 / 2;
  localparam real APB_HALF_NS = 10.0 / 2;
  localparam real RESET_NS = 50.0;
  localparam int  TRAFFIC_CYCLES = 256;
  localparam int  DRAIN_CYCLES = 64;
  localparam int  WINDOW_CYCLES = 512;
  localparam int  APB_TIMEOUT = 64;

  localparam logic [13:0] ADDR_CTRL = 14'h0100;
  localparam logic [13:0] ADDR_GAIN = 14'h0104;
  localparam logic [13:0] ADDR_SET = 14'h0108;
  localparam logic [13:0] ADDR_COMMIT = 14'h010C;
  localparam logic [13:0] ADDR_DELAY = 14'h0110;
  localparam logic [13:0] ADDR_STATUS = 14'h0114;
  localparam logic [13:0] ADDR_SNAP = 14'h0118;
  localparam logic [13:0] ADDR_COEF = 14'h1000;
  localparam int          COEF_SET = 1;

  logic dsp_clk = 1'b0;
  logic apb_clk = 1'b0;
  logic dsp_rst_n = 1'b0;
  logic apb_rst_n = 1'b0;

  logic [1:0]       in_valid = '0;
  logic [1:0]       in_sym = '0;
  logic [1:0][15:0] in_i = '0;
  logic [1:0][15:0] in_q = '0;
  logic [1:0]       out_valid;
  logic [1:0]       out_sym;
  logic [1:0][15:0] out_i;
  logic [1:0][15:0] out_q;

  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [15:0] scan_out;

  ibadan_cfr dut (
    .dsp_clk      (dsp_clk),
    .dsp_rst_n    (dsp_rst_n),
    .in_b0_valid  (in_valid[0]),
    .in_b0_sym    (in_sym[0]),
    .in_b0_i      (in_i[0]),
    .in_b0_q      (in_q[0]),
    .in_b1_valid  (in_valid[1]),
    .in_b1_sym    (in_sym[1]),
    .in_b1_i      (in_i[1]),
    .in_b1_q      (in_q[1]),
    .out_b0_valid (out_valid[0]),
    .out_b0_sym   (out_sym[0]),
    .out_b0_i     (out_i[0]),
    .out_b0_q     (out_q[0]),
    .out_b1_valid (out_valid[1]),
    .out_b1_sym   (out_sym[1]),
    .out_b1_i     (out_i[1]),
    .out_b1_q     (out_q[1]),
    .apb_clk      (apb_clk),
    .apb_rst_n    (apb_rst_n),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (16'h0000),
    .scan_out     (scan_out)
  );

  // clocks
  always #(DSP_HALF_NS) dsp_clk = ~dsp_clk;

  initial begin
    #3.3;
    forever #(APB_HALF_NS) apb_clk = ~apb_clk;
  end

  task automatic give_up(input string reason);
    $display("GATED CLOCKS FAIL: %s", reason);
    $fatal(1);
  endtask

  initial begin
    #(100us);
    give_up("time-out");
  end

  // apb master
  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waits = 0;
    @(negedge apb_clk);
    apb_psel = 1'b1;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = data;
    @(negedge apb_clk);
    apb_penable = 1'b1;
    while (!apb_pready) begin
      @(negedge apb_clk);
      waits++;
      if (waits > APB_TIMEOUT) give_up($sformatf("APB access to %h never ends", address));
    end
    if (apb_pslverr) give_up($sformatf("APB access to %h ends with PSLVERR", address));
    read_data = apb_prdata;
    @(negedge apb_clk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [13:0] address, input logic [31:0] data);
    logic [31:0] unused;
    apb_access(1'b1, address, data, unused);
  endtask

  function automatic logic [13:0] branch_address(input logic [13:0] base, input int branch);
    return base + 14'(branch) * 14'h100;
  endfunction

  // T 2048, E 1, h1 1/2, h2 0.125, other taps zero
  function automatic logic [27:0] coef_word(input int word);
    case (word)
      0:       return 28'h0048800;
      1:       return 28'h0000040;
      default: return 28'h0;
    endcase
  endfunction

  // stream with gaps, a marked sample every 64 cycles
  task automatic run_traffic();
    for (int cycle = 0; cycle < TRAFFIC_CYCLES; cycle++) begin
      @(negedge dsp_clk);
      in_valid[0] = cycle % 4 != 3;
      in_valid[1] = cycle % 8 != 7;
      for (int branch = 0; branch < 2; branch++) begin
        in_sym[branch] = in_valid[branch] && cycle % 64 == 0;
        in_i[branch] = 16'($urandom());
        in_q[branch] = 16'($urandom());
      end
    end
    @(negedge dsp_clk);
    in_valid = '0;
    in_sym = '0;
    in_i = '0;
    in_q = '0;
  endtask

  initial begin
    logic [31:0] status;
    string       failed_gate;
    int          failed_edges;

    #(RESET_NS);
    dsp_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    repeat (8) @(posedge apb_clk);

    // set 1 into both branches, branch 1 captures a snapshot
    for (int word = 0; word < 8; word++) apb_write(ADDR_COEF + 14'(32 * COEF_SET + 4 * word), 32'(coef_word(word)));
    apb_write(branch_address(ADDR_DELAY, 0), 32'd6);
    apb_write(branch_address(ADDR_DELAY, 1), 32'd2);
    for (int branch = 0; branch < 2; branch++) begin
      apb_write(branch_address(ADDR_GAIN, branch), 32'h300);
      apb_write(branch_address(ADDR_SET, branch), 32'(COEF_SET));
      apb_write(branch_address(ADDR_CTRL, branch), 32'h1);
      apb_write(branch_address(ADDR_COMMIT, branch), 32'h1);
    end
    apb_write(branch_address(ADDR_SNAP, 1), 32'h1);

    // Both branches offer an even number of samples, so each delay RAM's write slot rests on an even slot,
    // where a lower-half write enable held high would keep its gate open.
    run_traffic();

    for (int branch = 0; branch < 2; branch++) begin
      apb_access(1'b0, branch_address(ADDR_STATUS, branch), '0, status);
      if (status[7:0] != {4'(COEF_SET), 4'b1100})
        give_up($sformatf("branch %0d is not enabled with its set after the traffic (STATUS %h)", branch, status));
    end

    // idle window
    repeat (DRAIN_CYCLES) @(negedge dsp_clk);
    gated_clock_census::counting = 1'b1;
    repeat (WINDOW_CYCLES) @(negedge dsp_clk);
    gated_clock_census::counting = 1'b0;
    gated_clock_census::report = 1'b1;
    #1;

    if (gated_clock_census::edges.num() == 0) give_up("no cfr_clock_gate instance found");
    failed_gate = "";
    failed_edges = 0;
    foreach (gated_clock_census::edges[gate]) begin
      $display("%s %0d edges", gate, gated_clock_census::edges[gate]);
      if (gated_clock_census::edges[gate] != 0 && failed_gate == "") begin
        failed_gate = gate;
        failed_edges = gated_clock_census::edges[gate];
      end
    end
    if (failed_gate != "") give_up($sformatf("%s %0d edges while idle", failed_gate, failed_edges));
    $display("%0d gates, %0d idle dsp_clk cycles counted", gated_clock_census::edges.num(), WINDOW_CYCLES);
    $display("GATED CLOCKS PASS");
    $finish;
  end

endmodule
