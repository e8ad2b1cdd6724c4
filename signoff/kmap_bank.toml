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

# Mutants
[[mutants.keep]]
module = "kmap_probe"
reason = "with the reset of probe_valid removed, the register still loads use_retry | use_continue | use_new, which are 0 from the first clock edge in reset on, because the retry queue, the decision registers that give continue_valid and the bank input are reset. The partition's rst_n comes from the top's reset synchronizer, which holds it low for at least two rising edges, so probe_valid is 0 at the second edge and the decision registers, reset at that edge too, never see the stale value"
