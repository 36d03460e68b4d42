// Chooses one ring word request a cycle among the contexts, within the arbiter queue's credits.
module rsw_fetch_requester #(
  parameter int CONTEXTS = 6
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [CONTEXTS-1:0]       want,
  input  logic [CONTEXTS-1:0][1:0]  band,
  input  logic [CONTEXTS-1:0][10:0] word,
  input  logic [CONTEXTS-1:0][3:0]  slot,
  input  logic [CONTEXTS-1:0]       generation,
  input  logic [CONTEXTS-1:0][2:0]  urgency,
  output logic [CONTEXTS-1:0]       grant,
  output logic                      fetch_req_valid,
  output logic [1:0]                fetch_req_band,
  output logic [10:0]               fetch_req_word,
  output logic [8:0]                fetch_req_tag,
  output logic [2:0]                fetch_req_urgency,
  input  logic                      fetch_req_credit
);

  localparam logic [2:0] CREDITS = 3'd6;  // arbiter queue entries

  logic [2:0]  credit;
  logic        credit_return;
  logic        request;
  logic [3:0]  granted_context;
  logic [1:0]  granted_band;
  logic [10:0] granted_word;
  logic [3:0]  granted_slot;
  logic        granted_generation;
  logic [2:0]  granted_urgency;

  // ROUND ROBIN
  rsw_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(want),
    .enable (credit != 3'd0),
    .grant  (grant)
  );

  assign request = grant != '0;

  // GRANTED CONTEXT FIELDS
  always_comb begin
    granted_context = '0;
    granted_band = '0;
    granted_word = '0;
    granted_slot = '0;
    granted_generation = 1'b0;
    granted_urgency = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      granted_context |= grant[c] ? 4'(c) : 4'd0;
      granted_band |= grant[c] ? band[c] : 2'd0;
      granted_word |= grant[c] ? word[c] : 11'd0;
      granted_slot |= grant[c] ? slot[c] : 4'd0;
      granted_generation |= grant[c] & generation[c];
      granted_urgency |= grant[c] ? urgency[c] : 3'd0;
    end
  end

  // REQUEST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_req_valid <= 1'b0;
      fetch_req_band <= '0;
      fetch_req_word <= '0;
      fetch_req_tag <= '0;
      fetch_req_urgency <= '0;
    end else begin
      fetch_req_valid <= request;
      fetch_req_band <= granted_band;
      fetch_req_word <= granted_word;
      fetch_req_tag <= {granted_context, granted_slot, granted_generation};
      fetch_req_urgency <= granted_urgency;
    end
  end

  // QUEUE CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credit <= CREDITS;
    end else begin
      credit_return <= fetch_req_credit;
      credit <= credit - 3'(request) + 3'(credit_return);
    end
  end

  // CHECK ENABLE
  // The checks start once a reset has been seen low for four cycles, because a
  // random start can hold any state, the reset synchronizer's own flops included.
  logic [1:0] reset_cycles = 2'd0;
  logic       checks_armed = 1'b0;

  always @(posedge clk) begin
    reset_cycles <= rst_n ? 2'd0 : reset_cycles + {1'b0, reset_cycles != 2'd3};
    if (!rst_n && reset_cycles == 2'd3) checks_armed <= 1'b1;
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) credit <= CREDITS);

endmodule
