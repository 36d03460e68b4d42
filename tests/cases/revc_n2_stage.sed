# the head loads into the register that the last transfer emptied
/^  assign loaded = load ? outgoing_write : 2'b00;$/{
i\
  logic emptied;\
\
  always_ff @(posedge clk or negedge rst_n) begin\
    if (!rst_n) emptied <= 1'b0;\
    else if (pool_valid && pool_ready) emptied <= select;\
  end\

s/outgoing_write/2'b01 << emptied/
}
