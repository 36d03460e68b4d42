// Request queue of one slice, with its head always in the first entry.
module rsw_request_queue (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       push,
  input  logic [2:0] push_target,     // physical band and bank
  input  logic [8:0] push_address,
  input  logic [8:0] push_tag,
  input  logic [2:0] push_urgency,
  input  logic       pop,             // head granted in this cycle
  input  logic       pop_alternate,   // alternate granted in this cycle
  output logic       head_valid,
  output logic [2:0] head_target,
  output logic [8:0] head_address,
  output logic [8:0] head_tag,
  output logic [3:0] head_priority,   // aged head above every urgency
  output logic       alternate_valid,
  output logic [2:0] alternate_target,
  output logic [8:0] alternate_address,
  output logic [8:0] alternate_tag,
  output logic       credit
);

  localparam int DEPTH = 6;
  localparam int WIDTH = 24;

  logic [DEPTH-1:0] valid;
  logic [DEPTH-1:0] alternate;
  logic [DEPTH-1:0] shift;
  logic [DEPTH-1:0] valid_shifted;
  logic [DEPTH-1:0] valid_next;
  logic [DEPTH-1:0] load;
  logic [WIDTH-1:0] entry [DEPTH];
  logic [WIDTH-1:0] entry_next [DEPTH];
  logic [WIDTH-1:0] push_entry;
  logic [2:0]       urgency_tail;
  logic [2:0]       urgency_all;
  logic [2:0]       urgency_next;
  logic             aged_next;

  assign push_entry = {push_urgency, push_tag, push_address, push_target};  // [23:21] [20:12] [11:3] [2:0]

  // ALTERNATE
  // The alternate is the oldest entry behind the head that targets another bank.
  // A bank that no head asks for may grant it, and the entries above it close up.
  always_comb begin
    alternate = '0;
    for (int index = DEPTH - 1; index > 0; index--) begin
      if (valid[index] && entry[index][2:0] != entry[0][2:0]) begin
        alternate = '0;
        alternate[index] = 1'b1;
      end
    end
  end

  always_comb begin
    alternate_valid = 1'b0;
    alternate_target = '0;
    alternate_address = '0;
    alternate_tag = '0;
    for (int index = 1; index < DEPTH; index++) begin
      alternate_valid = alternate_valid | alternate[index];
      alternate_target = alternate_target | (entry[index][2:0] & {3{alternate[index]}});
      alternate_address = alternate_address | (entry[index][11:3] & {9{alternate[index]}});
      alternate_tag = alternate_tag | (entry[index][20:12] & {9{alternate[index]}});
    end
  end

  // SHIFT AND LOAD
  // The queue moves down from the granted entry, so the head is always a register
  // and the grant path starts at flops.
  always_comb begin
    shift[0] = pop;
    for (int index = 1; index < DEPTH; index++) begin
      shift[index] = shift[index-1] | (pop_alternate & alternate[index]);
    end
  end

  assign valid_shifted = ({1'b0, valid[DEPTH-1:1]} & shift) | (valid & ~shift);
  assign load = {valid_shifted[DEPTH-2:0], 1'b1} & ~valid_shifted & {DEPTH{push}};
  assign valid_next = valid_shifted | load;

  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic [WIDTH-1:0] entry_shifted;

    if (index == DEPTH - 1) begin : g_last
      assign entry_shifted = entry[index];
    end else begin : g_inner
      assign entry_shifted = shift[index] ? entry[index+1] : entry[index];
    end

    assign entry_next[index] = load[index] ? push_entry : entry_shifted;

    always_ff @(posedge clk) begin
      entry[index] <= entry_next[index];
    end
  end

  // QUEUE PRIORITY
  // The slice competes with the highest urgency anywhere in its queue, and a
  // head that lost a grant outranks every urgency until it is served. Both
  // maxima come from registers, so the late pop only picks one of them. A granted
  // alternate may leave its urgency counted for one more cycle.
  always_comb begin
    urgency_tail = push ? push_urgency : 3'd0;
    for (int index = 1; index < DEPTH; index++) begin
      if (valid[index] && entry[index][23:21] > urgency_tail) begin
        urgency_tail = entry[index][23:21];
      end
    end
    urgency_all = urgency_tail;
    if (valid[0] && entry[0][23:21] > urgency_tail) begin
      urgency_all = entry[0][23:21];
    end
  end

  assign urgency_next = pop ? urgency_tail : urgency_all;
  assign aged_next = head_valid & ~pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= '0;
      head_priority <= '0;
      credit <= 1'b0;
    end else begin
      valid <= valid_next;
      head_priority <= aged_next ? 4'b1000 : {1'b0, urgency_next};
      credit <= pop | pop_alternate;
    end
  end

  // HEAD
  assign head_valid = valid[0];
  assign head_target = entry[0][2:0];
  assign head_address = entry[0][11:3];
  assign head_tag = entry[0][20:12];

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
  queue_overflow: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(push && valid[DEPTH-1]));
  pop_empty: assert property (@(posedge clk) disable iff (!rst_n || !checks_armed) !(pop && !head_valid));

endmodule
