# ============================================================================
# kmap.toml  Sign-off configuration of the KMAP top level
# ============================================================================
include  = ["signoff/kmap.limits.toml", "signoff/kmap_bumps.toml"]
design   = "design.json"
patience = 4

# Build locations
[vars]
results = "build/flow_top/results/asap7/kmap/base"
bank    = "build/flow_bank/results/asap7/kmap_bank/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kmap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kmap_shift.sdc"]

# Port budgets beyond the locked ones
# Shift mode keeps the functional stream and ring budgets, and the scan ports get
# 40% of the core period in every mode (4 ns in shift, 0.5 ns in func).
[[timing.port]]
name      = ["vox_*", "pair_*", "coord_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.625]
output_ns = [0.0, 0.440]

[[timing.port]]
name      = ["ring_in_*", "ring_out_*"]
modes     = ["shift"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]

# Macros
[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

[[macro]]
name = "kmap_bank"
lef  = "$bank/kmap_bank.lef"
gds  = "$bank/6_final.gds"
lib  = { slow = "$bank/kmap_bank_slow.lib", typical = "$bank/kmap_bank_typ.lib", fast = "$bank/kmap_bank_fast.lib" }

# Resets
[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "both resets are asserted asynchronously and released through kmap_reset_sync, one per domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "resets are held inactive during scan shift, and the reset synchronizers are off the chains"

[[crossing]]
scheme = "reset"
from   = ["u_ring_reset.sync_n"]
reason = "the ring reset synchronizer's output closes the apply and reload request levels as soon as the ring reset is asserted, and reaches clk only through the two-flop kmap_sync chains of those levels"

# Configuration apply and counter snapshot
[[crossing]]
scheme = "synchroniser"
from   = ["u_cdc.apply_pending", "u_cdc.reload_answer", "u_cdc.snapshot_pending"]
reason = "ring-domain request levels of the apply, reload and snapshot handshakes, each through a two-flop kmap_sync on clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.apply_ack", "u_ctrl.reload_request", "u_counters.snapshot_ack"]
reason = "core-domain apply acknowledge, reload request and snapshot acknowledge levels, each from one flop through a two-flop kmap_sync on ring_clk"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.shadow_epoch", "u_cdc.shadow_mask", "u_cdc.shadow_seed", "u_cdc.shadow_load_limit", "u_cdc.shadow_frame_start"]
reason = "the apply shadow is loaded only while no apply is busy and stays frozen until the ring has seen the acknowledge fall. u_ctrl takes it, and decides the sweep from its epoch, only in a cycle in which its synchronised apply request is high. A ring reset closes that level at once and resets the shadow two ring cycles later"

[[crossing]]
scheme = "qualified"
from   = ["u_cdc.applied_epoch", "u_cdc.applied_mask", "u_cdc.applied_seed", "u_cdc.applied_load_limit"]
reason = "the applied copy changes only when the ring sees the core's apply acknowledge. u_ctrl takes it only in the reload after a core reset, in a cycle in which its synchronised reload answer is high, and raises no acknowledge from the reset until then. A ring reset closes the answer at once and resets the copy two ring cycles later"

[[crossing]]
scheme = "qualified"
from   = ["u_counters.hold"]
reason = "the hold word is loaded only in the cycle in which the synchronised snapshot request is high, the core's acknowledge is low and no core reset is seen, and the acknowledge then stays high until the request falls. The ring side copies the word only while its synchronised acknowledge is high, so the word is still then. The acknowledge and the request's synchroniser have no core reset, so a core reset cannot lower the acknowledge under the copy (design review DR-23). A ring reset closes the request at once and clears the copy"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flops are swapped to scan flops and stitched into chains 32 to 42 after synthesis, so their scan_out bits are rewired"

# Coverage exclusions
[[coverage.exclude]]
module = "kmap_ctrl"
text   = ["default: begin"]
reason = "the 3-bit state register is only ever assigned one of its six named states, so codes 6 and 7 never occur and the default arm, which returns an upset register to STATE_START, cannot be entered"

[[coverage.exclude]]
module = "kmap_ctrl"
text   = ["end else if (!reload_ack) begin"]
reason = "STATE_LOAD is entered only after the 256-cycle sweep that follows a core reset (320 ns), and the reset clears the reload request, whose answer falls within 4 ring cycles (80 ns) at the specified 1.25 ns and 20 ns clocks, so reload_ack is always low there and the arm that waits for it to fall is never taken"

# Power
# The SRAMs are inside the kmap_bank macros, and each bank counts with the power
# of its own signed-off run, which holds its four SRAMs at 3.0 mW each.
[power]
mode = "func"

# Bump feed points are in signoff/kmap_bumps.toml (make bump-sources).
