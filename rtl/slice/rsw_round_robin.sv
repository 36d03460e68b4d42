// Round-robin arbiter that starts its search after the last grant.
module rsw_round_robin #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic             enable,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] upper_mask;  // requesters after the last grant
  logic [WIDTH-1:0] upper_request;
  logic [WIDTH-1:0] candidates;

  assign upper_request = request & upper_mask;
  assign candidates = (upper_request != '0) ? upper_request : request;
  assign grant = enable ? candidates & (~candidates + 1'b1) : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      upper_mask <= '0;
    end else if (grant != '0) begin
      upper_mask <= ~(grant | (grant - 1'b1));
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
  assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) $onehot0(grant) && (grant & ~request) == '0);

endmodule
