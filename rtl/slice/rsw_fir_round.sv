// Adds the two half sums of the filter, rounds by 32 and limits the result to a signed byte.
module rsw_fir_round (
  input  logic [1:0][13:0] halves,
  output logic [7:0]       sample
);

  logic [9:0] scaled;

  // The full sum lies within -8128 and 8192, so fifteen bits never wrap
  assign scaled = 10'(($signed(15'($signed(halves[0]))) + $signed(15'($signed(halves[1]))) + 15'sd16) >>> 5);

  always_comb begin
    if (!scaled[9] && scaled[8:7] != 2'b00) begin
      sample = 8'h7F;
    end else if (scaled[9] && scaled[8:7] != 2'b11) begin
      sample = 8'h80;
    end else begin
      sample = scaled[7:0];
    end
  end

endmodule
