// Gathers the eight samples under the taps from the picked context's window slots.
module rsw_window_select #(
  parameter int CONTEXTS = 6
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,
  input  logic                           s0_valid,
  input  logic [3:0]                     s0_context,
  input  logic [3:0]                     s0_slot,
  input  logic [1:0]                     s0_offset,
  input  logic                           s0_epoch,
  input  logic [CONTEXTS-1:0][8:0][31:0] slot_data,
  output logic                           s1_valid,
  output logic                           s2_valid,
  output logic [3:0]                     s2_context,
  output logic                           s2_epoch,
  output logic [63:0]                    s2_taps
);

  localparam int SLOTS = 9;

  logic [3:0]          s1_context;
  logic [3:0]          s1_slot;
  logic [1:0]          s1_offset;
  logic                s1_epoch;
  logic [CONTEXTS-1:0] context_select;
  logic [SLOTS-1:0]    slot_select;
  logic [SLOTS-1:0][31:0] context_words;
  logic [10:0][7:0]    window;
  logic [63:0]         taps;
  logic                s2_clk;

  // S1 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_context <= s0_context;
    s1_slot <= s0_slot;
    s1_offset <= s0_offset;
    s1_epoch <= s0_epoch;
  end

  // CONTEXT WORDS
  // Slots are read two cycles after the pick that frees them, and a freed slot is written again six cycles after that pick at the earliest
  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      context_select[c] = s1_context == 4'(c);
    end
    for (int s = 0; s < SLOTS; s++) begin
      slot_select[s] = s1_slot == 4'(s);
    end
  end

  always_comb begin
    context_words = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      for (int s = 0; s < SLOTS; s++) begin
        context_words[s] |= context_select[c] ? slot_data[c][s] : 32'd0;
      end
    end
  end

  // ELEVEN BYTES FROM THE HEAD SLOT ON
  always_comb begin
    window = '0;
    for (int k = 0; k < 11; k++) begin
      for (int s = 0; s < SLOTS; s++) begin
        window[k] |= slot_select[s] ? context_words[(s + k / 4) % SLOTS][8 * (k % 4) +: 8] : 8'd0;
      end
    end
  end

  // TAP ALIGNMENT
  always_comb begin
    case (s1_offset)
      2'd0:    taps = window[7:0];
      2'd1:    taps = window[8:1];
      2'd2:    taps = window[9:2];
      default: taps = window[10:3];
    endcase
  end

  // S2 REGISTER
  rsw_clock_gate u_s2_gate (
    .clk        (clk),
    .enable     (s1_valid),
    .test_enable(scan_en),
    .gated_clk  (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_taps <= taps;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_context <= s1_context;
    s2_epoch <= s1_epoch;
  end

endmodule
