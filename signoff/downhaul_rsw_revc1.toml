include = "signoff/downhaul_rsw_revc.limits.toml"
design = "designs/downhaul_rsw_revc1.json"
patience = 4

[vars]
slice = "build/rsw_slice_revc"   # the slice's views; -D slice=... for another build

[files]
synth = "build/downhaul_rsw_revc1/synth/downhaul_rsw.v"
def = "build/downhaul_rsw_revc1/7_finish.def"
gds = "build/downhaul_rsw_revc1/7_finish.gds"

# Release 2.1's routed top
[frozen]
start = "build/downhaul_rsw_revb1/7_finish.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "revision C is a drop-in for release 2.1: the chip's integration keeps the top's ports, pin shapes, pin order and outline (Downhaul-RSW plan, Revision C)"

# The extra rules take over an hour on a die of this size, with the slices flat.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/downhaul_rsw_revc1.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/downhaul_rsw.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/downhaul_rsw.capture.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "rsw_slice"
lef = "$slice/rsw_slice.lef"
gds = "$slice/7_finish.gds"
lib = { slow = "$slice/rsw_slice_slow.lib", typical = "$slice/rsw_slice_typ.lib", fast = "$slice/rsw_slice_fast.lib" }

# Functional-mode budgets of the scan ports, which the specification leaves free
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.0]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches where chains 0 and 1 change functional clock domain, open while the launching clock is low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops become scan cells, and the chains and lockup latches are added in the layout flow"

[[crossing]]
scheme = "other"
from = ["rst_core_n"]
to = ["u_slice0.rst_core_n", "u_slice1.rst_core_n", "u_slice2.rst_core_n", "u_slice3.rst_core_n"]
modes = ["func"]
reason = "each slice releases the core reset through its own reset synchronizer, judged in the slice's run"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge", "u_bridge.request", "u_packer_e6.filled", "u_packer_e6.write_pointer_gray", "u_packer_l1.filled", "u_packer_l1.write_pointer_gray", "u_packer_l2.filled", "u_packer_l2.write_pointer_gray", "u_packer_l5.filled", "u_packer_l5.write_pointer_gray"]
reason = "the bridge's request and acknowledge toggles, and each band's Gray write pointer and filled flag, into two-flop synchronizers"

[[crossing]]
scheme = "reset"
from = ["u_bridge.core_alive", "u_bridge.ring_alive", "u_packer_e6.running", "u_packer_l1.running", "u_packer_l2.running", "u_packer_l5.running"]
reason = "each domain's reset reaches the other domain as a flag through a reset synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_write", "u_bridge.held_wdata"]
to = ["u_bridge.cfg_address", "u_bridge.cfg_valid", "u_bridge.unit_selected", "u_bridge.cfg_write", "u_bridge.cfg_wdata"]
reason = "the ring side holds the access steady while its request toggle crosses, and the synchronized toggle loads it in clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.read_data"]
to = ["u_ring_node.out_data"]
reason = "the read value is steady from a cycle before the acknowledge toggles, and the synchronized acknowledge selects it in clk_ring"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["shift", "capture"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives the resets on scan_clk"

# Faults of the bench at 7.5 ns, each planted in the patched copy: a picker that
# takes the lowest ready context, or favours context 0 or 5 whenever it is ready,
# and an arbiter that loses the alternate at one bank or at all
# (Downhaul-RSW verification, Revision C bench)

[[fault]]
name = "picker_lowest_first"
build = "sed -i '/assign candidates/s/(upper_request != .0) ? upper_request : request/request/' build/downhaul_rsw_revc1/src/rtl/slice/rsw_round_robin.sv"
fails = "bench"

[[fault]]
name = "picker_favours_context_0"
build = "sed -i \"s/\\.request(ready),/.request(ready[0] ? CONTEXTS'(1) : ready),/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_picker.sv"
fails = "bench"

[[fault]]
name = "picker_favours_context_5"
build = "sed -i \"s/\\.request(ready),/.request(ready[CONTEXTS-1] ? CONTEXTS'(1) << (CONTEXTS-1) : ready),/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_picker.sv"
fails = "bench"

[[fault]]
name = "alternate_lost_l2_bank0"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& bank != 2;/' build/downhaul_rsw_revc1/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

[[fault]]
name = "alternate_lost_l1_bank0_slice0"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& (bank != 0 || slice != 0);/' build/downhaul_rsw_revc1/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

[[fault]]
name = "alternate_none"
build = "sed -i 's/&& !pop\\[slice\\];/\\&\\& !pop[slice] \\&\\& 1'\\''b0;/' build/downhaul_rsw_revc1/src/rtl/top/rsw_bank_arbiter.sv"
fails = "bench"

# Faults of the output stage, each planted in revision C's patched copy: a credit
# returned at the transfer, one cycle early; a select that never advances; a
# credit never returned; and the stage of review finding N2, whose head loads the
# register that the last transfer emptied. The first and third are seen only by
# the stage's credit assertions, which fail the bench's runs (Downhaul-RSW
# verification, Revision C output stage).

[[fault]]
name = "output_credit_at_transfer"
build = "sed -i \"s/credit <= moved ? credit_kept + 4'd1 : credit_kept;/credit <= pool_valid \\\\&\\\\& pool_ready ? credit_kept + 4'd1 : credit_kept;/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_select_stuck"
build = "sed -i 's/select <= pool_ready ? select ^ pool_valid : select;/select <= select;/' build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_credit_never_returned"
build = "sed -i \"s/credit <= moved ? credit_kept + 4'd1 : credit_kept;/credit <= credit_kept;/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_stage_n2"
build = "sed -i \"s/assign loaded = load ? outgoing_write : 2'b00;/assign loaded = load ? 2'b01 << !select : 2'b00;/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

# The stage's remaining assertions on a fault each: a head that loads whether or
# not a register is free (a third sample in the stage), an offer withdrawn while
# ready is low, and an eleventh credit (eleven samples held)

[[fault]]
name = "output_load_unguarded"
build = "sed -i \"s/assign load = head_occupied \\\\&\\\\& .*/assign load = head_occupied;/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_offer_withdrawn"
build = "sed -i 's/pool_valid <= pool_ready ? valid_if_ready : valid_if_held;/pool_valid <= valid_if_ready;/' build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"

[[fault]]
name = "output_eleven_credits"
build = "sed -i \"s/localparam logic \\\\[3:0\\\\] CREDITS = 4'd10;/localparam logic [3:0] CREDITS = 4'd11;/\" build/downhaul_rsw_revc1/src/rtl/slice/rsw_out_fifo.sv"
fails = "bench"
