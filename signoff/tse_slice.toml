# =============================================================================
# tse_slice.toml : sign-off configuration of the slice partition
# =============================================================================

include = "signoff/tse_slice.limits.toml"
design = "designs/tse_slice.json"

[files]
synth = "build/tse_slice/1_synth.v"
def = "build/tse_slice/6_final.def"
gds = "build/tse_slice/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# One constraint file serves both modes. It reads SIGNOFF_MODE for the period
# and the case analysis of scan_en and test_mode.
[[mode]]
name = "func"
sdc = ["constraints/tse_slice.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_slice.sdc"]

# -----------------------------------------------------------------------------
# Port budgets
# -----------------------------------------------------------------------------
# The slice's share of each path to and from the top's registers, as the slice
# constraints give it. Every entry only adds a delay to the locked ports.
[[timing.port]]
name = "line_*"
modes = ["func", "shift"]
input_ns = [0.0, 0.45]

[[timing.port]]
name = "dsk_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rd_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.55]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "oh_*"
modes = ["func", "shift"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "map_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.6]

[[timing.port]]
name = "cfg_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.6]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "slice_enable"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "test_mode"
modes = ["func", "shift"]
input_ns = [0.02, 0.5]

# -----------------------------------------------------------------------------
# Macros and scan
# -----------------------------------------------------------------------------
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement"

# -----------------------------------------------------------------------------
# Structure
# -----------------------------------------------------------------------------
[[allow]]
what = "unread_input"
names = ["cfg_wdata", "test_mode"]
reason = "the slice's registers are narrower than the 32-bit register bus (map entries use bits 15, 10:8 and 4:0, alarm clears bits 4:0), and test_mode has no use inside the slice, whose reset arrives already synchronized from the top"
