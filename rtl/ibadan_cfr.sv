module ibadan_cfr #(
  parameter int TAPS = 4
) (
  input  logic        dsp_clk,
  input  logic        dsp_rst_n,

  input  logic        in_b0_valid,
  input  logic        in_b0_sym,
  input  logic [15:0] in_b0_i,
  input  logic [15:0] in_b0_q,
  input  logic        in_b1_valid,
  input  logic        in_b1_sym,
  input  logic [15:0] in_b1_i,
  input  logic [15:0] in_b1_q,

  output logic        out_b0_valid,
  output logic        out_b0_sym,
  output logic [15:0] out_b0_i,
  output logic [15:0] out_b0_q,
  output logic        out_b1_valid,
  output logic        out_b1_sym,
  output logic [15:0] out_b1_i,
  output logic [15:0] out_b1_q,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [13:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // reset synchronisers
  logic dsp_rst_n_sync;
  logic apb_rst_n_sync;
  // kept as named nets, so a metal-only change can reach the resets
  (* keep *) logic rst;
  (* keep *) logic apb_rst;

  cfr_sync u_sync_dsp_rst (
    .clk (dsp_clk),
    .d   (dsp_rst_n),
    .q   (dsp_rst_n_sync)
  );

  cfr_sync u_sync_apb_rst (
    .clk (apb_clk),
    .d   (apb_rst_n),
    .q   (apb_rst_n_sync)
  );

  // scan bypasses the synchronisers from the pins
  assign rst = scan_mode ? !dsp_rst_n : !dsp_rst_n_sync;
  assign apb_rst = scan_mode ? !apb_rst_n : !apb_rst_n_sync;

  // control plane nets
  logic        apb_forward_request;
  logic        apb_forward_done;
  logic        apb_forward_error;
  logic        apb_dsp_ready;
  logic [31:0] apb_forward_read_data;
  logic        access_valid;
  logic        access_write;
  logic        access_done;
  logic        access_error;
  logic [11:0] access_address;
  logic [31:0] access_write_data;
  logic [31:0] access_read_data;

  logic [1:0]        staged_enable;
  logic [1:0]        commit;
  logic [1:0]        switch_pending;
  logic [1:0]        has_set;
  logic [1:0][11:0]  staged_gain;
  logic [1:0][3:0]   staged_set;
  logic [1:0][7:0]   delay;

  logic        coef_start;
  logic        coef_write;
  logic        coef_done;
  logic [6:0]  coef_address;
  logic [27:0] coef_write_data;
  logic [27:0] coef_read_data;

  logic [1:0]  snap_arm;
  logic [1:0]  snap_armed;
  logic [1:0]  snap_capturing;
  logic [1:0]  snap_finished;
  logic [1:0]  snap_marked_mode;
  logic        snap_arm_marked;
  logic        snap_read_start;
  logic        snap_read_branch;
  logic        snap_read_high;
  logic        snap_read_done;
  logic [8:0]  snap_read_sample;
  logic [31:0] snap_read_data;

  // switch and snapshot nets, index is the branch
  logic [1:0]        sw_bind;
  logic [1:0]        sw_loaded;
  logic [1:0]        sw_enable;
  logic [1:0]        enabled_now;
  logic [1:0][11:0]  sw_gain;
  logic [1:0][11:0]  gain_now;
  logic [1:0][3:0]   sw_set;
  logic [1:0][3:0]   set_now;
  logic [1:0][27:0]  shadow_word0;
  logic [1:0][139:0] shadow_taps;

  logic [1:0]        cap_valid;
  logic [1:0]        cap_sym;
  logic [1:0]        cap_clip_i;
  logic [1:0]        cap_clip_q;
  logic [1:0]        cap_enabled;
  logic [1:0][15:0]  cap_out_i;
  logic [1:0][15:0]  cap_out_q;
  logic [1:0][7:0]   cap_err_i;
  logic [1:0][7:0]   cap_err_q;
  logic [1:0][3:0]   cap_set;

  // branch datapath nets
  logic [1:0]        in_valid;
  logic [1:0]        in_sym;
  logic [1:0][15:0]  in_i;
  logic [1:0][15:0]  in_q;
  logic [1:0]        out_valid;
  logic [1:0]        out_sym;
  logic [1:0][15:0]  out_i;
  logic [1:0][15:0]  out_q;
  logic [1:0]        gained_valid;
  logic [1:0]        gained_sym;
  logic [1:0]        gained_bound;
  logic [1:0][27:0]  gained_i;
  logic [1:0][27:0]  gained_q;

  assign in_valid = {in_b1_valid, in_b0_valid};
  assign in_sym = {in_b1_sym, in_b0_sym};
  assign in_i = {in_b1_i, in_b0_i};
  assign in_q = {in_b1_q, in_b0_q};

  assign out_b0_valid = out_valid[0];
  assign out_b0_sym = out_sym[0];
  assign out_b0_i = out_i[0];
  assign out_b0_q = out_q[0];
  assign out_b1_valid = out_valid[1];
  assign out_b1_sym = out_sym[1];
  assign out_b1_i = out_i[1];
  assign out_b1_q = out_q[1];

  // apb slave and crossing
  cfr_apb_regs #(
    .TAPS (TAPS)
  ) u_apb_regs (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .forward_request   (apb_forward_request),
    .forward_done      (apb_forward_done),
    .forward_error     (apb_forward_error),
    .forward_read_data (apb_forward_read_data),
    .dsp_ready         (apb_dsp_ready)
  );

  cfr_bridge u_bridge (
    .apb_clk           (apb_clk),
    .apb_rst           (apb_rst),
    .apb_request       (apb_forward_request),
    .apb_select        (apb_psel),
    .apb_write         (apb_pwrite),
    .apb_address       (apb_paddr[13:2]),
    .apb_write_data    (apb_pwdata),
    .apb_done          (apb_forward_done),
    .apb_error         (apb_forward_error),
    .apb_read_data     (apb_forward_read_data),
    .apb_dsp_ready     (apb_dsp_ready),
    .clk               (dsp_clk),
    .rst               (rst),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data)
  );

  // dsp-side registers
  cfr_ctrl_regs u_ctrl_regs (
    .clk               (dsp_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .access_valid      (access_valid),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_error      (access_error),
    .access_read_data  (access_read_data),
    .delay             (delay),
    .staged_enable     (staged_enable),
    .staged_gain       (staged_gain),
    .staged_set        (staged_set),
    .commit            (commit),
    .pending           (switch_pending),
    .loaded            (sw_loaded),
    .has_set           (has_set),
    .enabled_now       (enabled_now),
    .set_now           (set_now),
    .gain_now          (gain_now),
    .coef_start        (coef_start),
    .coef_write        (coef_write),
    .coef_address      (coef_address),
    .coef_write_data   (coef_write_data),
    .coef_done         (coef_done),
    .coef_read_data    (coef_read_data),
    .snap_arm          (snap_arm),
    .snap_arm_marked   (snap_arm_marked),
    .snap_armed        (snap_armed),
    .snap_capturing    (snap_capturing),
    .snap_finished     (snap_finished),
    .snap_marked_mode  (snap_marked_mode),
    .snap_read_start   (snap_read_start),
    .snap_read_branch  (snap_read_branch),
    .snap_read_sample  (snap_read_sample),
    .snap_read_high    (snap_read_high),
    .snap_read_done    (snap_read_done),
    .snap_read_data    (snap_read_data)
  );

  // coefficient sets
  cfr_coef_loader #(
    .TAPS (TAPS)
  ) u_coef_loader (
    .clk             (dsp_clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .commit          (commit),
    .staged_enable   (staged_enable),
    .staged_gain     (staged_gain),
    .staged_set      (staged_set),
    .sw_bind         (sw_bind),
    .pending         (switch_pending),
    .has_set         (has_set),
    .sw_loaded       (sw_loaded),
    .sw_enable       (sw_enable),
    .sw_gain         (sw_gain),
    .sw_set          (sw_set),
    .shadow_word0    (shadow_word0),
    .shadow_taps     (shadow_taps),
    .coef_start      (coef_start),
    .coef_write      (coef_write),
    .coef_address    (coef_address),
    .coef_write_data (coef_write_data),
    .coef_done       (coef_done),
    .coef_read_data  (coef_read_data)
  );

  // snapshot capture
  cfr_snapshot u_snapshot (
    .clk         (dsp_clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .cap_valid   (cap_valid),
    .cap_sym     (cap_sym),
    .cap_out_i   (cap_out_i),
    .cap_out_q   (cap_out_q),
    .cap_err_i   (cap_err_i),
    .cap_err_q   (cap_err_q),
    .cap_clip_i  (cap_clip_i),
    .cap_clip_q  (cap_clip_q),
    .cap_set     (cap_set),
    .cap_enabled (cap_enabled),
    .arm         (snap_arm),
    .arm_marked  (snap_arm_marked),
    .armed       (snap_armed),
    .capturing   (snap_capturing),
    .finished    (snap_finished),
    .marked_mode (snap_marked_mode),
    .read_start  (snap_read_start),
    .read_branch (snap_read_branch),
    .read_sample (snap_read_sample),
    .read_high   (snap_read_high),
    .read_done   (snap_read_done),
    .read_data   (snap_read_data)
  );

  // two branches
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    cfr_gain_align u_gain_align (
      .clk          (dsp_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .in_valid     (in_valid[branch]),
      .in_sym       (in_sym[branch]),
      .in_i         (in_i[branch]),
      .in_q         (in_q[branch]),
      .delay        (delay[branch]),
      .sw_loaded    (sw_loaded[branch]),
      .sw_gain      (sw_gain[branch]),
      .sw_bind      (sw_bind[branch]),
      .gain_now     (gain_now[branch]),
      .gained_valid (gained_valid[branch]),
      .gained_sym   (gained_sym[branch]),
      .gained_bound (gained_bound[branch]),
      .gained_i     (gained_i[branch]),
      .gained_q     (gained_q[branch])
    );

    cfr_clip_loop #(
      .TAPS (TAPS)
    ) u_clip_loop (
      .clk          (dsp_clk),
      .rst          (rst),
      .scan_en      (scan_en),
      .gained_valid (gained_valid[branch]),
      .gained_sym   (gained_sym[branch]),
      .gained_bound (gained_bound[branch]),
      .gained_i     (gained_i[branch]),
      .gained_q     (gained_q[branch]),
      .sw_bind      (sw_bind[branch]),
      .sw_enable    (sw_enable[branch]),
      .sw_set       (sw_set[branch]),
      .shadow_word0 (shadow_word0[branch]),
      .shadow_taps  (shadow_taps[branch]),
      .enabled_now  (enabled_now[branch]),
      .set_now      (set_now[branch]),
      .out_valid    (out_valid[branch]),
      .out_sym      (out_sym[branch]),
      .out_i        (out_i[branch]),
      .out_q        (out_q[branch]),
      .cap_valid    (cap_valid[branch]),
      .cap_sym      (cap_sym[branch]),
      .cap_out_i    (cap_out_i[branch]),
      .cap_out_q    (cap_out_q[branch]),
      .cap_err_i    (cap_err_i[branch]),
      .cap_err_q    (cap_err_q[branch]),
      .cap_clip_i   (cap_clip_i[branch]),
      .cap_clip_q   (cap_clip_q[branch]),
      .cap_set      (cap_set[branch]),
      .cap_enabled  (cap_enabled[branch])
    );
  end

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
