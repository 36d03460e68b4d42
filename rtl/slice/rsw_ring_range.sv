// Range checks of a context's words against its band's write pointer.
module rsw_ring_range (
  input  logic [10:0] write_pointer,
  input  logic        filled,
  input  logic [10:0] first_word,
  input  logic [10:0] request_word,
  output logic        first_overrun,
  output logic [2:0]  urgency,
  output logic        request_readable,
  output logic        request_far
);

  localparam logic [10:0] GUARD_LIMIT = 11'd1008;
  localparam logic [10:0] AHEAD_LIMIT = 11'd2043;
  localparam logic [10:0] FAR_LIMIT = 11'd6;        // one more than the longest move of a request word

  logic [10:0] first_distance;
  logic [10:0] request_distance;
  logic        first_readable;
  logic        first_ahead;

  // FIRST TAP WORD
  // Before the band is filled only words written since its reset are readable
  assign first_distance = write_pointer - first_word;
  assign first_readable = first_distance != 11'd0 && first_distance <= GUARD_LIMIT && (filled || first_distance <= write_pointer);
  assign first_ahead = first_distance == 11'd0 || first_distance >= AHEAD_LIMIT;
  assign first_overrun = !first_readable && !first_ahead;
  assign urgency = first_distance[9:7];

  // NEXT REQUESTED WORD
  assign request_distance = write_pointer - request_word;
  assign request_readable = request_distance != 11'd0 && request_distance <= GUARD_LIMIT && (filled || request_distance <= write_pointer);
  assign request_far = request_readable && request_distance >= FAR_LIMIT;

endmodule
