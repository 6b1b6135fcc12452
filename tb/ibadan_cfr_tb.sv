`timescale 1ns/100fs

module ibadan_cfr_tb;

  localparam int LATENCY = 12;
  localparam int MAX_CYCLES = 1 << 18;
  localparam int MAX_OUTPUTS = 1 << 18;
  localparam int MAX_APB_WORDS = 1 << 18;
  localparam int SNAP_DEPTH = 512;
  localparam int APB_TIMEOUT = 256;
  localparam real APB_PERIOD = 10.0;
  localparam real APB_OFFSET = 3.142;
  localparam real RESET_MIN = 40.0;

  localparam logic [13:0] ADDR_ID = 14'h0000;
  localparam logic [13:0] ADDR_BRIDGE = 14'h0004;
  localparam logic [13:0] ADDR_CTRL = 14'h0100;
  localparam logic [13:0] ADDR_GAIN = 14'h0104;
  localparam logic [13:0] ADDR_SET = 14'h0108;
  localparam logic [13:0] ADDR_COMMIT = 14'h010C;
  localparam logic [13:0] ADDR_DELAY = 14'h0110;
  localparam logic [13:0] ADDR_STATUS = 14'h0114;
  localparam logic [13:0] ADDR_SNAP = 14'h0118;
  localparam logic [13:0] ADDR_COEF = 14'h1000;
  localparam logic [13:0] ADDR_SNAPLO = 14'h2000;
  localparam logic [13:0] ADDR_UNMAPPED = 14'h0008;
  localparam logic [11:0] UNITY = 12'h400;
  localparam logic [31:0] ID_BASE = 32'h43465230;

  // ports
  logic        dsp_clk = 1'b0;
  logic        dsp_rst_n = 1'b0;
  logic        apb_clk = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        apb_psel = 1'b0;
  logic        apb_penable = 1'b0;
  logic        apb_pwrite = 1'b0;
  logic [13:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        scan_en = 1'b0;
  logic        scan_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  logic        in_valid [2] = '{1'b0, 1'b0};
  logic        in_sym [2] = '{1'b0, 1'b0};
  logic [15:0] in_i [2] = '{16'h0, 16'h0};
  logic [15:0] in_q [2] = '{16'h0, 16'h0};
  logic        out_valid [2];
  logic        out_sym [2];
  logic [15:0] out_i [2];
  logic [15:0] out_q [2];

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
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 1.085;
  longint      period_fs = 1085000;
  longint      low_fs = 542500;
  int          taps = 0;
  bit          failed = 1'b0;

  // reset bookkeeping, as the first dsp edge after each change
  longint fall_edge = 1;
  longint rel_edge = 0;
  longint dsp_rise_apb_edge = 0;
  longint apb_rise_edge = 0;
  bit     judge = 1'b0;
  bit     judge_armed = 1'b0;
  event   dsp_rise;

  // case files
  logic [71:0] stim_mem [MAX_CYCLES];
  logic [35:0] exp0_mem [MAX_OUTPUTS];
  logic [35:0] exp1_mem [MAX_OUTPUTS];
  logic [31:0] apb_mem [MAX_APB_WORDS];
  logic [31:0] meta [16];
  logic [63:0] snap0_mem [SNAP_DEPTH];
  logic [63:0] snap1_mem [SNAP_DEPTH];
  bit          have_case = 1'b0;
  longint      stream_base = 0;
  longint      case_cycles = 0;
  longint      exp_count [2] = '{0, 0};
  longint      seg1_count [2] = '{0, 0};
  int          case_segments = 1;
  longint      case_fall = 0;
  longint      case_rise = 0;
  bit          seg2_started = 1'b0;
  bit          case_done = 1'b0;

  // checking
  typedef enum int {CHECK_OFF, CHECK_CASE, CHECK_MODEL} check_t;
  check_t      check_mode = CHECK_OFF;
  longint      flight_edge [2][$];
  bit          flight_sym [2][$];
  logic [32:0] model_out [2][$];
  longint      exp_ptr [2] = '{0, 0};
  longint      taken [2] = '{0, 0};
  longint      seen [2] = '{0, 0};
  longint      max_latency = 0;
  longint      case_taken = 0;
  longint      case_seen = 0;
  logic [11:0] model_gain [2] = '{UNITY, UNITY};
  logic [11:0] switch_gain [2] = '{UNITY, UNITY};
  longint      switch_edge [2] = '{-1, -1};
  longint      watch_edge [2] = '{-1, -1};
  bit          watch_seen [2] = '{1'b0, 1'b0};

  // input drive
  typedef enum int {DRIVE_IDLE, DRIVE_RANDOM, DRIVE_CASE, DRIVE_STREAM} drive_t;
  drive_t drive_mode = DRIVE_RANDOM;
  int     valid_pct = 80;
  int     mark_pct = 10;
  longint mark_edge [2] = '{-1, -1};
  bit     offer_in_reset = 1'b0;
  bit     release_probe = 1'b0;

  bit          apb_busy = 1'b0;
  bit          apb_random = 1'b0;
  bit          apb_random_safe = 1'b0;
  logic [11:0] gain_shadow [2] = '{UNITY, UNITY};

  // clocks
  longint edge_count = 0;
  longint apb_edge_count = 0;
  event   apb_pre;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.085;
    period_fs = longint'(period_ns * 1.0e6 + 0.5);
    low_fs = period_fs - period_fs / 2;
    forever begin
      #(real'(low_fs) / 1.0e6);
      dsp_clk = 1'b1;
      edge_count++;
      #(real'(period_fs / 2) / 1.0e6);
      dsp_clk = 1'b0;
    end
  end

  // apb_pre fires 100 ps ahead of each rising edge, where the master samples the slave
  initial begin
    #(APB_OFFSET - 0.1);
    forever begin
      -> apb_pre;
      #0.1;
      apb_clk = 1'b1;
      apb_edge_count++;
      #(APB_PERIOD / 2.0);
      apb_clk = 1'b0;
      #(APB_PERIOD / 2.0 - 0.1);
    end
  end

  function automatic longint edge_time_fs(input longint tick);
    return low_fs + (tick - 1) * period_fs;
  endfunction

  function automatic longint now_fs();
    return longint'($realtime * 1.0e6 + 0.5);
  endfunction

  // failure
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      if (max_latency > 0) $display("FIGURE latency_cycles %0d", max_latency);
      $display("BENCH FAIL %s (test %s, %0.3f ns, dsp edge %0d, stream cycle %0d)", reason, test_name, $realtime,
               edge_count, edge_count - stream_base);
      $finish;
    end
  endtask

  function automatic bit dsp_in_reset();
    return fall_edge > rel_edge;
  endfunction

  task automatic set_dsp_rst(input bit level);
    if (!level) begin
      if (dsp_rst_n && rel_edge == edge_count + 1) fail("bench asserts dsp_rst_n again before an edge has seen it high");
      if (dsp_rst_n) fall_edge = edge_count + 1;
      dsp_rst_n = 1'b0;
    end else begin
      if (!dsp_rst_n && rel_edge < fall_edge) rel_edge = edge_count + 1;
      dsp_rst_n = 1'b1;
      dsp_rise_apb_edge = apb_edge_count + 1;
      -> dsp_rise;
    end
  endtask

  // the master is reset with the slave, so a transfer in flight is dropped
  // With PSEL low the other pins are free, so they carry a write of new data to GAIN 0, which must not take effect.
  task automatic set_apb_rst(input bit level);
    if (!level) begin
      apb_rst_n = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      apb_pwrite = 1'b1;
      apb_paddr = ADDR_GAIN;
      apb_pwdata = {20'h0, ~gain_shadow[0]};
    end else begin
      apb_rst_n = 1'b1;
      apb_rise_edge = apb_edge_count + 1;
    end
  endtask

  function automatic logic [35:0] expected_word(input int b, input longint index);
    return b == 0 ? exp0_mem[index] : exp1_mem[index];
  endfunction

  function automatic logic [15:0] gain_round(input logic [15:0] x, input logic [11:0] gain);
    longint product;
    longint rounded;
    product = longint'($signed(x)) * longint'(gain);
    if (product >= 0) rounded = (product + 512) >>> 10;
    else rounded = -((-product + 512) >>> 10);
    if (rounded > 32767) rounded = 32767;
    if (rounded < -32768) rounded = -32768;
    return rounded[15:0];
  endfunction

  function automatic bit taken_at(input longint tick);
    if (dsp_in_reset()) return tick < fall_edge;
    return tick >= rel_edge + 3;
  endfunction

  task automatic take_sample(input int b, input longint tick);
    if (!in_valid[b] || !taken_at(tick) || check_mode == CHECK_OFF) return;
    flight_edge[b].push_back(tick);
    flight_sym[b].push_back(in_sym[b]);
    taken[b]++;
    if (check_mode == CHECK_CASE) case_taken++;
    if (check_mode == CHECK_MODEL) begin
      if (tick == switch_edge[b]) model_gain[b] = switch_gain[b];
      model_out[b].push_back({in_sym[b], gain_round(in_i[b], model_gain[b]), gain_round(in_q[b], model_gain[b])});
    end
  endtask

  // latency counts cycles from the one in which a sample is offered to the one in which it is
  // on the output ports, which is the edge difference plus one
  task automatic check_output(input int b, input longint tick);
    longint      latency;
    longint      sample_edge;
    bit          sample_sym;
    logic [35:0] word;
    logic [32:0] want;
    if (!judge) return;
    if (failed) return;
    if (!out_valid[b]) begin
      if (out_i[b] != 0 || out_q[b] != 0 || out_sym[b] != 0)
        fail($sformatf("branch %0d drives i %h q %h sym %0d with valid low", b, out_i[b], out_q[b], out_sym[b]));
      return;
    end
    if (dsp_in_reset() && tick >= fall_edge + 3) begin
      fail($sformatf("branch %0d output valid while dsp_rst_n is low", b));
      return;
    end
    if (check_mode == CHECK_OFF) return;
    if (flight_edge[b].size() == 0) begin
      fail($sformatf("branch %0d valid output with no sample taken %0d cycles before", b, LATENCY - 1));
      return;
    end
    sample_edge = flight_edge[b].pop_front();
    sample_sym = flight_sym[b].pop_front();
    latency = tick - sample_edge + 1;
    if (latency > max_latency) max_latency = latency;
    if (latency != LATENCY)
      fail($sformatf("branch %0d latency %0d cycles for the sample taken at edge %0d", b, latency, sample_edge));
    if (out_sym[b] != sample_sym)
      fail($sformatf("branch %0d output sym %0d, input sym was %0d", b, out_sym[b], sample_sym));
    if (sample_edge == watch_edge[b]) watch_seen[b] = 1'b1;
    seen[b]++;
    if (check_mode == CHECK_CASE) begin
      case_seen++;
      if (exp_ptr[b] >= exp_count[b]) begin
        fail($sformatf("branch %0d output %0d beyond the %0d expected", b, exp_ptr[b], exp_count[b]));
        return;
      end
      if (case_segments == 2 && !seg2_started && exp_ptr[b] >= seg1_count[b])
        fail($sformatf("branch %0d output %0d beyond the %0d of segment 1", b, exp_ptr[b], seg1_count[b]));
      word = expected_word(b, exp_ptr[b]);
      if ({out_sym[b], out_i[b], out_q[b]} != word[32:0])
        fail($sformatf("branch %0d output %0d (input cycle %0d): expected sym %0d i %h q %h, seen sym %0d i %h q %h",
                       b, exp_ptr[b], sample_edge - stream_base, word[32], word[31:16], word[15:0],
                       out_sym[b], out_i[b], out_q[b]));
      exp_ptr[b]++;
    end else begin
      want = model_out[b].pop_front();
      if ({out_sym[b], out_i[b], out_q[b]} != want)
        fail($sformatf("branch %0d sample taken at edge %0d: expected sym %0d i %h q %h, seen sym %0d i %h q %h",
                       b, sample_edge, want[32], want[31:16], want[15:0], out_sym[b], out_i[b], out_q[b]));
    end
  endtask

  // the synchronised reset clears the pipeline two edges after the first edge that sees the pin low
  task automatic flush_pipeline();
    for (int b = 0; b < 2; b++) begin
      flight_edge[b].delete();
      flight_sym[b].delete();
      model_out[b].delete();
      model_gain[b] = UNITY;
      switch_edge[b] = -1;
      gain_shadow[b] = UNITY;
    end
    if (check_mode == CHECK_CASE && case_segments == 2 && !seg2_started) begin
      for (int b = 0; b < 2; b++) begin
        if (exp_ptr[b] > seg1_count[b])
          fail($sformatf("branch %0d gave %0d outputs in segment 1, expected at most %0d", b, exp_ptr[b], seg1_count[b]));
        exp_ptr[b] = seg1_count[b];
      end
      seg2_started = 1'b1;
    end
    if (judge_armed) judge = 1'b1;
  endtask

  function automatic logic [15:0] random_sample();
    case ($urandom_range(0, 7))
      0: return 16'h7FFF;
      1: return 16'h8000;
      2: return 16'($urandom_range(0, 255)) - 16'd128;
      default: return 16'($urandom());
    endcase
  endfunction

  task automatic drive_case(input longint tick);
    longint      cycle;
    logic [71:0] word;
    cycle = tick - stream_base;
    word = '0;
    if (cycle >= 0 && cycle < case_cycles) word = stim_mem[cycle];
    if (cycle >= case_cycles) case_done = 1'b1;
    if (case_segments == 2) begin
      if (cycle == case_fall) set_dsp_rst(1'b0);
      if (cycle == case_rise) set_dsp_rst(1'b1);
      // samples offered at the first two edges after the release must be discarded, and one at the
      // third may go either way, so a case must leave the third empty
      if (cycle == case_rise + 2 && (word[71] || word[69]))
        fail($sformatf("case offers a sample at cycle %0d, the third edge after the release", cycle));
    end
    in_valid[1] = word[71];
    in_sym[1] = word[70];
    in_valid[0] = word[69];
    in_sym[0] = word[68];
    in_i[1] = word[63:48];
    in_q[1] = word[47:32];
    in_i[0] = word[31:16];
    in_q[0] = word[15:0];
  endtask

  task automatic drive_stream(input int b, input longint tick);
    bit quiet;
    in_i[b] = random_sample();
    in_q[b] = random_sample();
    if (!dsp_rst_n || dsp_in_reset()) quiet = !offer_in_reset;
    else quiet = tick < rel_edge + 3;
    if (release_probe && (tick == rel_edge || tick == rel_edge + 1)) begin
      in_valid[b] = 1'b1;
      in_sym[b] = 1'($urandom());
    end else if (release_probe && tick == rel_edge + 2) begin
      in_valid[b] = 1'b0;
      in_sym[b] = 1'($urandom());
    end else if (release_probe && tick == rel_edge + 3) begin
      in_valid[b] = 1'b1;
      in_sym[b] = 1'b1;
      watch_edge[b] = tick;
    end else if (quiet) begin
      in_valid[b] = 1'b0;
      in_sym[b] = 1'($urandom());
    end else if (tick == mark_edge[b]) begin
      in_valid[b] = 1'b1;
      in_sym[b] = 1'b1;
    end else begin
      in_valid[b] = $urandom_range(0, 99) < valid_pct;
      if (in_valid[b]) in_sym[b] = $urandom_range(0, 99) < mark_pct;
      else in_sym[b] = 1'($urandom());
    end
  endtask

  task automatic drive_inputs(input longint tick);
    case (drive_mode)
      DRIVE_IDLE: begin
        for (int b = 0; b < 2; b++) begin
          in_valid[b] = 1'b0;
          in_sym[b] = 1'b0;
          in_i[b] = '0;
          in_q[b] = '0;
        end
      end
      DRIVE_RANDOM: begin
        for (int b = 0; b < 2; b++) begin
          in_valid[b] = 1'($urandom());
          in_sym[b] = 1'($urandom());
          in_i[b] = 16'($urandom());
          in_q[b] = 16'($urandom());
        end
      end
      DRIVE_CASE: drive_case(tick);
      DRIVE_STREAM: for (int b = 0; b < 2; b++) drive_stream(b, tick);
      default: ;
    endcase
  endtask

  // inputs are driven and outputs judged at the falling edge, half a cycle from any change
  always @(negedge dsp_clk) begin
    longint tick;
    tick = edge_count;
    for (int b = 0; b < 2; b++) take_sample(b, tick);
    for (int b = 0; b < 2; b++) check_output(b, tick);
    if (dsp_in_reset() && tick == fall_edge + 2) flush_pipeline();
    drive_inputs(tick + 1);
  end

  // apb master

  typedef struct {
    logic [31:0] data;
    bit          error;
    bit          aborted;
    int          waits;
    longint      start_edge;
    longint      end_edge;
    longint      end_dsp_edge;
    longint      end_fs;
  } apb_result_t;

  // now: drive the setup phase at once instead of at the next falling edge
  task automatic apb_transfer(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                              input bit now, output apb_result_t result);
    result = '{data: '0, error: 1'b0, aborted: 1'b0, waits: 0, start_edge: 0, end_edge: 0, end_dsp_edge: 0, end_fs: 0};
    if (!now) @(negedge apb_clk);
    if (!apb_rst_n) begin
      result.aborted = 1'b1;
      return;
    end
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? wdata : $urandom();
    @(posedge apb_clk);
    result.start_edge = apb_edge_count;
    @(negedge apb_clk);
    if (!apb_rst_n) begin
      result.aborted = 1'b1;
      return;
    end
    apb_penable = 1'b1;
    forever begin
      @(apb_pre);
      if (!apb_rst_n) begin
        result.aborted = 1'b1;
        return;
      end
      if (apb_pready) begin
        result.data = apb_prdata;
        result.error = apb_pslverr;
        break;
      end
      result.waits++;
      if (result.waits > APB_TIMEOUT)
        fail($sformatf("APB transfer to %h never ends (no PREADY in %0d cycles)", address, APB_TIMEOUT));
    end
    @(posedge apb_clk);
    result.end_edge = apb_edge_count;
    result.end_dsp_edge = edge_count;
    result.end_fs = now_fs();
    @(negedge apb_clk);
    if (apb_rst_n) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
    end
  endtask

  task automatic apb_access(input bit write, input logic [13:0] address, input logic [31:0] wdata,
                            output apb_result_t result);
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_transfer(write, address, wdata, 1'b0, result);
    apb_busy = 1'b0;
    if (result.aborted) fail($sformatf("APB transfer to %h dropped", address));
  endtask

  task automatic expect_read(input logic [13:0] address, input logic [31:0] want, input logic [31:0] mask,
                             input string what);
    apb_result_t result;
    apb_access(1'b0, address, '0, result);
    if (result.error) fail($sformatf("read of %s (%h) ends with PSLVERR", what, address));
    if ((result.data & mask) != (want & mask))
      fail($sformatf("read of %s (%h): expected %h under mask %h, read %h", what, address, want, mask, result.data));
  endtask

  task automatic expect_write(input logic [13:0] address, input logic [31:0] data, input string what);
    apb_result_t result;
    apb_access(1'b1, address, data, result);
    if (result.error) fail($sformatf("write of %s (%h) ends with PSLVERR", what, address));
    if (address == ADDR_GAIN) gain_shadow[0] = data[11:0];
    if (address == ADDR_GAIN + 14'h100) gain_shadow[1] = data[11:0];
  endtask

  // random pins, protocol aside; the safe set keeps to addresses that writes cannot change
  always @(negedge apb_clk) begin
    if (apb_random) begin
      apb_psel = 1'($urandom());
      apb_penable = 1'($urandom());
      apb_pwrite = 1'($urandom());
      apb_paddr = 14'($urandom());
      apb_pwdata = $urandom();
      if (apb_random_safe)
        case ($urandom_range(0, 5))
          0: apb_paddr = ADDR_ID;
          1: apb_paddr = ADDR_BRIDGE;
          2: apb_paddr = 14'h0008;
          3: apb_paddr = ADDR_STATUS;
          4: apb_paddr = 14'h0300;
          default: apb_paddr = 14'h0F00;
        endcase
    end
  end

  // pslverr is low outside the last cycle of a transfer, once a reset has acted
  int apb_reset_edges = 0;
  bit apb_judge = 1'b0;

  always @(negedge apb_clk) begin
    if (!apb_rst_n) begin
      apb_reset_edges++;
    end else begin
      apb_reset_edges = 0;
    end
    if (apb_reset_edges >= 3) apb_judge = 1'b1;
    if (apb_judge && apb_pready !== 1'b1 && apb_pslverr !== 1'b0) fail("apb_pslverr high while apb_pready is low");
  end

  // APB-side registers end with no wait state
  task automatic check_id();
    apb_result_t result;
    apb_access(1'b0, ADDR_ID, '0, result);
    if (result.error) fail("ID read ends with PSLVERR");
    if (result.data[31:4] != ID_BASE[31:4] || result.data[3:0] < 4 || result.data[3:0] > 7)
      fail($sformatf("ID reads %h", result.data));
    if (taps != 0 && result.data[3:0] != taps[3:0]) fail($sformatf("ID reads %h, TAPS was %0d", result.data, taps));
    if (result.waits != 0) fail($sformatf("ID read takes %0d wait states", result.waits));
    taps = result.data[3:0];
    apb_access(1'b0, ADDR_BRIDGE, '0, result);
    if (result.error) fail("BRIDGE read ends with PSLVERR");
    if (result.data[0] != 1'b1 || result.data[31:2] != '0)
      fail($sformatf("BRIDGE reads %h with the dsp side out of reset", result.data));
    if (result.waits != 0) fail($sformatf("BRIDGE read takes %0d wait states", result.waits));
  endtask

  function automatic logic [13:0] reg_address(input logic [13:0] base, input int b);
    return base + 14'(b) * 14'h100;
  endfunction

  task automatic check_reset_registers();
    for (int b = 0; b < 2; b++) begin
      expect_read(reg_address(ADDR_CTRL, b), 32'h0, 32'h1, $sformatf("CTRL %0d after dsp reset", b));
      expect_read(reg_address(ADDR_GAIN, b), 32'h400, 32'hFFF, $sformatf("GAIN %0d after dsp reset", b));
      expect_read(reg_address(ADDR_SET, b), 32'h0, 32'hF, $sformatf("SET %0d after dsp reset", b));
      expect_read(reg_address(ADDR_DELAY, b), 32'h0, 32'hFF, $sformatf("DELAY %0d after dsp reset", b));
      expect_read(reg_address(ADDR_STATUS, b), 32'h00040000, 32'hFFFFF, $sformatf("STATUS %0d after dsp reset", b));
      expect_read(reg_address(ADDR_SNAP, b), 32'h0, 32'hF, $sformatf("SNAP %0d after dsp reset", b));
    end
  endtask

  // block works after a reset
  task automatic check_works(input string where, input bit full);
    longint start_seen [2];
    repeat (6) @(posedge apb_clk);
    for (int b = 0; b < 2; b++) start_seen[b] = seen[b];
    check_id();
    expect_read(reg_address(ADDR_GAIN, 0), {20'h0, gain_shadow[0]}, 32'hFFF, {"GAIN 0 ", where});
    expect_read(reg_address(ADDR_GAIN, 1), {20'h0, gain_shadow[1]}, 32'hFFF, {"GAIN 1 ", where});
    if (full) check_reset_registers();
    else expect_read(reg_address(ADDR_STATUS, 0), {12'h0, model_gain[0], 8'h0}, 32'hFFF00, {"STATUS 0 ", where});
    repeat (40) @(posedge dsp_clk);
    for (int b = 0; b < 2; b++)
      if (seen[b] - start_seen[b] < 10)
        fail($sformatf("branch %0d gives %0d outputs in a stream %s", b, seen[b] - start_seen[b], where));
  endtask

  // transfers cut by a reset: dropped, refused, carried out
  int     cut_outcome [3] = '{0, 0, 0};

  // case records
  bit     apb_reset_in_case = 1'b0;
  bit     probe_dsp_rise = 1'b0;
  int     rise_probes = 0;

  function automatic longint stream_cycle();
    return edge_count - stream_base;
  endfunction

  task automatic run_record(input int k);
    apb_result_t result;
    logic [31:0] kind;
    logic [31:0] deadline;
    logic [31:0] address;
    logic [31:0] data;
    logic [31:0] mask;
    logic [31:0] want_error;
    kind = apb_mem[8 * k];
    deadline = apb_mem[8 * k + 2];
    address = apb_mem[8 * k + 3];
    data = apb_mem[8 * k + 4];
    mask = apb_mem[8 * k + 5];
    want_error = apb_mem[8 * k + 6];
    apb_busy = 1'b1;
    apb_transfer(kind == 0, address[13:0], data, 1'b1, result);
    apb_busy = 1'b0;
    if (result.aborted) fail($sformatf("APB record %0d dropped", k));
    if (result.error != want_error[0])
      fail($sformatf("APB record %0d (%s %h): PSLVERR %0d, expected %0d", k, kind == 0 ? "write" : "read",
                     address[13:0], result.error, want_error[0]));
    if (kind == 1 && (result.data & mask) != (data & mask))
      fail($sformatf("APB record %0d read of %h: expected %h under mask %h, read %h", k, address[13:0], data, mask,
                     result.data));
    if (deadline != 0 && result.end_dsp_edge - stream_base > longint'(deadline))
      fail($sformatf("APB record %0d ends at cycle %0d, after its deadline %0d", k, result.end_dsp_edge - stream_base,
                     deadline));
    if (kind == 0 && !want_error[0]) begin
      if (address[13:0] == ADDR_GAIN) gain_shadow[0] = data[11:0];
      if (address[13:0] == ADDR_GAIN + 14'h100) gain_shadow[1] = data[11:0];
    end
  endtask

  // window for the mid-case APB reset
  function automatic bit apb_reset_window(input longint next_start);
    longint cycle;
    cycle = stream_cycle();
    if (test_name != "apb_reset" || apb_reset_in_case) return 1'b0;
    if (meta[13] > meta[12]) return cycle >= longint'(meta[12]);
    return cycle >= case_cycles / 4 && next_start - cycle >= 250 && case_cycles - cycle >= 250;
  endfunction

  task automatic run_records();
    int     k;
    longint earliest;
    k = 0;
    @(negedge dsp_clk);
    while (k < meta[3] && apb_mem[8 * k] != 2) begin
      earliest = longint'(apb_mem[8 * k + 1]);
      while (stream_cycle() < earliest || apb_busy) begin
        if (!apb_busy && apb_reset_window(earliest)) begin
          apb_reset_probe(0);
          apb_reset_in_case = 1'b1;
        end
        @(negedge dsp_clk);
      end
      run_record(k);
      k++;
    end
    while (!case_done) begin
      if (!apb_busy && apb_reset_window(case_cycles)) begin
        apb_reset_probe(0);
        apb_reset_in_case = 1'b1;
      end
      @(negedge dsp_clk);
    end
  endtask

  // access after the case's dsp reset
  initial begin
    apb_result_t result;
    forever begin
      @(dsp_rise);
      if (probe_dsp_rise && !apb_busy && apb_rst_n) begin
        apb_busy = 1'b1;
        apb_transfer(1'b0, ADDR_GAIN, '0, 1'b1, result);
        apb_busy = 1'b0;
        if (result.aborted) fail("access after the dsp reset dropped");
        if (result.start_edge != dsp_rise_apb_edge)
          fail($sformatf("access after the dsp reset starts at edge %0d", result.start_edge - dsp_rise_apb_edge + 1));
        if (!result.error) fail("dsp-side access at the first apb_clk edge after dsp_rst_n rises ends without PSLVERR");
        rise_probes++;
      end
    end
  end

  task automatic load_case();
    string  prefix;
    int     file;
    prefix = {"tests/cases/", test_name};
    file = $fopen({prefix, ".meta.hex"}, "r");
    if (file == 0) return;
    $fclose(file);
    have_case = 1'b1;
    $readmemh({prefix, ".meta.hex"}, meta);
    case_cycles = meta[0];
    exp_count[0] = meta[1];
    exp_count[1] = meta[2];
    case_segments = meta[4];
    seg1_count[0] = meta[8];
    seg1_count[1] = meta[9];
    case_fall = meta[10];
    case_rise = meta[11];
    if (case_cycles == 0 || case_cycles > MAX_CYCLES || meta[1] > MAX_OUTPUTS || meta[2] > MAX_OUTPUTS
        || 8 * meta[3] + 8 > MAX_APB_WORDS || meta[4] < 1 || meta[4] > 2)
      fail($sformatf("case %s has sizes out of range", test_name));
    if (case_segments == 2 && (case_rise <= case_fall || real'(case_rise - case_fall) * period_ns < RESET_MIN))
      fail($sformatf("case %s holds the dsp reset under %0.0f ns", test_name, RESET_MIN));
    $readmemh({prefix, ".stim.hex"}, stim_mem, 0, int'(case_cycles - 1));
    if (meta[1] > 0) $readmemh({prefix, ".exp0.hex"}, exp0_mem, 0, int'(meta[1] - 1));
    if (meta[2] > 0) $readmemh({prefix, ".exp1.hex"}, exp1_mem, 0, int'(meta[2] - 1));
    $readmemh({prefix, ".apb.hex"}, apb_mem, 0, int'(8 * meta[3] + 7));
    if (apb_mem[8 * meta[3]] != 2) fail($sformatf("case %s has no end record after its %0d records", test_name, meta[3]));
    if (meta[6][0]) $readmemh({prefix, ".snap0.hex"}, snap0_mem);
    if (meta[6][1]) $readmemh({prefix, ".snap1.hex"}, snap1_mem);
  endtask

  task automatic read_snapshots();
    apb_result_t result;
    logic [63:0] want;
    logic [13:0] address;
    for (int b = 0; b < 2; b++) begin
      if (!meta[6][b]) continue;
      for (int poll = 0; poll <= 64; poll++) begin
        apb_access(1'b0, reg_address(ADDR_SNAP, b), '0, result);
        if (result.error) fail($sformatf("SNAP %0d read ends with PSLVERR", b));
        if (result.data[1:0] == 2'b00) break;
        if (poll == 64) fail($sformatf("snapshot of branch %0d never completes (SNAP %h)", b, result.data));
      end
      if (!result.data[2]) fail($sformatf("snapshot of branch %0d not done (SNAP %h)", b, result.data));
      for (int n = 0; n < SNAP_DEPTH; n++) begin
        want = b == 0 ? snap0_mem[n] : snap1_mem[n];
        address = ADDR_SNAPLO + 14'(b) * 14'h1000 + 14'(8 * n);
        expect_read(address, want[31:0], 32'hFFFFFFFF, $sformatf("SNAPLO %0d word %0d", b, n));
        expect_read(address + 14'h4, want[63:32], 32'hFFFFFFFF, $sformatf("SNAPHI %0d word %0d", b, n));
      end
    end
  endtask

  task automatic run_case();
    longint drained;
    if (taps != int'(meta[5])) fail($sformatf("case made for TAPS %0d, the design has %0d", meta[5], taps));
    @(posedge dsp_clk);
    stream_base = edge_count + 2;
    check_mode = CHECK_CASE;
    drive_mode = DRIVE_CASE;
    probe_dsp_rise = test_name == "dsp_reset";
    run_records();
    wait (case_done);
    drained = edge_count + LATENCY + 8;
    wait (edge_count >= drained);
    drive_mode = DRIVE_IDLE;
    probe_dsp_rise = 1'b0;
    for (int b = 0; b < 2; b++) begin
      if (exp_ptr[b] != exp_count[b])
        fail($sformatf("branch %0d gave %0d of the %0d expected outputs", b, exp_ptr[b], exp_count[b]));
      if (flight_edge[b].size() != 0)
        fail($sformatf("branch %0d has %0d samples missing at the end", b, flight_edge[b].size()));
    end
    if (case_segments == 2 && !seg2_started) fail("the case's dsp reset never took effect");
    if (test_name == "apb_reset" && !apb_reset_in_case) fail("no idle stretch in the case for the APB reset");
    if (case_segments == 2 && test_name == "dsp_reset")
      $display("accesses refused at the first edge after the case's dsp reset: %0d", rise_probes);
    read_snapshots();
    check_mode = CHECK_OFF;
  endtask

  // resets
  task automatic hold_resets(input bit dsp, input bit apb, input real length);
    if (dsp) set_dsp_rst(1'b0);
    if (apb) set_apb_rst(1'b0);
    #(length);
    if (dsp) set_dsp_rst(1'b1);
    if (apb) set_apb_rst(1'b1);
  endtask

  task automatic random_phase(input real length);
    #($urandom_range(0, 9999) / 1000.0);
    #(length);
  endtask

  // APB reset, then an access at the first edge
  task automatic apb_reset_probe(input int kind);
    apb_result_t result;
    logic [11:0] gain;
    logic [13:0] address;
    logic [31:0] want;
    logic [31:0] mask;
    apb_busy = 1'b1;
    #($urandom_range(0, 9999) / 1000.0);
    set_apb_rst(1'b0);
    #(RESET_MIN);
    set_apb_rst(1'b1);
    gain = 12'($urandom());
    case (kind)
      0: begin address = ADDR_ID; want = ID_BASE | taps; mask = '1; end
      1: begin address = reg_address(ADDR_GAIN, 0); want = {20'h0, gain_shadow[0]}; mask = 32'hFFF; end
      default: begin address = reg_address(ADDR_GAIN, 1); want = {20'h0, gain}; mask = 32'hFFF; end
    endcase
    apb_transfer(kind == 2, address, want, 1'b1, result);
    apb_busy = 1'b0;
    if (result.aborted) fail("access after the APB reset dropped");
    if (result.start_edge != apb_rise_edge)
      fail($sformatf("access after the APB reset starts at edge %0d", result.start_edge - apb_rise_edge + 1));
    if (result.error) fail($sformatf("access to %h at the first edge after the APB reset ends with PSLVERR", address));
    if (result.end_edge - apb_rise_edge + 1 < 4)
      fail($sformatf("access after the APB reset ends at edge %0d", result.end_edge - apb_rise_edge + 1));
    if (kind != 2 && (result.data & mask) != want)
      fail($sformatf("read of %h at the first edge after the APB reset: expected %h, read %h", address, want, result.data));
    if (kind == 2) begin
      gain_shadow[1] = gain;
      expect_read(address, want, 32'hFFF, "GAIN 1 written after the APB reset");
    end
  endtask

  // dsp reset, then an access at a given edge
  task automatic dsp_reset_probe(input int start);
    apb_result_t result;
    logic [11:0] gain;
    gain = 12'($urandom());
    if (gain == UNITY) gain = 12'h3FF;
    set_dsp_rst(1'b0);
    #(RESET_MIN + $urandom_range(0, 9999) / 1000.0);
    apb_busy = 1'b1;
    set_dsp_rst(1'b1);
    if (start > 1) begin
      repeat (start - 1) @(posedge apb_clk);
      apb_transfer(1'b1, reg_address(ADDR_GAIN, 0), {20'h0, gain}, 1'b0, result);
    end else begin
      apb_transfer(1'b1, reg_address(ADDR_GAIN, 0), {20'h0, gain}, 1'b1, result);
    end
    apb_busy = 1'b0;
    if (result.aborted) fail("access after the dsp reset dropped");
    if (result.start_edge != dsp_rise_apb_edge + start - 1)
      fail($sformatf("access after the dsp reset starts at edge %0d", result.start_edge - dsp_rise_apb_edge + 1));
    if (start == 1 && !result.error)
      fail("write at the first apb_clk edge after dsp_rst_n rises ends without PSLVERR");
    if (start >= 4 && result.error)
      fail($sformatf("write at apb_clk edge %0d after dsp_rst_n rises ends with PSLVERR", start));
    if (!result.error) gain_shadow[0] = gain;
    expect_read(reg_address(ADDR_GAIN, 0), {20'h0, gain_shadow[0]}, 32'hFFF,
                $sformatf("GAIN 0 after a write at edge %0d after the dsp reset (PSLVERR %0d)", start, result.error));
    gain_shadow[0] = UNITY;
    expect_write(reg_address(ADDR_GAIN, 0), {20'h0, UNITY}, "GAIN 0 back to unity");
  endtask

  // reset in one cycle of a bridge transfer (-1 is the setup phase)
  task automatic reset_in_transfer(input bit dsp, input bit apb, input int cycle, input bit write);
    apb_result_t result;
    logic [11:0] old_gain;
    logic [11:0] new_gain;
    bit          dropped;
    old_gain = gain_shadow[1];
    new_gain = 12'($urandom());
    if (new_gain == old_gain) new_gain = ~old_gain;
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge apb_clk);
    fork
      apb_transfer(write, reg_address(ADDR_GAIN, 1), {20'h0, new_gain}, 1'b1, result);
      begin
        if (cycle < 0) #1.3;
        else begin
          @(posedge apb_clk);
          repeat (cycle) @(posedge apb_clk);
          #($urandom_range(300, 9700) / 1000.0);
        end
        hold_resets(dsp, apb, RESET_MIN);
      end
    join
    apb_busy = 1'b0;
    dropped = result.aborted;
    cut_outcome[dropped ? 0 : result.error ? 1 : 2]++;
    if (!apb && dropped) fail("bridge transfer dropped by a dsp reset alone");
    if (!dropped && !result.error && !write && result.data[11:0] != old_gain)
      fail($sformatf("read of GAIN 1 cut by a reset returns %h, expected %h", result.data[11:0], old_gain));
    if (dsp) gain_shadow[1] = UNITY;
    else if (write && !dropped && !result.error) gain_shadow[1] = new_gain;
    else if (write && dropped) begin
      apb_access(1'b0, reg_address(ADDR_GAIN, 1), '0, result);
      if (result.error || (result.data[11:0] != old_gain && result.data[11:0] != new_gain))
        fail($sformatf("GAIN 1 reads %h after a write cut by an APB reset, expected %h or %h", result.data[11:0],
                       old_gain, new_gain));
      gain_shadow[1] = result.data[11:0];
    end
    check_works($sformatf("after a reset (dsp %0d apb %0d) in cycle %0d of a bridge %s", dsp, apb, cycle,
                          write ? "write" : "read"), 1'b0);
  endtask

  // clean dsp side, bypass stream checked
  task automatic start_model_stream();
    drive_mode = DRIVE_STREAM;
    valid_pct = 80;
    mark_pct = 10;
    set_dsp_rst(1'b0);
    #(RESET_MIN + 20.0);
    check_mode = CHECK_MODEL;
    set_dsp_rst(1'b1);
    repeat (6) @(posedge apb_clk);
  endtask

  // reset_min
  task automatic run_reset_min();
    apb_result_t result;
    logic [13:0] address;
    int          transfer_cycles;

    // dsp alone, from random settings
    check_mode = CHECK_OFF;
    drive_mode = DRIVE_RANDOM;
    for (int n = 0; n < 24; n++) begin
      case ($urandom_range(0, 6))
        0: address = reg_address(ADDR_CTRL, $urandom_range(0, 1));
        1: address = reg_address(ADDR_GAIN, $urandom_range(0, 1));
        2: address = reg_address(ADDR_SET, $urandom_range(0, 1));
        3: address = reg_address(ADDR_COMMIT, $urandom_range(0, 1));
        4: address = reg_address(ADDR_DELAY, $urandom_range(0, 1));
        5: address = reg_address(ADDR_SNAP, $urandom_range(0, 1));
        default: address = ADDR_COEF + 14'(4 * $urandom_range(0, 127));
      endcase
      apb_access(1'b1, address, $urandom(), result);
    end
    apb_access(1'b1, reg_address(ADDR_CTRL, 1), 32'h1, result);
    apb_access(1'b1, reg_address(ADDR_COMMIT, 1), 32'h1, result);
    repeat (100) @(posedge dsp_clk);
    random_phase(0.0);
    drive_mode = DRIVE_STREAM;
    hold_resets(1'b1, 1'b0, RESET_MIN);
    check_mode = CHECK_MODEL;
    for (int b = 0; b < 2; b++) gain_shadow[b] = UNITY;
    check_works("after a minimum dsp reset alone", 1'b1);

    // apb alone, from random pins
    gain_shadow[1] = 12'h5A5;
    expect_write(reg_address(ADDR_GAIN, 1), 32'h5A5, "GAIN 1");
    @(negedge apb_clk);
    apb_busy = 1'b1;
    apb_random_safe = 1'b1;
    apb_random = 1'b1;
    #(200.0 + $urandom_range(0, 9999) / 1000.0);
    apb_random = 1'b0;
    apb_random_safe = 1'b0;
    set_apb_rst(1'b0);
    #(RESET_MIN);
    set_apb_rst(1'b1);
    apb_busy = 1'b0;
    check_works("after a minimum APB reset alone", 1'b0);

    // together, in both orders and overlapped
    random_phase(0.0);
    fork
      hold_resets(1'b0, 1'b1, RESET_MIN);
      begin #(RESET_MIN / 2.0 + 1.7); hold_resets(1'b1, 1'b0, RESET_MIN); end
    join
    gain_shadow[1] = UNITY;
    check_works("after overlapped minimum resets, APB first", 1'b1);
    random_phase(0.0);
    fork
      hold_resets(1'b1, 1'b0, RESET_MIN);
      begin #(RESET_MIN - 0.9); hold_resets(1'b0, 1'b1, RESET_MIN); end
    join
    check_works("after overlapped minimum resets, dsp first", 1'b1);

    // length of one bridge transfer
    wait (!apb_busy);
    apb_busy = 1'b1;
    apb_transfer(1'b0, reg_address(ADDR_GAIN, 1), '0, 1'b0, result);
    apb_busy = 1'b0;
    if (result.error || result.aborted) fail("bridge read of GAIN 1 fails");
    transfer_cycles = result.end_edge - result.start_edge;
    $display("bridge transfer of %0d apb_clk cycles", transfer_cycles);

    // each reset in each cycle of a transfer
    for (int cycle = -1; cycle <= transfer_cycles; cycle++) begin
      reset_in_transfer(1'b1, 1'b0, cycle, cycle[0]);
      reset_in_transfer(1'b0, 1'b1, cycle, !cycle[0]);
      reset_in_transfer(1'b1, 1'b1, cycle, cycle[0]);
    end
    $display("transfers cut by a reset: %0d dropped, %0d refused, %0d carried out", cut_outcome[0], cut_outcome[1],
             cut_outcome[2]);
  endtask

  // release of dsp_rst_n just after a dsp_clk edge or just before one
  task automatic release_probe_run(input bit after_edge);
    for (int b = 0; b < 2; b++) begin
      watch_seen[b] = 1'b0;
      watch_edge[b] = -1;
    end
    offer_in_reset = 1'b1;
    set_dsp_rst(1'b0);
    #(RESET_MIN + 20.0 + $urandom_range(0, 9999) / 1000.0);
    @(posedge dsp_clk);
    if (after_edge) begin
      #0.010;
      release_probe = 1'b1;
      set_dsp_rst(1'b1);
    end else begin
      // the edge after the rise is announced before its input is driven at the falling edge
      #0.100;
      rel_edge = edge_count + 1;
      release_probe = 1'b1;
      #(real'(period_fs) / 1.0e6 - 0.110);
      set_dsp_rst(1'b1);
      if (rel_edge != edge_count + 1) fail("release fell on the wrong side of the edge");
    end
    offer_in_reset = 1'b0;
    wait (edge_count >= rel_edge + 4);
    release_probe = 1'b0;
    wait (edge_count >= rel_edge + LATENCY + 30);
    for (int b = 0; b < 2; b++)
      if (!watch_seen[b])
        fail($sformatf("branch %0d: sample offered at the fourth edge after the release %s an edge is lost", b,
                       after_edge ? "after" : "before"));
    check_works($sformatf("after a release %s a dsp_clk edge", after_edge ? "after" : "before"), 1'b0);
  endtask

  // load time, seen as binding to the marked sample 80 ns after the commit ends
  task automatic bind_after_commit(input int round);
    apb_result_t result;
    logic [11:0] gain [2];
    logic [3:0]  set_number [2];
    longint      target [2];
    longint      first_fs;
    for (int b = 0; b < 2; b++) begin
      gain[b] = 12'($urandom_range(1, 4095));
      set_number[b] = 4'($urandom());
      expect_write(reg_address(ADDR_CTRL, b), 32'h0, "CTRL");
      expect_write(reg_address(ADDR_SET, b), {28'h0, set_number[b]}, "SET");
      expect_write(reg_address(ADDR_GAIN, b), {20'h0, round == 0 ? ~gain[b] : gain[b]}, "GAIN");
    end
    if (round == 0) begin
      // this commit is replaced before a marked sample arrives and never binds
      expect_write(reg_address(ADDR_COMMIT, 0), 32'h1, "COMMIT 0");
      expect_write(reg_address(ADDR_COMMIT, 1), 32'h1, "COMMIT 1");
      for (int b = 0; b < 2; b++) expect_write(reg_address(ADDR_GAIN, b), {20'h0, gain[b]}, "GAIN");
    end
    for (int b = 0; b < 2; b++) begin
      apb_access(1'b1, reg_address(ADDR_COMMIT, b), 32'h1, result);
      if (result.error) fail("commit ends with PSLVERR");
      first_fs = result.end_fs + 80000000;
      target[b] = (first_fs - low_fs + period_fs - 1) / period_fs + 1;
      if (edge_time_fs(target[b]) < first_fs || edge_time_fs(target[b] - 1) >= first_fs)
        fail("marked sample placed on the wrong edge");
      switch_gain[b] = gain[b];
      switch_edge[b] = target[b];
      mark_edge[b] = target[b];
      watch_seen[b] = 1'b0;
      watch_edge[b] = target[b];
    end
    expect_write(ADDR_COEF + 14'(32 * $urandom_range(0, 15) + 4 * $urandom_range(0, 7)), $urandom(), "COEF");
    wait (edge_count >= target[1] + LATENCY + 20);
    for (int b = 0; b < 2; b++) begin
      if (!watch_seen[b]) fail($sformatf("branch %0d marked sample 80 ns after the commit is lost", b));
      if (model_gain[b] != gain[b]) fail("marked sample not taken");
      expect_read(reg_address(ADDR_STATUS, b), {12'h0, gain[b], set_number[b], 4'b0100}, 32'hFFFFF,
                  $sformatf("STATUS %0d after the switch 80 ns after its commit", b));
    end
  endtask

  task automatic run_loads();
    drive_mode = DRIVE_STREAM;
    mark_pct = 0;
    valid_pct = 85;
    for (int round = 0; round < 6; round++) bind_after_commit(round);
  endtask

  task automatic dsp_reset_held();
    apb_result_t result;
    set_dsp_rst(1'b0);
    #(60.0);
    apb_access(1'b0, ADDR_BRIDGE, '0, result);
    if (result.error || result.data[0] != 1'b0)
      fail($sformatf("BRIDGE reads %h (PSLVERR %0d) with the dsp side in reset", result.data, result.error));
    apb_access(1'b0, reg_address(ADDR_GAIN, 1), '0, result);
    if (!result.error) fail("dsp-side read with the dsp side in reset ends without PSLVERR");
    apb_access(1'b1, reg_address(ADDR_GAIN, 1), 32'h123, result);
    if (!result.error) fail("dsp-side write with the dsp side in reset ends without PSLVERR");
    wait (!apb_busy);
    apb_busy = 1'b1;
    set_dsp_rst(1'b1);
    apb_transfer(1'b0, ADDR_ID, '0, 1'b1, result);
    apb_busy = 1'b0;
    if (result.aborted || result.start_edge != dsp_rise_apb_edge) fail("ID read after the dsp reset misplaced");
    if (result.error || result.data != (ID_BASE | taps) || result.waits != 0)
      fail($sformatf("ID read at the first edge after the dsp reset: %h, PSLVERR %0d, %0d wait states", result.data,
                     result.error, result.waits));
    check_works("after a dsp reset with refused accesses", 1'b1);
  endtask

  task automatic run_dsp_reset();
    dsp_reset_held();
    for (int start = 1; start <= 6; start++) dsp_reset_probe(start);
    check_works("after the dsp reset accesses", 1'b1);
  endtask

  // BRIDGE ERROR
  // Each transfer starts at the edge after the one before it ends, so a read shows the flag as the
  // next transfer sees it.
  task automatic expect_bridge_error(input bit error, input string what);
    apb_result_t result;
    logic [31:0] want;
    want = {30'h0, error, 1'b1};
    apb_transfer(1'b0, ADDR_BRIDGE, '0, 1'b1, result);
    if (result.aborted || result.error || result.data != want)
      fail($sformatf("BRIDGE reads %h (PSLVERR %0d) %s, expected %h", result.data, result.error, what, want));
  endtask

  task automatic bridge_transfer(input bit write, input logic [13:0] address, input logic [31:0] data,
                                 input bit error);
    apb_result_t result;
    apb_transfer(write, address, data, 1'b1, result);
    if (result.aborted || result.error != error)
      fail($sformatf("%s of %h ends with PSLVERR %0d, expected %0d", write ? "write" : "read", address,
                     result.error, error));
  endtask

  task automatic check_bridge_error();
    bit read_wdata_high;
    wait (!apb_busy);
    apb_busy = 1'b1;
    @(negedge apb_clk);
    expect_bridge_error(1'b0, "before any refused transfer");

    // set
    bridge_transfer(1'b0, ADDR_UNMAPPED, '0, 1'b1);
    expect_bridge_error(1'b1, "right after a read that ends with PSLVERR");

    // held
    bridge_transfer(1'b1, ADDR_ID, 32'h2, 1'b0);
    expect_bridge_error(1'b1, "after a write of 2 to ID");
    bridge_transfer(1'b1, reg_address(ADDR_STATUS, 0), 32'h2, 1'b0);
    expect_bridge_error(1'b1, "after a write of 2 to STATUS 0");
    bridge_transfer(1'b0, reg_address(ADDR_GAIN, 1), '0, 1'b0);
    // reads drive random PWDATA, and the flag must survive one with bit 1 high
    read_wdata_high = 1'b0;
    for (int n = 0; n < 16 && !read_wdata_high; n++) begin
      expect_bridge_error(1'b1, "after later transfers without PSLVERR");
      read_wdata_high = apb_pwdata[1];
    end
    if (!read_wdata_high) fail("no BRIDGE read drove PWDATA bit 1 high");
    expect_bridge_error(1'b1, "after a read that drove PWDATA bit 1 high");

    // write 0 keeps
    bridge_transfer(1'b1, ADDR_BRIDGE, 32'hFFFF_FFFD, 1'b0);
    expect_bridge_error(1'b1, "after a write to BRIDGE with bit 1 low");

    // write 1 clears
    bridge_transfer(1'b1, ADDR_BRIDGE, 32'h2, 1'b0);
    expect_bridge_error(1'b0, "after a write to BRIDGE with bit 1 high");
    expect_bridge_error(1'b0, "after a write to BRIDGE with bit 1 high and a read");

    // reset clears
    bridge_transfer(1'b1, 14'h0300, 32'h1, 1'b1);
    expect_bridge_error(1'b1, "right after a write that ends with PSLVERR");
    random_phase(0.0);
    hold_resets(1'b0, 1'b1, RESET_MIN);
    expect_bridge_error(1'b0, "after a minimum APB reset");
    apb_busy = 1'b0;
  endtask

  task automatic run_apb_reset();
    check_bridge_error();
    for (int kind = 0; kind < 3; kind++) apb_reset_probe(kind);
    for (int kind = 0; kind < 3; kind++) apb_reset_probe(kind);
    check_works("after the APB resets", 1'b0);
  endtask

  task automatic run_release();
    release_probe_run(1'b1);
    release_probe_run(1'b0);
  endtask

  // watchdog
  real watchdog_ns = 2.0e5;

  initial begin
    #(1.0);
    forever begin
      #(1000.0);
      if ($realtime > watchdog_ns) fail("watchdog: the run hangs");
    end
  end

  initial begin
    longint throughput;

    if (!$value$plusargs("test=%s", test_name)) test_name = "";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    load_case();
    if (have_case) watchdog_ns = 3.0e5 + real'(case_cycles) * period_ns * 3.0 + real'(meta[3]) * 1.0e3
                                 + (meta[6] != 0 ? 2.5e5 : 0.0);
    if (!have_case && test_name != "reset_min" && test_name != "release") begin
      #(1.0);
      fail($sformatf("no case tests/cases/%s.meta.hex", test_name));
    end

    // initial resets
    drive_mode = DRIVE_RANDOM;
    if (test_name == "reset_min") begin
      apb_random = 1'b1;
      for (int n = 0; n < 30; n++) begin
        #($urandom_range(1000, 15000) / 1000.0);
        dsp_rst_n = 1'($urandom());
        apb_rst_n = 1'($urandom());
      end
      dsp_rst_n = 1'b1;
      apb_rst_n = 1'b1;
      #($urandom_range(1000, 9999) / 1000.0);
      judge_armed = 1'b1;
      set_dsp_rst(1'b0);
      apb_rst_n = 1'b0;
      #(RESET_MIN - 10.0);
      apb_random = 1'b0;
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      #(10.0);
    end else begin
      judge_armed = 1'b1;
      set_dsp_rst(1'b0);
      set_apb_rst(1'b0);
      #(100.0);
    end
    if (have_case) drive_mode = DRIVE_IDLE;
    else begin
      drive_mode = DRIVE_STREAM;
      mark_pct = 10;
      check_mode = CHECK_MODEL;
    end
    set_dsp_rst(1'b1);
    set_apb_rst(1'b1);
    if (!judge) fail("dsp reset never acted");
    if (!have_case) check_works("after the first minimum reset of both sides", 1'b1);
    else begin
      repeat (6) @(posedge apb_clk);
      check_id();
      run_case();
    end

    // reactive parts
    if (test_name inside {"reset_min", "release", "loads", "dsp_reset", "apb_reset"} && have_case)
      start_model_stream();
    case (test_name)
      "reset_min": run_reset_min();
      "release": run_release();
      "loads": run_loads();
      "dsp_reset": run_dsp_reset();
      "apb_reset": run_apb_reset();
      default: ;
    endcase

    drive_mode = DRIVE_IDLE;
    repeat (LATENCY + 8) @(posedge dsp_clk);
    for (int b = 0; b < 2; b++)
      if (flight_edge[b].size() != 0) fail($sformatf("branch %0d has %0d samples missing at the end", b, flight_edge[b].size()));
    if (max_latency == 0) fail("no output sample was seen");
    if (test_name == "workload" && case_taken == 0) fail("no sample taken in the workload");
    if (!failed) begin
      $display("FIGURE latency_cycles %0d", max_latency);
      if (test_name == "workload") begin
        throughput = case_seen * 100 / case_taken;
        $display("FIGURE throughput_pct %0d", throughput);
      end
      $display("outputs checked: branch 0 %0d, branch 1 %0d", seen[0], seen[1]);
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
