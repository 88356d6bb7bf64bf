include = "signoff/shg_partition.limits.toml"
design = "designs/shg_partition.json"

[files]
synth = "build/shg_partition/synth/synth.v"
def = "build/shg_partition/final/shg_partition.def"
gds = "build/shg_partition/final/shg_partition.gds"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# the top's memories, which the top-level bench around the partition needs
[[macro]]
name = "RM_IHPSG13_1P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# transition limit on every pin, which the constraints set, derived in the
# specification (section Transition limits)
[timing]
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/shg_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shg_partition.shift.sdc"]

# budgets at the partition's edge, derived in the specification, section Sizes and margins
[[timing.port]]
name = "*"
input_ns = [0.0, 3.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "inc_*"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "drain_req"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "dump_req"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "rec_credit"
input_ns = [0.0, 6.0]

[[timing.port]]
name = "scan_in*"
input_ns = [0.0, 4.0]

[[timing.port]]
name = "room"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "drain_ack"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "dump_done"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "rec_*"
output_ns = [0.0, 5.5]

[[timing.port]]
name = "init_done"
output_ns = [0.0, 5.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and the chains stitched by the layout flow"
