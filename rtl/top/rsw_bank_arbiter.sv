// Bank arbiter that queues the slices' word requests and grants the eight ring banks.
module rsw_bank_arbiter (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [31:0]      band_route,
  input  logic [3:0]       request_valid,
  input  logic [3:0][1:0]  request_band,     // logical band
  input  logic [3:0][10:0] request_word,
  input  logic [3:0][8:0]  request_tag,
  input  logic [3:0][2:0]  request_urgency,
  output logic [3:0]       request_credit,
  output logic [7:0]       bank_read,        // bank 2b+k is bank k of physical band b
  output logic [7:0][8:0]  bank_address,
  output logic [7:0]       read_valid,
  output logic [7:0][1:0]  read_slice,
  output logic [7:0][8:0]  read_tag
);

  logic [3:0][2:0] push_target;
  logic [3:0]      head_valid;
  logic [3:0][2:0] head_target;
  logic [3:0][8:0] head_address;
  logic [3:0][8:0] head_tag;
  logic [3:0][3:0] head_priority;
  logic [3:0]      pop;
  logic [3:0]      alternate_valid;
  logic [3:0][2:0] alternate_target;
  logic [3:0][8:0] alternate_address;
  logic [3:0][8:0] alternate_tag;
  logic [3:0]      pop_alternate;
  logic [7:0][3:0] bank_request;
  logic [7:0][3:0] bank_grant;
  logic [7:0][3:0] alternate_request;
  logic [7:0][3:0] alternate_grant;

  // SLICE QUEUES
  // The logical band is routed to its physical band as the request is queued.
  for (genvar slice = 0; slice < 4; slice++) begin : g_queue
    assign push_target[slice] = {band_route[8*slice + 2*request_band[slice] +: 2], request_word[slice][0]};

    rsw_request_queue u_queue (
      .clk          (clk),
      .rst_n        (rst_n),
      .push         (request_valid[slice]),
      .push_target  (push_target[slice]),
      .push_address (request_word[slice][9:1]),
      .push_tag     (request_tag[slice]),
      .push_urgency (request_urgency[slice]),
      .pop              (pop[slice]),
      .pop_alternate    (pop_alternate[slice]),
      .head_valid       (head_valid[slice]),
      .head_target      (head_target[slice]),
      .head_address     (head_address[slice]),
      .head_tag         (head_tag[slice]),
      .head_priority    (head_priority[slice]),
      .alternate_valid  (alternate_valid[slice]),
      .alternate_target (alternate_target[slice]),
      .alternate_address(alternate_address[slice]),
      .alternate_tag    (alternate_tag[slice]),
      .credit           (request_credit[slice])
    );
  end

  // BANK GRANTS
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    // A slice whose head lost at its own bank offers its alternate here.
    for (genvar slice = 0; slice < 4; slice++) begin : g_request
      assign bank_request[bank][slice] = head_valid[slice] && head_target[slice] == 3'(bank);
      assign alternate_request[bank][slice] = alternate_valid[slice] && alternate_target[slice] == 3'(bank)
                                           && !pop[slice];
    end

    rsw_bank_grant u_grant (
      .clk              (clk),
      .rst_n            (rst_n),
      .request          (bank_request[bank]),
      .head_priority    (head_priority),
      .head_address     (head_address),
      .head_tag         (head_tag),
      .alternate_request(alternate_request[bank]),
      .alternate_address(alternate_address),
      .alternate_tag    (alternate_tag),
      .grant            (bank_grant[bank]),
      .alternate_grant  (alternate_grant[bank]),
      .bank_read        (bank_read[bank]),
      .bank_address     (bank_address[bank]),
      .read_valid       (read_valid[bank]),
      .read_slice       (read_slice[bank]),
      .read_tag         (read_tag[bank])
    );
  end

  // DEQUEUE
  always_comb begin
    pop = '0;
    pop_alternate = '0;
    for (int bank = 0; bank < 8; bank++) begin
      pop = pop | bank_grant[bank];
      pop_alternate = pop_alternate | alternate_grant[bank];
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
  for (genvar slice = 0; slice < 4; slice++) begin : g_check
    logic [7:0] granted_banks;

    for (genvar bank = 0; bank < 8; bank++) begin : g_bit
      assign granted_banks[bank] = bank_grant[bank][slice] | alternate_grant[bank][slice];
    end

    one_bank_per_slice: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) (granted_banks & (granted_banks - 8'd1)) == 8'd0);
  end

endmodule
