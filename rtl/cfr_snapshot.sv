module cfr_snapshot (
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [1:0]       cap_valid,
  input  logic [1:0]       cap_sym,
  input  logic [1:0][15:0] cap_out_i,
  input  logic [1:0][15:0] cap_out_q,
  input  logic [1:0][7:0]  cap_err_i,
  input  logic [1:0][7:0]  cap_err_q,
  input  logic [1:0]       cap_clip_i,
  input  logic [1:0]       cap_clip_q,
  input  logic [1:0][3:0]  cap_set,
  input  logic [1:0]       cap_enabled,
  input  logic [1:0]       arm,
  input  logic             arm_marked,
  output logic [1:0]       armed,
  output logic [1:0]       capturing,
  output logic [1:0]       finished,
  output logic [1:0]       marked_mode,
  input  logic             read_start,
  input  logic             read_branch,
  input  logic [8:0]       read_sample,
  input  logic             read_high,
  output logic             read_done,
  output logic [31:0]      read_data
);

  logic [1:0]       ram_enable_a;
  logic [1:0]       ram_enable_b;
  logic [1:0]       ram_write;
  logic [1:0][7:0]  ram_address;
  logic [1:0][55:0] ram_write_data;
  logic [1:0][63:0] ram_read_data_a;
  logic [1:0][63:0] ram_read_data_b;

  logic             issue_read;
  logic             issue_branch;
  logic             issue_ram;
  logic             issue_high;
  logic             fetch_read;
  logic             fetch_branch;
  logic             fetch_ram;
  logic             fetch_high;
  logic [63:0]      fetch_word;

  for (genvar b = 0; b < 2; b++) begin : g_branch
    logic       armed_reg;
    logic       capturing_reg;
    logic       finished_reg;
    logic       marked_reg;
    logic [8:0] count;
    logic       trigger;
    logic       capture;
    logic       read_here;
    logic       bank_gated_clk;
    logic       enable_a;
    logic       enable_b;
    logic       write;
    logic [7:0] address;
    logic [55:0] write_data;

    assign trigger = armed_reg && cap_valid[b] && (!marked_reg || cap_sym[b]);
    assign capture = cap_valid[b] && (capturing_reg || trigger);
    assign read_here = read_start && read_branch == b;

    // arm, wait, capture 512 samples
    always_ff @(posedge clk) begin
      if (rst) begin
        armed_reg     <= 1'b0;
        capturing_reg <= 1'b0;
        finished_reg  <= 1'b0;
        marked_reg    <= 1'b0;
        count         <= '0;
        enable_a      <= 1'b0;
        enable_b      <= 1'b0;
        write         <= 1'b0;
      end else begin
        if (arm[b]) begin
          armed_reg    <= 1'b1;
          marked_reg   <= arm_marked;
          finished_reg <= 1'b0;
          count        <= '0;
        end else if (trigger) begin
          armed_reg     <= 1'b0;
          capturing_reg <= 1'b1;
        end
        if (capture) begin
          count <= count + 9'd1;
          if (count == 9'd511) begin
            capturing_reg <= 1'b0;
            finished_reg  <= 1'b1;
          end
        end
        enable_a <= capture && !count[8] || read_here && !read_sample[8];
        enable_b <= capture && count[8] || read_here && read_sample[8];
        write    <= capture;
      end
    end

    // write bank
    cfr_clock_gate u_bank_gate (
      .clk         (clk),
      .enable      (capture || read_here),
      .test_enable (scan_en),
      .gated_clk   (bank_gated_clk)
    );

    always_ff @(posedge bank_gated_clk) begin
      address    <= capture ? count[7:0] : read_sample[7:0];
      write_data <= {cap_enabled[b],
                     cap_set[b],
                     cap_clip_q[b],
                     cap_clip_i[b],
                     cap_sym[b],
                     cap_err_q[b],
                     cap_err_i[b],
                     cap_out_q[b],
                     cap_out_i[b]};
    end

    assign armed[b]          = armed_reg;
    assign capturing[b]      = capturing_reg;
    assign finished[b]       = finished_reg;
    assign marked_mode[b]    = marked_reg;
    assign ram_enable_a[b]   = enable_a;
    assign ram_enable_b[b]   = enable_b;
    assign ram_write[b]      = write;
    assign ram_address[b]    = address;
    assign ram_write_data[b] = write_data;
  end

  // snapshot rams
  cfr_ram_snap u_ram_snap_b0_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_a[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data ({8'b0, ram_write_data[0]}),
    .read_data  (ram_read_data_a[0])
  );

  cfr_ram_snap u_ram_snap_b0_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_b[0]),
    .write      (ram_write[0]),
    .address    (ram_address[0]),
    .write_data ({8'b0, ram_write_data[0]}),
    .read_data  (ram_read_data_b[0])
  );

  cfr_ram_snap u_ram_snap_b1_a (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_a[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data ({8'b0, ram_write_data[1]}),
    .read_data  (ram_read_data_a[1])
  );

  cfr_ram_snap u_ram_snap_b1_b (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (ram_enable_b[1]),
    .write      (ram_write[1]),
    .address    (ram_address[1]),
    .write_data ({8'b0, ram_write_data[1]}),
    .read_data  (ram_read_data_b[1])
  );

  // read pipeline
  always_ff @(posedge clk) begin
    if (rst) begin
      issue_read <= 1'b0;
      fetch_read <= 1'b0;
      read_done  <= 1'b0;
    end else begin
      issue_read <= read_start;
      fetch_read <= issue_read;
      read_done  <= fetch_read;
    end
  end

  always_ff @(posedge clk) begin
    issue_branch <= read_branch;
    issue_ram    <= read_sample[8];
    issue_high   <= read_high;
    fetch_branch <= issue_branch;
    fetch_ram    <= issue_ram;
    fetch_high   <= issue_high;
    if (fetch_read) begin
      read_data <= fetch_high ? fetch_word[63:32] : fetch_word[31:0];
    end
  end

  assign fetch_word = fetch_ram ? ram_read_data_b[fetch_branch] : ram_read_data_a[fetch_branch];

endmodule
