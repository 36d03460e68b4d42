// Band packer that collects four samples into a ring word on the sample clock.
module rsw_band_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [7:0]  sample,
  output logic [1:0]  bank_write,    // bank 0 takes even words, bank 1 odd words
  output logic [8:0]  bank_address,
  output logic [31:0] bank_data,
  output logic [10:0] write_pointer_gray,
  output logic        running,            // out of reset, for the core clock
  output logic        filled              // 1008 words written since reset, for the core clock
);

  localparam logic [10:0] FILL_WORDS = 11'd1008;

  logic [3:0]  lane_select;
  logic [3:0]  lane_clock;
  logic        write_done;
  logic [10:0] write_pointer;
  logic [10:0] write_pointer_next;
  logic        fill_reached;

  // LANE SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_select <= 4'b0001;
    end else begin
      lane_select <= {lane_select[2:0], lane_select[3]};
    end
  end

  // WORD LANES
  // Lane 0 keeps loading while the packer is in reset, which is harmless because
  // nothing is written until three lanes later.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [7:0] lane_data;

    rsw_clock_gate u_lane_gate (
      .clk        (clk),
      .enable     (lane_select[lane]),
      .test_enable(scan_en),
      .gated_clk  (lane_clock[lane])
    );

    always_ff @(posedge lane_clock[lane]) begin
      lane_data <= sample;
    end

    assign bank_data[8*lane +: 8] = lane_data;
  end

  // BAND FILLED
  // The flag trails the pointer by two cycles, so that in the core clock the
  // pointer that reached 1008 is always seen before the flag.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_reached <= 1'b0;
      filled <= 1'b0;
    end else begin
      fill_reached <= fill_reached | (write_pointer == FILL_WORDS);
      filled <= fill_reached;
    end
  end

  // BANK WRITE
  // The word is written on the edge after lane 3 loads, and the pointer moves one
  // edge later so that the address is steady at the write and the published
  // pointer counts only completed words.
  assign write_pointer_next = write_pointer + 11'd1;
  assign bank_address = write_pointer[9:1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      bank_write <= 2'b00;
      write_done <= 1'b0;
      write_pointer <= '0;
      write_pointer_gray <= '0;
    end else begin
      running <= 1'b1;
      bank_write[0] <= lane_select[3] & ~write_pointer[0];
      bank_write[1] <= lane_select[3] & write_pointer[0];
      write_done <= |bank_write;
      if (write_done) begin
        write_pointer <= write_pointer_next;
        write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
      end
    end
  end

endmodule
