# ============================================================================
# kmap_bank.toml  Sign-off configuration of the hash bank partition
# ============================================================================
include = "signoff/kmap_bank.limits.toml"
design  = "designs/kmap_bank.json"

# Build locations
[vars]
results = "build/flow_bank/results/asap7/kmap_bank/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kmap_bank_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmap_bank_shift.sdc"]

# Port budgets
# The partition's ports give 56% of the cycle to the top's side, in both modes.
[[timing.port]]
name       = "*"
input_pct  = [0.0, 56.0]
output_pct = [0.0, 56.0]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 5.0

# SRAMs
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan flops and stitched into four chains after synthesis, so scan_out is rewired"
