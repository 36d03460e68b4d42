// Bank grant that picks one slice's queue head for a ring bank each cycle.
module rsw_bank_grant (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      request,        // slice heads that target this bank
  input  logic [3:0][3:0] head_priority,
  input  logic [3:0][8:0] head_address,
  input  logic [3:0][8:0] head_tag,
  output logic [3:0]      grant,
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

  // BANK PORT
  always_comb begin
    bank_address = '0;
    tag_selected = '0;
    winner = '0;
    for (int slice = 0; slice < 4; slice++) begin
      bank_address = bank_address | (head_address[slice] & {9{grant[slice]}});
      tag_selected = tag_selected | (head_tag[slice] & {9{grant[slice]}});
      winner = winner | (2'(slice) & {2{grant[slice]}});
    end
  end

  assign bank_read = |request;

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation <= '0;
      read_valid <= 1'b0;
    end else begin
      read_valid <= bank_read;
      if (bank_read) begin
        rotation <= winner + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_slice <= winner;
    read_tag <= tag_selected;
  end

  // CHECKS
  one_grant: assert property (@(posedge clk) disable iff (!rst_n) (grant & (grant - 4'd1)) == 4'd0);
  grant_when_asked: assert property (@(posedge clk) disable iff (!rst_n) (request != 4'd0) == (grant != 4'd0));

endmodule
