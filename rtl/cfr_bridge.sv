module cfr_bridge (
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_request,
  input  logic        apb_select,
  input  logic        apb_write,
  input  logic [11:0] apb_address,
  input  logic [31:0] apb_write_data,
  output logic        apb_done,
  output logic        apb_error,
  output logic [31:0] apb_read_data,
  output logic        apb_dsp_ready,
  input  logic        clk,
  input  logic        rst,
  output logic        access_valid,
  output logic        access_write,
  output logic [11:0] access_address,
  output logic [31:0] access_write_data,
  input  logic        access_done,
  input  logic        access_error,
  input  logic [31:0] access_read_data
);

  logic        req;
  logic        req_write_held;
  logic [11:0] req_addr_held;
  logic [31:0] req_wdata_held;
  logic        ack_sync;
  logic        ready_sync;
  logic        launch;
  logic        acknowledged;
  logic        abandoned;

  logic        ack;
  logic        ack_error_held;
  logic [31:0] ack_rdata_held;
  logic        req_sync;
  logic        dsp_ready;
  logic        busy;
  logic        start;

  // apb half
  cfr_sync u_sync_ack (
    .clk (apb_clk),
    .d   (ack),
    .q   (ack_sync)
  );

  cfr_sync u_sync_ready (
    .clk (apb_clk),
    .d   (dsp_ready),
    .q   (ready_sync)
  );

  // a new request waits for the previous acknowledge to fall
  // The held fields are taken from the pins, so the launch also needs PSEL. For a few edges after apb_rst_n falls the slave still acts while the master has already let the bus go.
  assign launch = apb_request && apb_select && ready_sync && !req && !ack_sync && !apb_rst;
  assign acknowledged = req && ack_sync;
  assign abandoned = apb_request && !ready_sync && !acknowledged;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      req <= 1'b0;
    end else if (launch) begin
      req <= 1'b1;
    end else if (acknowledged || abandoned) begin
      req <= 1'b0;
    end
  end

  // held until the acknowledge falls
  always_ff @(posedge apb_clk) begin
    if (launch) begin
      req_write_held <= apb_write;
      req_addr_held  <= apb_address;
      req_wdata_held <= apb_write_data;
    end
  end

  assign apb_done = acknowledged || abandoned;
  assign apb_error = !acknowledged || ack_error_held;
  assign apb_read_data = ack_rdata_held;
  assign apb_dsp_ready = ready_sync;

  // dsp half
  cfr_sync u_sync_req (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  assign start = dsp_ready && req_sync && !ack && !busy;

  // ready only once the request seen after reset is low
  always_ff @(posedge clk) begin
    if (rst) begin
      dsp_ready    <= 1'b0;
      busy         <= 1'b0;
      ack          <= 1'b0;
      access_valid <= 1'b0;
    end else begin
      access_valid <= start;
      if (!req_sync) begin
        dsp_ready <= 1'b1;
      end
      if (start) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      if (access_done && req_sync) begin
        ack <= 1'b1;
      end else if (!req_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // request capture
  always_ff @(posedge clk) begin
    if (start) begin
      access_write      <= req_write_held;
      access_address    <= req_addr_held;
      access_write_data <= req_wdata_held;
    end
  end

  // response held until the request falls
  always_ff @(posedge clk) begin
    if (access_done && !rst) begin
      ack_error_held <= access_error;
      ack_rdata_held <= access_read_data;
    end
  end

endmodule
