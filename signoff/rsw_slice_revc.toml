include = "signoff/rsw_slice_revc.limits.toml"
design = "designs/rsw_slice_revc.json"

[files]
synth = "build/rsw_slice_revc/synth/rsw_slice.v"
def = "build/rsw_slice_revc/7_finish.def"
gds = "build/rsw_slice_revc/7_finish.gds"

# Release 2.1's routed slice. Revision C is laid out again, and the top places its
# four copies where release 2.1's stood.
[frozen]
start = "build/rsw_slice_revb1/7_finish.def"
keep = ["ports", "outline"]
reason = "revision C is a drop-in for release 2.1, so the slice keeps its ports and outline; its pins may move where a path at 7.5 ns needs it (Downhaul-RSW plan, Revision C)"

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
input_ns = [0.0, 5.9]

[[timing.port]]
name = "pool_*"
modes = ["func"]
output_ns = [0.0, 6.0]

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

# Faults of the bench at 7.5 ns, each planted in the patched copy: a picker that
# takes the lowest ready context, or favours context 0 or 5 whenever it is ready,
# and an arbiter that loses the alternate at one bank or at all
# (Downhaul-RSW verification, Revision C bench)

[[fault]]
name = "picker_lowest_first"
build = "sed -i '/assign candidates/s/(upper_request != .0) ? upper_request : request/request/' build/downhaul_rsw_revc/src/rtl/slice/rsw_round_robin.sv"
fails = "bench"

[[fault]]
name = "picker_favours_context_0"
build = "sed -i \"s/\\.request(ready),/.request(ready[0] ? CONTEXTS'(1) : ready),/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_picker.sv"
fails = "bench"

[[fault]]
name = "picker_favours_context_5"
build = "sed -i \"s/\\.request(ready),/.request(ready[CONTEXTS-1] ? CONTEXTS'(1) << (CONTEXTS-1) : ready),/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_picker.sv"
fails = "bench"

[[fault]]
name = "alternate_lost_l2_bank0"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& bank != 2;/' build/downhaul_rsw_revc/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

[[fault]]
name = "alternate_lost_l1_bank0_slice0"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& (bank != 0 || slice != 0);/' build/downhaul_rsw_revc/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

[[fault]]
name = "alternate_none"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& 1'\\''b0;/' build/downhaul_rsw_revc/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

# Faults of the output stage, each planted in revision C's patched copy: a credit
# returned at the transfer, one cycle early; a select that never advances; a
# credit never returned; and the stage of review finding N2, whose head loads the
# register that the last transfer emptied. The first and third are seen only by
# the stage's credit assertions, which fail the bench's runs (Downhaul-RSW
# verification, Revision C output stage).

[[fault]]
name = "output_credit_at_transfer"
build = "sed -i \"s/credit <= moved ? credit_kept + 4'd1 : credit_kept;/credit <= pool_valid \\\\&\\\\& pool_ready ? credit_kept + 4'd1 : credit_kept;/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_select_stuck"
build = "sed -i 's/select <= pool_ready ? select ^ pool_valid : select;/select <= select;/' build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_credit_never_returned"
build = "sed -i \"s/credit <= moved ? credit_kept + 4'd1 : credit_kept;/credit <= credit_kept;/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_stage_n2"
build = "sed -i \"s/assign loaded = load ? outgoing_write : 2'b00;/assign loaded = load ? 2'b01 << !select : 2'b00;/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

# The stage's remaining assertions on a fault each: a head that loads whether or
# not a register is free (a third sample in the stage), an offer withdrawn while
# ready is low, and an eleventh credit (eleven samples held)

[[fault]]
name = "output_load_unguarded"
build = "sed -i \"s/assign load = head_occupied \\\\&\\\\& .*/assign load = head_occupied;/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_offer_withdrawn"
build = "sed -i 's/pool_valid <= pool_ready ? valid_if_ready : valid_if_held;/pool_valid <= valid_if_ready;/' build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_eleven_credits"
build = "sed -i \"s/localparam logic \\\\[3:0\\\\] CREDITS = 4'd10;/localparam logic [3:0] CREDITS = 4'd11;/\" build/downhaul_rsw_revc/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"
