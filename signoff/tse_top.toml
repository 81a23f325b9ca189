# =============================================================================
# tse_top.toml : sign-off configuration of the top level
# =============================================================================

# The drop sources are the bump pattern, which the top's floorplan writes from
# its M9 straps, so this configuration reads only after that stage.
include = ["signoff/tse_top.limits.toml", "build/tse_top/power_sources.toml"]
design = "designs/tse_top.json"

# The timing audit traces each of the top's data inputs with a search of its
# own. In run 025 both modes' audits needed 95 to 105 minutes each, past the
# hour that the default time-outs give, and they run side by side in a whole
# run. Eight times the time-outs give them 160 minutes and keep make signoff
# within about four hours on the machine of that run.
patience = 8

# clk_cfg is divided from clk_core outside the block and edge-aligned with it.
related_clocks = [["clk_core", "clk_cfg"]]

[files]
synth = "build/tse_top/1_synth.v"
def = "build/tse_top/6_final.def"
gds = "build/tse_top/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------
# The top's constraints read SIGNOFF_MODE for the periods and the case analysis
# of scan_en and test_mode, as the slice's do.
[[mode]]
name = "func"
sdc = ["constraints/tse_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tse_top.sdc"]

# -----------------------------------------------------------------------------
# Hardened slice and macros
# -----------------------------------------------------------------------------
[[macro]]
name = "tse_slice"
lef = "build/tse_slice/tse_slice.lef"
gds = "build/tse_slice/6_final.gds"
lib = { slow = "build/tse_slice/tse_slice_slow.lib", typical = "build/tse_slice/tse_slice_typical.lib", fast = "build/tse_slice/tse_slice_fast.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

# -----------------------------------------------------------------------------
# Resets and scan
# -----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "both resets are asserted asynchronously and released through the reset synchronizer wrappers"

# Shift mode only shifts the chains and is not searched, so the reset bypass
# of test_mode needs no entry of its own.

[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan_in carries data in shift mode only; in functional mode scan_en holds every scan mux of the slices on its functional input, so nothing from scan_in is captured"

[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the interface specification ignores the AXI4-Lite protection bits, which the ports carry for the bus's completeness"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops after the floorplan, and the chains are stitched by location after global placement"
