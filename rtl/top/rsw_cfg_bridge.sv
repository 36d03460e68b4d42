// Configuration bridge that carries one register access from the ring clock to the core clock.
module rsw_cfg_bridge (
  input  logic             scan_en,

  // RING SIDE
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             start,
  input  logic             start_write,
  input  logic [15:0]      start_address,
  input  logic [31:0]      start_wdata,
  output logic             idle,
  output logic             done,
  output logic [31:0]      read_data,     // core register, steady once done is seen

  // CORE SIDE
  input  logic             core_clk,
  input  logic             core_rst_n,
  output logic [4:0]       cfg_valid,     // unit 0 top registers, units 1 to 4 slices 0 to 3
  output logic             cfg_write,
  output logic [11:0]      cfg_address,
  output logic [31:0]      cfg_wdata,
  input  logic [4:0][31:0] cfg_rdata
);

  // RING SIDE STATE
  logic        ring_alive;
  logic        core_running;      // core reset seen in the ring clock
  logic        ring_clear;
  logic        request;
  logic        busy;
  logic        acknowledge_synced;
  logic        acknowledge_delayed;
  logic        acknowledge_taken;
  logic        acknowledge_arrived;
  logic        held_clock;
  logic        held_write;
  logic [15:0] held_address;
  logic [31:0] held_wdata;

  // CORE SIDE STATE
  logic        core_alive;
  logic        ring_running;      // ring reset seen in the core clock
  logic        core_clear;
  logic        request_synced;
  logic        request_delayed;
  logic        request_taken;
  logic        accept;
  logic        access_clock;
  logic [4:0]  unit_decoded;
  logic [4:0]  unit_selected;
  logic [2:0]  waiting;
  logic        acknowledge;
  logic        read_clock;
  logic [31:0] read_selected;

  // RESET CROSSINGS
  // Each side sees the other side's reset only as a synchronous clear, and the
  // toggle it watches passes one flop more, so the clear always lands first.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_alive <= 1'b0;
    end else begin
      ring_alive <= 1'b1;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_alive <= 1'b0;
    end else begin
      core_alive <= 1'b1;
    end
  end

  rsw_sync u_core_running_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (core_alive),
    .q    (core_running)
  );

  rsw_sync u_ring_running_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (ring_alive),
    .q    (ring_running)
  );

  assign ring_clear = ~core_running;
  assign core_clear = ~ring_running;

  // RING HELD PAYLOAD
  rsw_clock_gate u_held_gate (
    .clk        (ring_clk),
    .enable     (start),
    .test_enable(scan_en),
    .gated_clk  (held_clock)
  );

  always_ff @(posedge held_clock) begin
    held_write <= start_write;
    held_address <= start_address;
    held_wdata <= start_wdata;
  end

  // RING REQUEST AND ANSWER
  rsw_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_synced)
  );

  assign acknowledge_arrived = (acknowledge_delayed != acknowledge_taken) && !ring_clear;
  assign idle = !busy && !ring_clear;
  assign done = acknowledge_arrived;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      busy <= 1'b0;
      acknowledge_delayed <= 1'b0;
      acknowledge_taken <= 1'b0;
    end else if (ring_clear) begin
      request <= 1'b0;
      busy <= 1'b0;
      acknowledge_delayed <= 1'b0;
      acknowledge_taken <= 1'b0;
    end else begin
      acknowledge_delayed <= acknowledge_synced;
      if (start) begin
        request <= ~request;
        busy <= 1'b1;
      end else if (acknowledge_arrived) begin
        busy <= 1'b0;
      end
      if (acknowledge_arrived) begin
        acknowledge_taken <= acknowledge_delayed;
      end
    end
  end

  // CORE REQUEST
  rsw_sync u_request_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n),
    .d    (request),
    .q    (request_synced)
  );

  assign accept = (request_delayed != request_taken) && !core_clear;

  always_comb begin
    unit_decoded = '0;
    if (held_address[15:12] <= 4'd4) begin
      unit_decoded[held_address[14:12]] = 1'b1;
    end
  end

  // CORE ACCESS
  rsw_clock_gate u_access_gate (
    .clk        (core_clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gated_clk  (access_clock)
  );

  always_ff @(posedge access_clock) begin
    cfg_write <= held_write;
    cfg_address <= held_address[11:0];
    cfg_wdata <= held_wdata;
  end

  // Units answer in at most two cycles, so the read value is taken a fixed three
  // cycles after the access and the answer goes back at the same edge.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      request_delayed <= 1'b0;
      request_taken <= 1'b0;
      cfg_valid <= '0;
      unit_selected <= '0;
      waiting <= '0;
      acknowledge <= 1'b0;
    end else if (core_clear) begin
      request_delayed <= 1'b0;
      request_taken <= 1'b0;
      cfg_valid <= '0;
      waiting <= '0;
      acknowledge <= 1'b0;
    end else begin
      request_delayed <= request_synced;
      cfg_valid <= accept ? unit_decoded : '0;
      waiting <= {waiting[1:0], accept};
      if (accept) begin
        request_taken <= request_delayed;
        unit_selected <= unit_decoded;
      end
      if (waiting[2]) begin
        acknowledge <= ~acknowledge;
      end
    end
  end

  // CORE READ VALUE
  always_comb begin
    read_selected = '0;
    for (int unit = 0; unit < 5; unit++) begin
      read_selected = read_selected | (cfg_rdata[unit] & {32{unit_selected[unit]}});
    end
  end

  rsw_clock_gate u_read_gate (
    .clk        (core_clk),
    .enable     (waiting[2]),
    .test_enable(scan_en),
    .gated_clk  (read_clock)
  );

  always_ff @(posedge read_clock) begin
    read_data <= read_selected;
  end

endmodule
