// Top registers: identity, band routing and band status.
module rsw_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        cfg_valid,
  input  logic        cfg_write,
  input  logic [11:0] cfg_address,
  input  logic [31:0] cfg_wdata,
  output logic [31:0] cfg_rdata,
  input  logic [3:0]  band_live,
  input  logic [3:0]  band_filled,
  input  logic [3:0]  band_down,
  output logic [31:0] band_route
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_BAND_ROUTE = 12'h001;
  localparam logic [11:0] ADDRESS_BAND_STATUS = 12'h002;
  localparam logic [31:0] IDENTITY = 32'h5253_5701;
  localparam logic [31:0] ROUTE_RESET = 32'hE4E4_E4E4;

  logic [3:0]  band_was_reset;
  logic        write_route;
  logic        write_status;
  logic        read_access;
  logic [31:0] read_value;

  assign write_route = cfg_valid && cfg_write && cfg_address == ADDRESS_BAND_ROUTE;
  assign write_status = cfg_valid && cfg_write && cfg_address == ADDRESS_BAND_STATUS;
  assign read_access = cfg_valid && !cfg_write;

  // WRITES
  // A band going down in the cycle of a clearing write stays flagged.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_route <= ROUTE_RESET;
      band_was_reset <= '0;
    end else begin
      if (write_route) begin
        band_route <= cfg_wdata;
      end
      for (int band = 0; band < 4; band++) begin
        if (band_down[band]) begin
          band_was_reset[band] <= 1'b1;
        end else if (write_status && cfg_wdata[8+band]) begin
          band_was_reset[band] <= 1'b0;
        end
      end
    end
  end

  // READS
  always_comb begin
    case (cfg_address)
      ADDRESS_ID:          read_value = IDENTITY;
      ADDRESS_BAND_ROUTE:  read_value = band_route;
      ADDRESS_BAND_STATUS: read_value = {20'd0, band_was_reset, band_filled, band_live};
      default:             read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= '0;
    end else if (read_access) begin
      cfg_rdata <= read_value;
    end
  end

endmodule
