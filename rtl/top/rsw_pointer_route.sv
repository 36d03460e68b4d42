// Pointer route that hands one slice the write pointers of its four logical bands.
module rsw_pointer_route (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [7:0]       route,           // logical band k reads physical band route[2k+1:2k]
  input  logic [3:0][10:0] write_pointer,   // by physical band
  input  logic [3:0]       live,
  input  logic [3:0]       filled,
  output logic [43:0]      band_wptr_value,
  output logic [3:0]       band_wptr_live,
  output logic [3:0]       band_wptr_filled
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_wptr_value <= '0;
      band_wptr_live <= '0;
      band_wptr_filled <= '0;
    end else begin
      for (int band = 0; band < 4; band++) begin
        band_wptr_value[11*band +: 11] <= write_pointer[route[2*band +: 2]];
        band_wptr_live[band] <= live[route[2*band +: 2]];
        band_wptr_filled[band] <= filled[route[2*band +: 2]];
      end
    end
  end

endmodule
