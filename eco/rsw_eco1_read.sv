// Read logic of the band write-pointer registers, placed ahead of the top registers' released read path.
module rsw_eco1_read (
  input  logic             cfg_valid,
  input  logic             cfg_write,
  input  logic [11:0]      cfg_address,
  input  logic [3:0][10:0] write_pointer,   // by physical band
  input  logic [3:0]       band_live,
  input  logic [3:0]       band_filled,
  input  logic [10:0]      pointer_before,  // released D of cfg_rdata[10:0]
  input  logic             live_before,     // released D of cfg_rdata[16]
  input  logic             filled_before,   // released D of cfg_rdata[17]
  output logic [10:0]      pointer_after,
  output logic             live_after,
  output logic             filled_after
);

  logic        read_access;
  logic        read_id;
  logic        read_pointer;
  logic [10:0] pointer;
  logic        live;
  logic        filled;

  // DECODE
  assign read_access = cfg_valid && !cfg_write;
  assign read_id = read_access && cfg_address == 12'h000;
  assign read_pointer = read_access && cfg_address[11:2] == 10'h001;

  assign pointer = write_pointer[cfg_address[1:0]];
  assign live = band_live[cfg_address[1:0]];
  assign filled = band_filled[cfg_address[1:0]];

  // MERGE
  // The released path reads 0 at 0x004 to 0x007, so the new fields are ORed in.
  // At ID it reads version 0x01, whose two low bits are turned into 0x02.
  assign pointer_after[0] = !read_id && (pointer_before[0] || (read_pointer && pointer[0]));
  assign pointer_after[1] = pointer_before[1] || read_id || (read_pointer && pointer[1]);
  assign pointer_after[10:2] = pointer_before[10:2] | ({9{read_pointer}} & pointer[10:2]);
  assign live_after = live_before || (read_pointer && live);
  assign filled_after = filled_before || (read_pointer && filled);

endmodule
