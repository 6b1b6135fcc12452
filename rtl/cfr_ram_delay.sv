module cfr_ram_delay (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_slot,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_slot,
  output logic [31:0] read_data
);

  logic        lower_write;
  logic        word_write;
  logic        lower_clk;
  logic        ram_clk;
  logic [31:0] lower_held;
  logic [63:0] read_word;
  logic        read_upper;

  // whole-word writes
  // An even slot waits here for its odd partner, so a word is only written with both halves. The views state no read-during-write behaviour, and with whole-word writes no delay from 4 to 255 reads a word at the edge that writes it.
  assign lower_write = write_enable & !write_slot[0];
  assign word_write = write_enable & write_slot[0];

  cfr_clock_gate u_lower_gate (
    .clk         (clk),
    .enable      (lower_write),
    .test_enable (scan_en),
    .gated_clk   (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_held <= write_data;
  end

  // the macro's clock pins draw power at every edge, so they only see the edges of its accesses
  cfr_clock_gate u_ram_gate (
    .clk         (clk),
    .enable      (word_write | read_enable),
    .test_enable (scan_en),
    .gated_clk   (ram_clk)
  );

  fakeregfile_128x64 u_regfile (
    .wclk      (ram_clk),
    .wen_in    (word_write),
    .waddr_in  (write_slot[7:1]),
    .wdata_in  ({write_data, lower_held}),
    .wmask_in  ({64{1'b1}}),
    .rclk      (ram_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_slot[7:1]),
    .rdata_out (read_word)
  );

  // half select follows the macro's output register
  always_ff @(posedge clk) begin
    if (read_enable) begin
      read_upper <= read_slot[0];
    end
  end

  assign read_data = read_upper ? read_word[63:32] : read_word[31:0];

endmodule
