include = "signoff/rsw_slice_revc.limits.toml"
design = "designs/rsw_slice_revc.json"

# The trial's placed slice. The frozen check, the goals and the faults of the
# release come with the closure (Downhaul-RSW plan, Revision C).
[files]
synth = "build/rsw_slice_revc/synth/rsw_slice.v"
def = "build/rsw_slice_revc/4_place.def"

[[mode]]
name = "func"
sdc = ["constraints/rsw_slice_revc.func.sdc"]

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

# Port budgets of the slice at 7.5 ns, derived from the top's in the plan
# (Revision C, Slice ports)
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
input_ns = [0.0, 4.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = "fetch_word_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "band_wptr_*"
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 5.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 5.9]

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
