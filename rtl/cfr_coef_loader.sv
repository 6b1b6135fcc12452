module cfr_coef_loader #(
  parameter int TAPS = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        commit,
  input  logic [1:0]        staged_enable,
  input  logic [1:0][11:0]  staged_gain,
  input  logic [1:0][3:0]   staged_set,
  input  logic [1:0]        sw_bind,
  output logic [1:0]        pending,
  output logic [1:0]        has_set,
  output logic [1:0]        sw_loaded,
  output logic [1:0]        sw_enable,
  output logic [1:0][11:0]  sw_gain,
  output logic [1:0][3:0]   sw_set,
  output logic [1:0][27:0]  shadow_word0,
  output logic [1:0][139:0] shadow_taps,
  input  logic              coef_start,
  input  logic              coef_write,
  input  logic [6:0]        coef_address,
  input  logic [27:0]       coef_write_data,
  output logic              coef_done,
  output logic [27:0]       coef_read_data
);

  logic [1:0]       load_needed;
  logic             load_active;
  logic             load_branch;
  logic [1:0]       load_word;
  logic             coef_waiting;
  logic             continue_load;
  logic [1:0]       start_load;
  logic             issue_now;
  logic             next_branch;
  logic [1:0]       next_word;
  logic             grant_coef;

  logic [1:0]       ram_enable;
  logic             ram_write;
  logic [5:0]       ram_address;
  logic [27:0]      ram_write_data;
  logic [1:0][27:0] ram_read_data;

  logic             issue_load;
  logic             issue_coef;
  logic             issue_branch;
  logic [1:0]       issue_word;
  logic             issue_ram;
  logic             read_load;
  logic             read_coef;
  logic             read_branch;
  logic [1:0]       read_word;
  logic             read_ram;
  logic             data_load;
  logic             data_branch;
  logic [1:0]       data_word;
  logic             data_ram;
  logic [1:0][27:0] fetched;
  wire  [1:0][3:0][20:0] low_words;
  wire  [1:0][3:0][19:0] high_words;

  // arbitration: running load, branch 0, branch 1, then apb
  assign continue_load = load_active && !commit[load_branch];
  assign start_load[0] = !continue_load && load_needed[0] && !commit[0];
  assign start_load[1] = !continue_load && !start_load[0] && load_needed[1] && !commit[1];
  assign issue_now = continue_load || start_load[0] || start_load[1];
  assign next_branch = continue_load ? load_branch : start_load[1];
  assign next_word = continue_load ? load_word : 2'd0;
  assign grant_coef = coef_waiting && !load_active && load_needed == 2'b00 && commit == 2'b00;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_needed  <= 2'b00;
      load_active  <= 1'b0;
      coef_waiting <= 1'b0;
      ram_enable   <= 2'b00;
      ram_write    <= 1'b0;
      issue_load   <= 1'b0;
      issue_coef   <= 1'b0;
      read_load    <= 1'b0;
      read_coef    <= 1'b0;
      data_load    <= 1'b0;
      coef_done    <= 1'b0;
    end else begin
      for (int branch = 0; branch < 2; branch++) begin
        if (commit[branch]) begin
          load_needed[branch] <= 1'b1;
        end else if (start_load[branch]) begin
          load_needed[branch] <= 1'b0;
        end
      end
      load_active <= issue_now && next_word != 2'd3;
      if (coef_start) begin
        coef_waiting <= 1'b1;
      end else if (grant_coef) begin
        coef_waiting <= 1'b0;
      end
      if (issue_now) begin
        ram_enable <= 2'b11;
      end else if (grant_coef) begin
        ram_enable <= {coef_address[2], !coef_address[2]};
      end else begin
        ram_enable <= 2'b00;
      end
      ram_write  <= grant_coef && coef_write;
      issue_load <= issue_now;
      issue_coef <= grant_coef;
      // a commit drops the reads of its branch still in flight
      read_load  <= issue_load && !commit[issue_branch];
      read_coef  <= issue_coef;
      data_load  <= read_load && !commit[read_branch];
      coef_done  <= read_coef;
    end
  end

  // ram inputs and tags
  always_ff @(posedge clk) begin
    if (issue_now) begin
      load_branch <= next_branch;
      load_word   <= next_word + 2'd1;
      ram_address <= {sw_set[next_branch], next_word};
    end else if (grant_coef) begin
      ram_address <= {coef_address[6:3], coef_address[1:0]};
    end
    if (grant_coef) begin
      ram_write_data <= coef_write_data;
    end
    issue_branch <= next_branch;
    issue_word   <= next_word;
    issue_ram    <= coef_address[2];
    read_branch  <= issue_branch;
    read_word    <= issue_word;
    read_ram     <= issue_ram;
    data_branch  <= read_branch;
    data_word    <= read_word;
    data_ram     <= read_ram;
    if (read_load || read_coef) begin
      fetched <= ram_read_data;
    end
  end

  assign coef_read_data = fetched[data_ram];

  // coefficient rams: words 0-3 and 4-7 of each set
  cfr_ram_coef u_ram_coef0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[0])
  );

  cfr_ram_coef u_ram_coef1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data[1])
  );

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic        switch_gated_clk;
    logic        enable_reg;
    logic [11:0] gain_reg;
    logic [3:0]  set_reg;
    logic        bound;
    logic        pending_reg;
    logic        loaded_reg;
    logic        has_set_reg;

    // pending switch
    cfr_clock_gate u_switch_gate (
      .clk         (clk),
      .enable      (commit[b] || rst),
      .test_enable (scan_en),
      .gated_clk   (switch_gated_clk)
    );

    always_ff @(posedge switch_gated_clk) begin
      if (rst) begin
        enable_reg <= 1'b0;
        gain_reg   <= 12'h400;
        set_reg    <= 4'd0;
      end else begin
        enable_reg <= staged_enable[b];
        gain_reg   <= staged_gain[b];
        set_reg    <= staged_set[b];
      end
    end

    assign sw_enable[b] = enable_reg;
    assign sw_gain[b]   = gain_reg;
    assign sw_set[b]    = set_reg;

    // switch state
    assign bound = sw_bind[b] && loaded_reg;

    always_ff @(posedge clk) begin
      if (rst) begin
        pending_reg <= 1'b0;
        loaded_reg  <= 1'b0;
        has_set_reg <= 1'b0;
      end else begin
        if (commit[b]) begin
          pending_reg <= 1'b1;
          loaded_reg  <= 1'b0;
        end else if (bound) begin
          pending_reg <= 1'b0;
          loaded_reg  <= 1'b0;
        end else if (data_load && data_branch == b && data_word == 2'd3) begin
          loaded_reg <= 1'b1;
        end
        if (bound) begin
          has_set_reg <= 1'b1;
        end
      end
    end

    assign pending[b]   = pending_reg;
    assign sw_loaded[b] = loaded_reg;
    assign has_set[b]   = has_set_reg;

    // shadow, one gate per word pair
    for (genvar k = 0; k < 4; k++) begin : g_pair
      logic        pair_enable;
      logic        pair_gated_clk;
      logic [20:0] low_word;

      assign pair_enable = data_load && data_branch == b && data_word == k;

      cfr_clock_gate u_shadow_gate (
        .clk         (clk),
        .enable      (pair_enable || rst),
        .test_enable (scan_en),
        .gated_clk   (pair_gated_clk)
      );

      always_ff @(posedge pair_gated_clk) begin
        if (rst) begin
          low_word <= '0;
        end else begin
          low_word <= fetched[0][20:0];
        end
      end

      assign low_words[b][k] = low_word;

      if (k + 4 < TAPS) begin : g_high
        logic [19:0] high_word;

        always_ff @(posedge pair_gated_clk) begin
          if (rst) begin
            high_word <= '0;
          end else begin
            high_word <= fetched[1][19:0];
          end
        end

        assign high_words[b][k] = high_word;
      end else begin : g_no_high
        assign high_words[b][k] = '0;
      end
    end

    assign shadow_word0[b] = {7'b0, low_words[b][0]};

    // taps beyond TAPS read as zero
    for (genvar w = 1; w < 8; w++) begin : g_tap
      if (w >= TAPS) begin : g_unused
        assign shadow_taps[b][20*(w-1) +: 20] = '0;
      end else if (w < 4) begin : g_low
        assign shadow_taps[b][20*(w-1) +: 20] = low_words[b][w][19:0];
      end else begin : g_high
        assign shadow_taps[b][20*(w-1) +: 20] = high_words[b][w-4];
      end
    end
  end

endmodule
