include = "signoff/downhaul_rsw.limits.toml"
design = "designs/downhaul_rsw.json"
patience = 3

[vars]
slice = "build/rsw_slice"        # the slice's views; -D slice=... for another build

[files]
synth = "build/downhaul_rsw/synth/downhaul_rsw.v"
def = "build/downhaul_rsw/7_finish.def"
gds = "build/downhaul_rsw/7_finish.gds"

[[mode]]
name = "func"
sdc = ["constraints/downhaul_rsw.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/downhaul_rsw.shift.sdc"]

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's flip-flops become scan cells, and the chains and lockup latches are added in the layout flow"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["func"]
reason = "asynchronous resets, each released through the reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_adc_n", "rst_ring_n"]
modes = ["shift"]
reason = "in scan mode the reset synchronizers are bypassed and the tester drives the resets on scan_clk"
