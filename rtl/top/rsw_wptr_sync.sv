// Write pointer synchronizer that brings one band's Gray pointer into the core clock.
module rsw_wptr_sync (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        writer_running,      // from the sample clock
  input  logic        writer_filled,       // from the sample clock
  input  logic [10:0] write_pointer_gray,  // from the sample clock
  output logic [10:0] write_pointer,
  output logic        live,
  output logic        filled,
  output logic        band_down            // one cycle as the band goes down
);

  logic [10:0] gray_synced;
  logic [10:0] gray_delayed;
  logic [10:0] binary_delayed;
  logic [10:0] binary_next;
  logic        band_running;
  logic        filled_synced;
  logic        running_previous;

  // SYNCHRONIZERS
  rsw_sync u_running_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (writer_running),
    .q    (band_running)
  );

  rsw_sync u_filled_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (writer_filled),
    .q    (filled_synced)
  );

  for (genvar index = 0; index < 11; index++) begin : g_bit
    rsw_sync u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_pointer_gray[index]),
      .q    (gray_synced[index])
    );
  end

  // GRAY TO BINARY
  for (genvar index = 0; index < 11; index++) begin : g_binary
    assign binary_next[index] = ^gray_delayed[10:index];
  end

  // ACCEPTED POINTER
  // The pointer runs two cycles behind band_running, so that a code garbled by the
  // writer's asynchronous reset is always met by the band-down clear and never used.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gray_delayed <= '0;
      binary_delayed <= '0;
      write_pointer <= '0;
      live <= 1'b0;
      filled <= 1'b0;
      running_previous <= 1'b0;
      band_down <= 1'b0;
    end else begin
      gray_delayed <= gray_synced;
      binary_delayed <= binary_next;
      write_pointer <= band_running ? binary_delayed : '0;
      live <= band_running & (live | (write_pointer != '0));
      filled <= band_running & live & filled_synced;
      running_previous <= band_running;
      band_down <= running_previous & ~band_running;
    end
  end

endmodule
