// Top level of Downhaul-RSW with its ring banks, fetch path, register ring and four slices.
module downhaul_rsw (
  // CORE
  input  logic        clk_core,
  input  logic        rst_core_n,

  // BAND INPUTS
  input  logic        clk_adc,
  input  logic        rst_adc_n,
  input  logic [7:0]  adc_l1,
  input  logic [7:0]  adc_l2,
  input  logic [7:0]  adc_l5,
  input  logic [7:0]  adc_e6,

  // POOL LINKS
  output logic        pool0_valid,
  output logic [3:0]  pool0_ctx,
  output logic        pool0_epoch,
  output logic [7:0]  pool0_i,
  output logic [7:0]  pool0_q,
  input  logic        pool0_ready,

  output logic        pool1_valid,
  output logic [3:0]  pool1_ctx,
  output logic        pool1_epoch,
  output logic [7:0]  pool1_i,
  output logic [7:0]  pool1_q,
  input  logic        pool1_ready,

  output logic        pool2_valid,
  output logic [3:0]  pool2_ctx,
  output logic        pool2_epoch,
  output logic [7:0]  pool2_i,
  output logic [7:0]  pool2_q,
  input  logic        pool2_ready,

  output logic        pool3_valid,
  output logic [3:0]  pool3_ctx,
  output logic        pool3_epoch,
  output logic [7:0]  pool3_i,
  output logic [7:0]  pool3_q,
  input  logic        pool3_ready,

  // REGISTER RING
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic [7:0]  reg_ring_in_data,
  input  logic        reg_ring_in_frame,
  output logic [7:0]  reg_ring_out_data,
  output logic        reg_ring_out_frame,

  // TEST
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  logic             core_clock;
  logic             adc_clock;
  logic             ring_clock;
  logic             core_reset_n;
  logic             adc_reset_n;
  logic             ring_reset_n;

  logic [3:0][7:0]  adc_sample;
  logic [7:0]       bank_write;        // bank 2b+k is bank k of physical band b
  logic [3:0][8:0]  bank_write_address;
  logic [3:0][31:0] bank_write_data;
  logic [7:0]       bank_read;
  logic [7:0][8:0]  bank_read_address;
  logic [7:0][31:0] bank_read_data;

  logic [3:0][10:0] write_pointer_gray;
  logic [3:0]       writer_running;
  logic [3:0]       writer_filled;
  logic [3:0][10:0] write_pointer;
  logic [3:0]       band_live;
  logic [3:0]       band_filled;
  logic [3:0]       band_down;
  logic [31:0]      band_route;

  logic [3:0]       fetch_req_valid;
  logic [3:0][1:0]  fetch_req_band;
  logic [3:0][10:0] fetch_req_word;
  logic [3:0][8:0]  fetch_req_tag;
  logic [3:0][2:0]  fetch_req_urgency;
  logic [3:0]       fetch_req_credit;
  logic [7:0]       read_valid;
  logic [7:0][1:0]  read_slice;
  logic [7:0][8:0]  read_tag;
  logic [3:0]       fetch_word_valid;
  logic [3:0][31:0] fetch_word_data;
  logic [3:0][8:0]  fetch_word_tag;
  logic [3:0][43:0] band_wptr_value;
  logic [3:0][3:0]  band_wptr_live;
  logic [3:0][3:0]  band_wptr_filled;

  logic             access_idle;
  logic             access_start;
  logic             access_write;
  logic [15:0]      access_address;
  logic [31:0]      access_wdata;
  logic             access_done;
  logic [31:0]      access_read_data;
  logic [4:0]       cfg_valid;         // unit 0 top registers, unit s+1 slice s
  logic             cfg_write;
  logic [11:0]      cfg_address;
  logic [31:0]      cfg_wdata;
  logic [4:0][31:0] cfg_rdata;

  // CLOCKS
  rsw_clock_mux u_core_clock_mux (
    .func_clk (clk_core),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (core_clock)
  );

  rsw_clock_mux u_adc_clock_mux (
    .func_clk (clk_adc),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (adc_clock)
  );

  rsw_clock_mux u_ring_clock_mux (
    .func_clk (clk_ring),
    .scan_clk (scan_clk),
    .scan_mode(scan_mode),
    .clk      (ring_clock)
  );

  // RESETS
  rsw_reset_sync u_core_reset_sync (
    .clk      (core_clock),
    .rst_in_n (rst_core_n),
    .scan_mode(scan_mode),
    .rst_out_n(core_reset_n)
  );

  rsw_reset_sync u_adc_reset_sync (
    .clk      (adc_clock),
    .rst_in_n (rst_adc_n),
    .scan_mode(scan_mode),
    .rst_out_n(adc_reset_n)
  );

  rsw_reset_sync u_ring_reset_sync (
    .clk      (ring_clock),
    .rst_in_n (rst_ring_n),
    .scan_mode(scan_mode),
    .rst_out_n(ring_reset_n)
  );

  // BAND PACKERS
  assign adc_sample = {adc_e6, adc_l5, adc_l2, adc_l1};

  rsw_band_packer u_packer_l1 (
    .clk               (adc_clock),
    .rst_n             (adc_reset_n),
    .scan_en           (scan_en),
    .sample            (adc_sample[0]),
    .bank_write        (bank_write[1:0]),
    .bank_address      (bank_write_address[0]),
    .bank_data         (bank_write_data[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .running           (writer_running[0]),
    .filled            (writer_filled[0])
  );

  rsw_band_packer u_packer_l2 (
    .clk               (adc_clock),
    .rst_n             (adc_reset_n),
    .scan_en           (scan_en),
    .sample            (adc_sample[1]),
    .bank_write        (bank_write[3:2]),
    .bank_address      (bank_write_address[1]),
    .bank_data         (bank_write_data[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .running           (writer_running[1]),
    .filled            (writer_filled[1])
  );

  rsw_band_packer u_packer_l5 (
    .clk               (adc_clock),
    .rst_n             (adc_reset_n),
    .scan_en           (scan_en),
    .sample            (adc_sample[2]),
    .bank_write        (bank_write[5:4]),
    .bank_address      (bank_write_address[2]),
    .bank_data         (bank_write_data[2]),
    .write_pointer_gray(write_pointer_gray[2]),
    .running           (writer_running[2]),
    .filled            (writer_filled[2])
  );

  rsw_band_packer u_packer_e6 (
    .clk               (adc_clock),
    .rst_n             (adc_reset_n),
    .scan_en           (scan_en),
    .sample            (adc_sample[3]),
    .bank_write        (bank_write[7:6]),
    .bank_address      (bank_write_address[3]),
    .bank_data         (bank_write_data[3]),
    .write_pointer_gray(write_pointer_gray[3]),
    .running           (writer_running[3]),
    .filled            (writer_filled[3])
  );

  // RING BANKS
  rsw_ring_bank u_bank_l1_0 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[0]),
    .wr_addr(bank_write_address[0]),
    .wr_data(bank_write_data[0]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[0]),
    .rd_addr(bank_read_address[0]),
    .rd_data(bank_read_data[0])
  );

  rsw_ring_bank u_bank_l1_1 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[1]),
    .wr_addr(bank_write_address[0]),
    .wr_data(bank_write_data[0]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[1]),
    .rd_addr(bank_read_address[1]),
    .rd_data(bank_read_data[1])
  );

  rsw_ring_bank u_bank_l2_0 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[2]),
    .wr_addr(bank_write_address[1]),
    .wr_data(bank_write_data[1]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[2]),
    .rd_addr(bank_read_address[2]),
    .rd_data(bank_read_data[2])
  );

  rsw_ring_bank u_bank_l2_1 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[3]),
    .wr_addr(bank_write_address[1]),
    .wr_data(bank_write_data[1]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[3]),
    .rd_addr(bank_read_address[3]),
    .rd_data(bank_read_data[3])
  );

  rsw_ring_bank u_bank_l5_0 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[4]),
    .wr_addr(bank_write_address[2]),
    .wr_data(bank_write_data[2]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[4]),
    .rd_addr(bank_read_address[4]),
    .rd_data(bank_read_data[4])
  );

  rsw_ring_bank u_bank_l5_1 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[5]),
    .wr_addr(bank_write_address[2]),
    .wr_data(bank_write_data[2]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[5]),
    .rd_addr(bank_read_address[5]),
    .rd_data(bank_read_data[5])
  );

  rsw_ring_bank u_bank_e6_0 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[6]),
    .wr_addr(bank_write_address[3]),
    .wr_data(bank_write_data[3]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[6]),
    .rd_addr(bank_read_address[6]),
    .rd_data(bank_read_data[6])
  );

  rsw_ring_bank u_bank_e6_1 (
    .wr_clk (adc_clock),
    .wr_en  (bank_write[7]),
    .wr_addr(bank_write_address[3]),
    .wr_data(bank_write_data[3]),
    .rd_clk (core_clock),
    .rd_en  (bank_read[7]),
    .rd_addr(bank_read_address[7]),
    .rd_data(bank_read_data[7])
  );

  // WRITE POINTERS
  rsw_wptr_sync u_wptr_sync_l1 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .writer_running    (writer_running[0]),
    .writer_filled     (writer_filled[0]),
    .write_pointer_gray(write_pointer_gray[0]),
    .write_pointer     (write_pointer[0]),
    .live              (band_live[0]),
    .filled            (band_filled[0]),
    .band_down         (band_down[0])
  );

  rsw_wptr_sync u_wptr_sync_l2 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .writer_running    (writer_running[1]),
    .writer_filled     (writer_filled[1]),
    .write_pointer_gray(write_pointer_gray[1]),
    .write_pointer     (write_pointer[1]),
    .live              (band_live[1]),
    .filled            (band_filled[1]),
    .band_down         (band_down[1])
  );

  rsw_wptr_sync u_wptr_sync_l5 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .writer_running    (writer_running[2]),
    .writer_filled     (writer_filled[2]),
    .write_pointer_gray(write_pointer_gray[2]),
    .write_pointer     (write_pointer[2]),
    .live              (band_live[2]),
    .filled            (band_filled[2]),
    .band_down         (band_down[2])
  );

  rsw_wptr_sync u_wptr_sync_e6 (
    .clk               (core_clock),
    .rst_n             (core_reset_n),
    .writer_running    (writer_running[3]),
    .writer_filled     (writer_filled[3]),
    .write_pointer_gray(write_pointer_gray[3]),
    .write_pointer     (write_pointer[3]),
    .live              (band_live[3]),
    .filled            (band_filled[3]),
    .band_down         (band_down[3])
  );

  rsw_pointer_route u_pointer_route0 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .route           (band_route[7:0]),
    .write_pointer   (write_pointer),
    .live            (band_live),
    .filled          (band_filled),
    .band_wptr_value (band_wptr_value[0]),
    .band_wptr_live  (band_wptr_live[0]),
    .band_wptr_filled(band_wptr_filled[0])
  );

  rsw_pointer_route u_pointer_route1 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .route           (band_route[15:8]),
    .write_pointer   (write_pointer),
    .live            (band_live),
    .filled          (band_filled),
    .band_wptr_value (band_wptr_value[1]),
    .band_wptr_live  (band_wptr_live[1]),
    .band_wptr_filled(band_wptr_filled[1])
  );

  rsw_pointer_route u_pointer_route2 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .route           (band_route[23:16]),
    .write_pointer   (write_pointer),
    .live            (band_live),
    .filled          (band_filled),
    .band_wptr_value (band_wptr_value[2]),
    .band_wptr_live  (band_wptr_live[2]),
    .band_wptr_filled(band_wptr_filled[2])
  );

  rsw_pointer_route u_pointer_route3 (
    .clk             (core_clock),
    .rst_n           (core_reset_n),
    .route           (band_route[31:24]),
    .write_pointer   (write_pointer),
    .live            (band_live),
    .filled          (band_filled),
    .band_wptr_value (band_wptr_value[3]),
    .band_wptr_live  (band_wptr_live[3]),
    .band_wptr_filled(band_wptr_filled[3])
  );

  // FETCH
  rsw_bank_arbiter u_arbiter (
    .clk            (core_clock),
    .rst_n          (core_reset_n),
    .band_route     (band_route),
    .request_valid  (fetch_req_valid),
    .request_band   (fetch_req_band),
    .request_word   (fetch_req_word),
    .request_tag    (fetch_req_tag),
    .request_urgency(fetch_req_urgency),
    .request_credit (fetch_req_credit),
    .bank_read      (bank_read),
    .bank_address   (bank_read_address),
    .read_valid     (read_valid),
    .read_slice     (read_slice),
    .read_tag       (read_tag)
  );

  rsw_crossbar u_crossbar (
    .clk       (core_clock),
    .rst_n     (core_reset_n),
    .scan_en   (scan_en),
    .bank_data (bank_read_data),
    .read_valid(read_valid),
    .read_slice(read_slice),
    .read_tag  (read_tag),
    .word_valid(fetch_word_valid),
    .word_data (fetch_word_data),
    .word_tag  (fetch_word_tag)
  );

  // REGISTER RING
  rsw_reg_ring_node u_ring_node (
    .clk             (ring_clock),
    .rst_n           (ring_reset_n),
    .scan_en         (scan_en),
    .in_data         (reg_ring_in_data),
    .in_frame        (reg_ring_in_frame),
    .out_data        (reg_ring_out_data),
    .out_frame       (reg_ring_out_frame),
    .access_idle     (access_idle),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_done     (access_done),
    .access_read_data(access_read_data)
  );

  rsw_cfg_bridge u_bridge (
    .scan_en      (scan_en),
    .ring_clk     (ring_clock),
    .ring_rst_n   (ring_reset_n),
    .start        (access_start),
    .start_write  (access_write),
    .start_address(access_address),
    .start_wdata  (access_wdata),
    .idle         (access_idle),
    .done         (access_done),
    .read_data    (access_read_data),
    .core_clk     (core_clock),
    .core_rst_n   (core_reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_address  (cfg_address),
    .cfg_wdata    (cfg_wdata),
    .cfg_rdata    (cfg_rdata)
  );

  rsw_top_regs u_top_regs (
    .clk        (core_clock),
    .rst_n      (core_reset_n),
    .cfg_valid  (cfg_valid[0]),
    .cfg_write  (cfg_write),
    .cfg_address(cfg_address),
    .cfg_wdata  (cfg_wdata),
    .cfg_rdata  (cfg_rdata[0]),
    .band_live  (band_live),
    .band_filled(band_filled),
    .band_down  (band_down),
    .band_route (band_route)
  );

  // SLICES
  // Chains 0 and 1 run through the top's own flops and are stitched in the layout.
  assign scan_out[1:0] = 2'b00;

  rsw_slice u_slice0 (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[3:2]),
    .scan_out         (scan_out[3:2]),
    .fetch_req_valid  (fetch_req_valid[0]),
    .fetch_req_band   (fetch_req_band[0]),
    .fetch_req_word   (fetch_req_word[0]),
    .fetch_req_tag    (fetch_req_tag[0]),
    .fetch_req_urgency(fetch_req_urgency[0]),
    .fetch_req_credit (fetch_req_credit[0]),
    .fetch_word_valid (fetch_word_valid[0]),
    .fetch_word_data  (fetch_word_data[0]),
    .fetch_word_tag   (fetch_word_tag[0]),
    .band_wptr_value  (band_wptr_value[0]),
    .band_wptr_live   (band_wptr_live[0]),
    .band_wptr_filled (band_wptr_filled[0]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[1]),
    .pool_valid       (pool0_valid),
    .pool_ctx         (pool0_ctx),
    .pool_epoch       (pool0_epoch),
    .pool_i           (pool0_i),
    .pool_q           (pool0_q),
    .pool_ready       (pool0_ready)
  );

  rsw_slice u_slice1 (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[5:4]),
    .scan_out         (scan_out[5:4]),
    .fetch_req_valid  (fetch_req_valid[1]),
    .fetch_req_band   (fetch_req_band[1]),
    .fetch_req_word   (fetch_req_word[1]),
    .fetch_req_tag    (fetch_req_tag[1]),
    .fetch_req_urgency(fetch_req_urgency[1]),
    .fetch_req_credit (fetch_req_credit[1]),
    .fetch_word_valid (fetch_word_valid[1]),
    .fetch_word_data  (fetch_word_data[1]),
    .fetch_word_tag   (fetch_word_tag[1]),
    .band_wptr_value  (band_wptr_value[1]),
    .band_wptr_live   (band_wptr_live[1]),
    .band_wptr_filled (band_wptr_filled[1]),
    .cfg_valid        (cfg_valid[2]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[2]),
    .pool_valid       (pool1_valid),
    .pool_ctx         (pool1_ctx),
    .pool_epoch       (pool1_epoch),
    .pool_i           (pool1_i),
    .pool_q           (pool1_q),
    .pool_ready       (pool1_ready)
  );

  rsw_slice u_slice2 (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:6]),
    .scan_out         (scan_out[7:6]),
    .fetch_req_valid  (fetch_req_valid[2]),
    .fetch_req_band   (fetch_req_band[2]),
    .fetch_req_word   (fetch_req_word[2]),
    .fetch_req_tag    (fetch_req_tag[2]),
    .fetch_req_urgency(fetch_req_urgency[2]),
    .fetch_req_credit (fetch_req_credit[2]),
    .fetch_word_valid (fetch_word_valid[2]),
    .fetch_word_data  (fetch_word_data[2]),
    .fetch_word_tag   (fetch_word_tag[2]),
    .band_wptr_value  (band_wptr_value[2]),
    .band_wptr_live   (band_wptr_live[2]),
    .band_wptr_filled (band_wptr_filled[2]),
    .cfg_valid        (cfg_valid[3]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[3]),
    .pool_valid       (pool2_valid),
    .pool_ctx         (pool2_ctx),
    .pool_epoch       (pool2_epoch),
    .pool_i           (pool2_i),
    .pool_q           (pool2_q),
    .pool_ready       (pool2_ready)
  );

  rsw_slice u_slice3 (
    .clk_core         (clk_core),
    .scan_clk         (scan_clk),
    .rst_core_n       (rst_core_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in[9:8]),
    .scan_out         (scan_out[9:8]),
    .fetch_req_valid  (fetch_req_valid[3]),
    .fetch_req_band   (fetch_req_band[3]),
    .fetch_req_word   (fetch_req_word[3]),
    .fetch_req_tag    (fetch_req_tag[3]),
    .fetch_req_urgency(fetch_req_urgency[3]),
    .fetch_req_credit (fetch_req_credit[3]),
    .fetch_word_valid (fetch_word_valid[3]),
    .fetch_word_data  (fetch_word_data[3]),
    .fetch_word_tag   (fetch_word_tag[3]),
    .band_wptr_value  (band_wptr_value[3]),
    .band_wptr_live   (band_wptr_live[3]),
    .band_wptr_filled (band_wptr_filled[3]),
    .cfg_valid        (cfg_valid[4]),
    .cfg_write        (cfg_write),
    .cfg_addr         (cfg_address),
    .cfg_wdata        (cfg_wdata),
    .cfg_rdata        (cfg_rdata[4]),
    .pool_valid       (pool3_valid),
    .pool_ctx         (pool3_ctx),
    .pool_epoch       (pool3_epoch),
    .pool_i           (pool3_i),
    .pool_q           (pool3_q),
    .pool_ready       (pool3_ready)
  );

endmodule
