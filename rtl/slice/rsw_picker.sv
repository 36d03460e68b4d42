// Round-robin pick among the ready contexts, registered as the first issue stage.
module rsw_picker #(
  parameter int CONTEXTS = 6
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [CONTEXTS-1:0]      ready,
  input  logic                     credit_available,
  input  logic                     serving_bank,
  input  logic [CONTEXTS-1:0][5:0] branch,
  input  logic [CONTEXTS-1:0][1:0] offset,
  input  logic [CONTEXTS-1:0][3:0] slot,
  input  logic [CONTEXTS-1:0]      epoch,
  output logic [CONTEXTS-1:0]      grant,
  output logic                     issue,
  output logic                     s0_valid,
  output logic [3:0]               s0_context,
  output logic [5:0]               s0_branch,
  output logic [1:0]               s0_offset,
  output logic [3:0]               s0_slot,
  output logic                     s0_epoch,
  output logic                     s0_bank
);

  logic [3:0] picked_context;
  logic [5:0] picked_branch;
  logic [1:0] picked_offset;
  logic [3:0] picked_slot;
  logic       picked_epoch;

  // ROUND ROBIN
  rsw_round_robin #(
    .WIDTH(CONTEXTS)
  ) u_arbiter (
    .clk    (clk),
    .rst_n  (rst_n),
    .request(ready),
    .enable (credit_available),
    .grant  (grant)
  );

  assign issue = grant != '0;

  // GRANTED CONTEXT FIELDS
  always_comb begin
    picked_context = '0;
    picked_branch = '0;
    picked_offset = '0;
    picked_slot = '0;
    picked_epoch = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      picked_context |= grant[c] ? 4'(c) : 4'd0;
      picked_branch |= grant[c] ? branch[c] : 6'd0;
      picked_offset |= grant[c] ? offset[c] : 2'd0;
      picked_slot |= grant[c] ? slot[c] : 4'd0;
      picked_epoch |= grant[c] & epoch[c];
    end
  end

  // S0 REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
    end else begin
      s0_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    s0_context <= picked_context;
    s0_branch <= picked_branch;
    s0_offset <= picked_offset;
    s0_slot <= picked_slot;
    s0_epoch <= picked_epoch;
    s0_bank <= serving_bank;
  end

endmodule
