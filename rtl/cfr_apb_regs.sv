module cfr_apb_regs #(
  parameter int TAPS = 4
) (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        forward_request,
  input  logic        forward_done,
  input  logic        forward_error,
  input  logic [31:0] forward_read_data,
  input  logic        dsp_ready
);

  localparam logic [3:0] VERSION = 4'd3;

  logic        local_access;
  logic [31:0] local_read_data;
  logic [3:0]  version;
  logic [3:2]  bridge_spare;
  logic        error_clear;
  logic        error_seen;

  // metal-configurable fields
  // The version and the spare bridge bits are driven by tie cells, not constants, so a later revision can change them in metal alone.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_version
    cfr_tie #(
      .VALUE (VERSION[bit_index])
    ) u_tie (
      .level (version[bit_index])
    );
  end

  for (genvar bit_index = 2; bit_index < 4; bit_index++) begin : g_bridge_spare
    cfr_tie #(
      .VALUE (1'b0)
    ) u_tie (
      .level (bridge_spare[bit_index])
    );
  end

  // id and bridge
  assign local_access = apb_paddr[13:3] == '0;
  assign local_read_data = apb_paddr[2] ? {28'b0, bridge_spare, error_seen, dsp_ready} : {24'h434652, version, 4'(TAPS)};

  // a transfer starts on psel alone, so one begun in reset only waits
  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      apb_pready      <= 1'b0;
      apb_pslverr     <= 1'b0;
      apb_prdata      <= '0;
      forward_request <= 1'b0;
    end else if (apb_pready) begin
      if (apb_penable) begin
        apb_pready  <= 1'b0;
        apb_pslverr <= 1'b0;
      end
    end else if (forward_request) begin
      if (forward_done) begin
        forward_request <= 1'b0;
        apb_pready      <= 1'b1;
        apb_pslverr     <= forward_error;
        apb_prdata      <= forward_error ? '0 : forward_read_data;
      end
    end else if (apb_psel) begin
      apb_pready      <= local_access || !dsp_ready;
      apb_pslverr     <= !local_access && !dsp_ready;
      apb_prdata      <= (local_access && !apb_pwrite) ? local_read_data : '0;
      forward_request <= !local_access && dsp_ready;
    end
  end

  // sticky error flag
  // A write to BRIDGE never ends with PSLVERR, so no transfer sets and clears the flag at once. The set wins all the same.
  assign error_clear = apb_pready && apb_penable && apb_pwrite && local_access && apb_paddr[2] && apb_pwdata[1];

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      error_seen <= 1'b0;
    end else if (apb_pready && apb_pslverr) begin
      error_seen <= 1'b1;
    end else if (error_clear) begin
      error_seen <= 1'b0;
    end
  end

endmodule
