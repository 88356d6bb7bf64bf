include = "signoff/shg_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/shg_top/synth/synth.v"
def = "build/shg_top/final/shg_top.def"
gds = "build/shg_top/final/shg_top.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "shg_partition"
lef = "build/shg_partition/views/shg_partition.lef"
gds = "build/shg_partition/final/shg_partition.gds"
lib = { slow = "build/shg_partition/views/shg_partition_slow.lib", typical = "build/shg_partition/views/shg_partition_typ.lib", fast = "build/shg_partition/views/shg_partition_fast.lib" }
report = "build/signoff/shg_partition/report.json"

# transition limit on every pin, which the constraints set, derived in the
# specification (section Transition limits)
[timing]
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/shg_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shg_top.shift.sdc"]

# scan and control pins beside the event port, budgets of the specification, section Sizes and margins
[[timing.port]]
name = "*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clock-domain crossings, as the specification, section Resets, describes them
[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset.u_core_reset.u_sync.q", "u_reset.u_core_reset.u_sync.stage"]
modes = ["func"]
reason = "the core reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_rdo_n"]
to = ["u_reset.u_rdo_reset.u_sync.q", "u_reset.u_rdo_reset.u_sync.stage"]
modes = ["func"]
reason = "the readout reset pin, asserted asynchronously and released through its own two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_reset.core_running", "u_reset.core_stop_flag", "u_reset.rdo_running", "u_reset.rdo_stop_flag"]
modes = ["func"]
reason = "the carry queue's stop and clear handshake: each side's reset and stopped states, registered in their own clock, cross through two-flop synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_queue_read.read_gray", "u_queue_write.write_gray"]
reason = "Gray-coded pointers of the carry queue, one bit changing a step, through two-flop synchronizers"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
