// Stream slice that resamples the ring words of its contexts into one output sample per core cycle.
module rsw_slice #(
  parameter int CONTEXTS = 6
) (
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        rst_core_n,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out,
  output logic        fetch_req_valid,
  output logic [1:0]  fetch_req_band,
  output logic [10:0] fetch_req_word,
  output logic [8:0]  fetch_req_tag,
  output logic [2:0]  fetch_req_urgency,
  input  logic        fetch_req_credit,
  input  logic        fetch_word_valid,
  input  logic [31:0] fetch_word_data,
  input  logic [8:0]  fetch_word_tag,
  input  logic [43:0] band_wptr_value,
  input  logic [3:0]  band_wptr_live,
  input  logic [3:0]  band_wptr_filled,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  output logic        pool_valid,
  output logic [3:0]  pool_ctx,
  output logic        pool_epoch,
  output logic [7:0]  pool_i,
  output logic [7:0]  pool_q,
  input  logic        pool_ready
);

  localparam int SLOTS = 9;

  logic clk;
  logic rst_n;

  // band pointers
  logic [43:0] wptr_value;
  logic [3:0]  wptr_live;
  logic [3:0]  wptr_filled;

  // shadows and commits
  logic [CONTEXTS-1:0]       shadow_enable;
  logic [CONTEXTS-1:0][1:0]  shadow_band;
  logic [CONTEXTS-1:0][36:0] shadow_position;
  logic [CONTEXTS-1:0][31:0] shadow_increment;
  logic [CONTEXTS-1:0]       shadow_increment_large;
  logic [CONTEXTS-1:0][15:0] shadow_epoch;
  logic [CONTEXTS-1:0]       commit_full;
  logic [CONTEXTS-1:0]       commit_rate;
  logic [CONTEXTS-1:0][3:0]  status;

  // pick
  logic [CONTEXTS-1:0]       pick_ready;
  logic [CONTEXTS-1:0]       pick_grant;
  logic [CONTEXTS-1:0][5:0]  pick_branch;
  logic [CONTEXTS-1:0][1:0]  pick_offset;
  logic [CONTEXTS-1:0][3:0]  pick_slot;
  logic [CONTEXTS-1:0]       pick_epoch;
  logic                      issue;
  logic                      credit_available;

  // fetch
  logic [CONTEXTS-1:0]       fetch_want;
  logic [CONTEXTS-1:0]       fetch_grant;
  logic [CONTEXTS-1:0][1:0]  fetch_band;
  logic [CONTEXTS-1:0][10:0] fetch_word;
  logic [CONTEXTS-1:0][3:0]  fetch_slot;
  logic [CONTEXTS-1:0]       fetch_generation;
  logic [CONTEXTS-1:0][2:0]  fetch_urgency;
  logic [CONTEXTS-1:0]       return_hit;
  logic [SLOTS-1:0]          return_slot;
  logic [CONTEXTS-1:0][SLOTS-1:0][31:0] slot_data;

  // coefficients
  logic [31:0] config_data;
  logic        stage_low_write;
  logic        stage_high_write;
  logic        branch_write;
  logic        swap_request;
  logic [31:0] stage_low;
  logic [31:0] stage_high;
  logic        serving_bank;
  logic        swap_pending;

  // issue pipeline
  logic        s0_valid;
  logic [3:0]  s0_context;
  logic [5:0]  s0_branch;
  logic [1:0]  s0_offset;
  logic [3:0]  s0_slot;
  logic        s0_epoch;
  logic        s0_bank;
  logic        s1_valid;
  logic        s2_valid;
  logic [3:0]  s2_context;
  logic        s2_epoch;
  logic [63:0] s2_taps;
  logic [63:0] s2_coefficients;
  logic        s4_valid;
  logic [3:0]  s4_context;
  logic        s4_epoch;
  logic [7:0]  s4_i;
  logic [7:0]  s4_q;

  // CLOCK AND RESET
  rsw_clock_mux u_clock_mux (
    .func_clk (clk_core),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (clk)
  );

  rsw_reset_sync u_reset_sync (
    .clk      (clk),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(rst_n)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

  // BAND POINTER INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wptr_value <= '0;
      wptr_live <= '0;
      wptr_filled <= '0;
    end else begin
      wptr_value <= band_wptr_value;
      wptr_live <= band_wptr_live;
      wptr_filled <= band_wptr_filled;
    end
  end

  // RETURNED WORD DECODE
  // The crossbar's register drives the slot write without a register here, to keep the refill loop at seven cycles
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      return_hit[c] = fetch_word_valid && fetch_word_tag[8:5] == 4'(c);
    end
    for (int s = 0; s < SLOTS; s++) begin
      return_slot[s] = fetch_word_tag[4:1] == 4'(s);
    end
  end

  // CONFIGURATION
  rsw_slice_cfg #(
    .CONTEXTS(CONTEXTS)
  ) u_cfg (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .scan_en               (scan_en),
    .cfg_valid             (cfg_valid),
    .cfg_write             (cfg_write),
    .cfg_addr              (cfg_addr),
    .cfg_wdata             (cfg_wdata),
    .cfg_rdata             (cfg_rdata),
    .shadow_enable         (shadow_enable),
    .shadow_band           (shadow_band),
    .shadow_position       (shadow_position),
    .shadow_increment      (shadow_increment),
    .shadow_increment_large(shadow_increment_large),
    .shadow_epoch          (shadow_epoch),
    .commit_full           (commit_full),
    .commit_rate           (commit_rate),
    .status                (status),
    .config_data           (config_data),
    .stage_low_write       (stage_low_write),
    .stage_high_write      (stage_high_write),
    .branch_write          (branch_write),
    .swap_request          (swap_request),
    .stage_low             (stage_low),
    .stage_high            (stage_high),
    .serving_bank          (serving_bank),
    .swap_pending          (swap_pending)
  );

  // CONTEXTS
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    rsw_context u_context (
      .clk                   (clk),
      .rst_n                 (rst_n),
      .scan_en               (scan_en),
      .shadow_enable         (shadow_enable[c]),
      .shadow_band           (shadow_band[c]),
      .shadow_position       (shadow_position[c]),
      .shadow_increment      (shadow_increment[c][28:0]),
      .shadow_increment_large(shadow_increment_large[c]),
      .shadow_epoch          (shadow_epoch[c]),
      .commit_full           (commit_full[c]),
      .commit_rate           (commit_rate[c]),
      .band_wptr_value       (wptr_value),
      .band_wptr_live        (wptr_live),
      .band_wptr_filled      (wptr_filled),
      .pick_ready            (pick_ready[c]),
      .pick_grant            (pick_grant[c]),
      .pick_branch           (pick_branch[c]),
      .pick_offset           (pick_offset[c]),
      .pick_slot             (pick_slot[c]),
      .pick_epoch            (pick_epoch[c]),
      .fetch_want            (fetch_want[c]),
      .fetch_grant           (fetch_grant[c]),
      .fetch_band            (fetch_band[c]),
      .fetch_word            (fetch_word[c]),
      .fetch_slot            (fetch_slot[c]),
      .fetch_generation      (fetch_generation[c]),
      .fetch_urgency         (fetch_urgency[c]),
      .return_hit            (return_hit[c]),
      .return_slot           (return_slot),
      .return_generation     (fetch_word_tag[0]),
      .return_data           (fetch_word_data),
      .slot_data             (slot_data[c]),
      .status                (status[c])
    );
  end

  // FETCH REQUESTS
  rsw_fetch_requester #(
    .CONTEXTS(CONTEXTS)
  ) u_requester (
    .clk              (clk),
    .rst_n            (rst_n),
    .want             (fetch_want),
    .band             (fetch_band),
    .word             (fetch_word),
    .slot             (fetch_slot),
    .generation       (fetch_generation),
    .urgency          (fetch_urgency),
    .grant            (fetch_grant),
    .fetch_req_valid  (fetch_req_valid),
    .fetch_req_band   (fetch_req_band),
    .fetch_req_word   (fetch_req_word),
    .fetch_req_tag    (fetch_req_tag),
    .fetch_req_urgency(fetch_req_urgency),
    .fetch_req_credit (fetch_req_credit)
  );

  // S0 PICK
  rsw_picker #(
    .CONTEXTS(CONTEXTS)
  ) u_picker (
    .clk             (clk),
    .rst_n           (rst_n),
    .ready           (pick_ready),
    .credit_available(credit_available),
    .serving_bank    (serving_bank),
    .branch          (pick_branch),
    .offset          (pick_offset),
    .slot            (pick_slot),
    .epoch           (pick_epoch),
    .grant           (pick_grant),
    .issue           (issue),
    .s0_valid        (s0_valid),
    .s0_context      (s0_context),
    .s0_branch       (s0_branch),
    .s0_offset       (s0_offset),
    .s0_slot         (s0_slot),
    .s0_epoch        (s0_epoch),
    .s0_bank         (s0_bank)
  );

  // S1 AND S2 WINDOW
  rsw_window_select #(
    .CONTEXTS(CONTEXTS)
  ) u_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .s0_valid  (s0_valid),
    .s0_context(s0_context),
    .s0_slot   (s0_slot),
    .s0_offset (s0_offset),
    .s0_epoch  (s0_epoch),
    .slot_data (slot_data),
    .s1_valid  (s1_valid),
    .s2_valid  (s2_valid),
    .s2_context(s2_context),
    .s2_epoch  (s2_epoch),
    .s2_taps   (s2_taps)
  );

  // S1 AND S2 COEFFICIENTS
  rsw_coef_store u_coef (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .config_data     (config_data),
    .stage_low_write (stage_low_write),
    .stage_high_write(stage_high_write),
    .branch_write    (branch_write),
    .swap_request    (swap_request),
    .stage_low       (stage_low),
    .stage_high      (stage_high),
    .serving_bank    (serving_bank),
    .swap_pending    (swap_pending),
    .s0_valid        (s0_valid),
    .s0_branch       (s0_branch),
    .s0_bank         (s0_bank),
    .s1_valid        (s1_valid),
    .s2_coefficients (s2_coefficients)
  );

  // S3 AND S4 FILTER
  rsw_fir u_fir (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .s2_valid       (s2_valid),
    .s2_context     (s2_context),
    .s2_epoch       (s2_epoch),
    .s2_taps        (s2_taps),
    .s2_coefficients(s2_coefficients),
    .s4_valid       (s4_valid),
    .s4_context     (s4_context),
    .s4_epoch       (s4_epoch),
    .s4_i           (s4_i),
    .s4_q           (s4_q)
  );

  // S5 OUTPUT QUEUE
  rsw_out_fifo u_out_fifo (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .credit_available(credit_available),
    .write_valid     (s4_valid),
    .write_context   (s4_context),
    .write_epoch     (s4_epoch),
    .write_i         (s4_i),
    .write_q         (s4_q),
    .pool_valid      (pool_valid),
    .pool_ctx        (pool_ctx),
    .pool_epoch      (pool_epoch),
    .pool_i          (pool_i),
    .pool_q          (pool_q),
    .pool_ready      (pool_ready)
  );

endmodule
