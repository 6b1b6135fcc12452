module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // masked write, a set mask bit writes that bit
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // registered read, returns the word as before a write on the same edge
  // The views leave a read of the word being written undefined. The bench defines CFR_REGFILE_COLLIDE, so that such a read returns the word inverted and the design is seen not to rely on it.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
`ifdef CFR_REGFILE_COLLIDE
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= ~memory[raddr_in];
      end else begin
        rdata_out <= memory[raddr_in];
      end
`else
      rdata_out <= memory[raddr_in];
`endif
    end
  end

endmodule
