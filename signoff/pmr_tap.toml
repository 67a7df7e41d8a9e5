include = "signoff/pmr_tap.limits.toml"
design = "designs/pmr_tap.json"

# the specification's transition limit on data nets, which the SDC sets
[timing]
max_slew_ns = 0.87

[files]
synth = "build/pmr_tap/synth.v"
odb = "build/pmr_tap/final.odb"
gds = "build/pmr_tap/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pmr_tap.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/pmr_tap.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# The flow swaps every flop but the reset synchronizers for a scan flop and stitches the
# chains by location, so the RTL's scan outputs are tied low.
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the layout flow"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# partition budgets, derived in the floorplan document from the top's budgets
[[timing.port]]
name = ["pix_in_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 4.35]
output_ns = [0.0, 4.35]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10

# the message carries the whole 32-line position, and the partition reads only its
# top bit, which selects accumulation or readout
[[allow]]
what = "unread_input"
names = ["trk_msg_position[0]", "trk_msg_position[1]", "trk_msg_position[2]", "trk_msg_position[3]"]
reason = "the partition needs only the half of the 32-line period, bit 4"

# The top's synchronized reset is registered again in the partition's own two-flop
# synchronizer. In shift mode test_mode bypasses it, and the reset is a timed input.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.stage_first"]
modes = ["func"]
reason = "asynchronous reset into the partition's reset synchronizer"

# coefficient accesses at the partition's own ports, back to back, which the top never issues
[[extra_bench]]
top = "tap_tb"
files = ["tb/tap_tb.sv"]
plusargs = ["+test=coefficients"]
