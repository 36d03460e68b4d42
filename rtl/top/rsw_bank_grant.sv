// Bank grant that picks one slice's queue head or alternate for a ring bank each cycle.
module rsw_bank_grant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      request,        // slice heads that target this bank
  input  logic [3:0][3:0] head_priority,
  input  logic [3:0][8:0] head_address,
  input  logic [3:0][8:0] head_tag,
  input  logic [3:0]      alternate_request,  // alternates that target this bank, of slices whose head lost
  input  logic [3:0][8:0] alternate_address,
  input  logic [3:0][8:0] alternate_tag,
  output logic [3:0]      grant,
  output logic [3:0]      alternate_grant,
  output logic            bank_read,
  output logic [8:0]      bank_address,
  output logic            read_valid,     // bank output follows in the next cycle
  output logic [1:0]      read_slice,
  output logic [8:0]      read_tag
);

  logic [1:0]      rotation;              // slice that leads among equals
  logic [3:0]      leading;
  logic [3:0][4:0] rank;
  logic [1:0]      winner;
  logic [1:0]      alternate_winner;
  logic [8:0]      tag_selected;

  // RANK
  // Highest priority wins. Among equals the first slice at or after the
  // rotation wins, then the lowest number.
  assign leading = 4'b1111 << rotation;

  for (genvar slice = 0; slice < 4; slice++) begin : g_rank
    assign rank[slice] = {head_priority[slice], leading[slice]};
  end

  // GRANT
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      grant[slice] = request[slice];
      for (int other = 0; other < 4; other++) begin
        if (other < slice && request[other] && rank[other] >= rank[slice]) begin
          grant[slice] = 1'b0;
        end
        if (other > slice && request[other] && rank[other] > rank[slice]) begin
          grant[slice] = 1'b0;
        end
      end
    end
  end

  // ALTERNATE GRANT
  // Only a bank that no head asks for serves an alternate, so alternates never
  // take a grant from a head. Among them the first slice at or after the rotation wins.
  always_comb begin
    for (int slice = 0; slice < 4; slice++) begin
      alternate_grant[slice] = alternate_request[slice] && request == 4'd0;
      for (int other = 0; other < 4; other++) begin
        if (other < slice && alternate_request[other] && leading[other] >= leading[slice]) begin
          alternate_grant[slice] = 1'b0;
        end
        if (other > slice && alternate_request[other] && leading[other] > leading[slice]) begin
          alternate_grant[slice] = 1'b0;
        end
      end
    end
  end

  // BANK PORT
  always_comb begin
    bank_address = '0;
    tag_selected = '0;
    winner = '0;
    alternate_winner = '0;
    for (int slice = 0; slice < 4; slice++) begin
      bank_address = bank_address | (head_address[slice] & {9{grant[slice]}})
                                  | (alternate_address[slice] & {9{alternate_grant[slice]}});
      tag_selected = tag_selected | (head_tag[slice] & {9{grant[slice]}})
                                  | (alternate_tag[slice] & {9{alternate_grant[slice]}});
      winner = winner | (2'(slice) & {2{grant[slice]}});
      alternate_winner = alternate_winner | (2'(slice) & {2{alternate_grant[slice]}});
    end
  end

  assign bank_read = |request || |alternate_request;

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_read;
      if (request != 4'd0) begin
        rotation <= winner + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= winner | alternate_winner;
    read_tag <= tag_selected;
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
  one_grant: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (grant & (grant - 4'd1)) == 4'd0);
  grant_when_asked: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (request != 4'd0) == (grant != 4'd0));
  one_alternate: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (alternate_grant & (alternate_grant - 4'd1)) == 4'd0);
  alternate_when_idle: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed)
    (alternate_grant != 4'd0) == (request == 4'd0 && alternate_request != 4'd0));

endmodule
