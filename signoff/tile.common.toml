# ============================================================================
# tile.common.toml
# Tile sign-off settings shared by the release and its ECOs
# ============================================================================

# ============================================================================
# Power
# ============================================================================
# Macro power comes from the limits (3 mW a data bank, 2 mW an IRF macro),
# and the feed points from the placement's file.
[power]
mode = "func"

# ============================================================================
# Modes
# ============================================================================
[[mode]]
name = "func"
sdc  = ["constraints/tile.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile.sdc"]

# ============================================================================
# Macros
# ============================================================================
[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/models/fakeram7_256x32.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.sv"]

# ============================================================================
# Spare and revision cells
# ============================================================================
# The structure check reports constant outputs and unread inputs at the
# ports, and finds none for the spare groups (inputs on their tie-low cell,
# outputs open) or for the revision bits' idle tie cells. So there is no
# [[allow]] entry for them: an entry for spare_* or *g_revision* matches no
# finding, and the check fails on it.

# ============================================================================
# Scan
# ============================================================================
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after the floorplan and chains stitched after global placement"

# ============================================================================
# Port budgets
# ============================================================================
# The tile's budgets are the project's own: half the clk period on each side
# with a minimum of 0, until the one revision from the first flat run.
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.5086]
output_ns = [0.0, 0.5086]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4.0
