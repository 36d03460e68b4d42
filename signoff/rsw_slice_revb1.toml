include = "signoff/rsw_slice_revb1.limits.toml"
design = "designs/rsw_slice_revb1.json"

# Revision B1's netlist is compared with its patched RTL as synthesized.
[files]
synth = "build/rsw_slice_revb1/synth/rsw_slice.v"
def = "build/rsw_slice_revb1/7_finish.def"
gds = "build/rsw_slice_revb1/7_finish.gds"

# Revision B's routed slice. The masks from Metal4 up are held but for one net:
# the output of Q's bit 0 at stage 4 loses its loads, and the change routes it
# again on Metal1 to Metal3, so its one Metal4 segment and Via3 cut go (plan,
# Revision B1, Masks).
[frozen]
start = "build/rsw_slice_revb/7_finish.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline"]
layers = ["Metal4", "Via3", "Metal5", "Via4", "TopMetal1", "TopVia1", "TopMetal2", "TopVia2"]
except = ["u_fir.s4_q[0]"]
reason = "revision B1 is a metal-only change of revision B: every cell keeps its master and place, and the masks from Metal4 up are held, except the wires of the one rerouted net that reached Metal4, which are removed and not replaced"

# Targets of the change, derived in the plan (Revision B1, Nets)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 44

[[mode]]
name = "func"
sdc = ["constraints/rsw_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rsw_slice.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/rsw_slice_revb.capture.sdc"]

# The kit's SRAM library, not the flow platform's copy, whose DOUT capacitance limit is
# written in farads in a library of picofarads.
[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_64x64_c2_bm_bist.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib" }

# The ring banks stand only in the top's testbench, which tests the slice in place.
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# Port budgets of the slice, derived from the top's in the flow notes
[[timing.port]]
name = "pool_ready"
modes = ["func"]
input_ns = [0.0, 5.8]

[[timing.port]]
name = "pool_*"
modes = ["func"]
output_ns = [0.0, 5.8]

[[timing.port]]
name = "fetch_req_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "fetch_word_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "band_wptr_*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flip-flops become scan cells and the chains are stitched in the layout flow"

[[allow]]
what = "unread_input"
names = ["fetch_word_tag[0]"]
reason = "the returned generation bit is read only by an assertion, since the slot state decides whether a word is dropped"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
modes = ["func"]
reason = "asynchronous core reset, released through the slice's reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizer is bypassed and the tester drives the reset on scan_clk"

# Faults of revision B1's change, each planted in the patched copy: the limit or
# the identity put back, and the likely slips of each changed line

[[fault]]
name = "revb1_limit_128"
build = "sed -i 's/(limited_i)/(s4_i)/; s/(limited_q)/(s4_q)/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_id_02"
build = "sed -i 's/5253_5703/5253_5702/' build/downhaul_rsw_revb1/src/rtl/top/rsw_top_regs.sv"
fails = "bench"

[[fault]]
name = "revb1_id_07"
build = "sed -i 's/5253_5703/5253_5707/' build/downhaul_rsw_revb1/src/rtl/top/rsw_top_regs.sv"
fails = "bench"

[[fault]]
name = "revb1_i_unlimited"
build = "sed -i 's/(limited_i)/(s4_i)/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_q_unlimited"
build = "sed -i 's/(limited_q)/(s4_q)/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_i_bit0_low"
build = "sed -i '/assign limited_i/s/s4_i.0. | (s4_i.7:1. == 7\\(.\\)b1000000)/1\\1b0/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_i_bit0_high"
build = "sed -i '/assign limited_i/s/s4_i.0. | (s4_i.7:1. == 7\\(.\\)b1000000)/1\\1b1/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_i_compare_inverted"
build = "sed -i '/assign limited_i/s/== 7/!= 7/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_i_constant_0111111"
build = "sed -i '/assign limited_i/s/b1000000/b0111111/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_q_bit0_high"
build = "sed -i '/assign limited_q/s/s4_q.0. | (s4_q.7:1. == 7\\(.\\)b1000000)/1\\1b1/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_q_compare_inverted"
build = "sed -i '/assign limited_q/s/== 7/!= 7/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"

[[fault]]
name = "revb1_q_constant_1000001"
build = "sed -i '/assign limited_q/s/b1000000/b1000001/' build/downhaul_rsw_revb1/src/rtl/slice/rsw_slice.sv"
fails = "bench"
