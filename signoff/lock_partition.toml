# ============================================================================
# lock_partition.toml
# Sign-off configuration of the lock-bank partition
# ============================================================================

include = "signoff/lock_partition.limits.toml"
design  = "designs/lock_partition.json"

[files]
synth = "build/flow/lock_partition/1_synth.v"
odb   = "build/flow/lock_partition/6_final.odb"
gds   = "build/flow/lock_partition/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/lock_partition.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/lock_partition.shift.sdc"]

# Partition budgets: half of the period outside, in all four placements
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# Memories
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

# Route tables of the top, which the bench instantiates around the partition
[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

# Window entry slot bit 0: no reset, and every write sets it
[[retimed]]
registers = ["u_window.entry_used[0]", "u_window.entry_used[4]", "u_window.entry_used[8]",
             "u_window.entry_used[12]", "u_window.entry_used[16]", "u_window.entry_used[20]",
             "u_window.entry_used[24]", "u_window.entry_used[28]"]
reason    = "bit 0 of each window entry's slot-used vector has no reset and is written only with 1, so synthesis ties it to 1 and the flop is removed"

# ============================================================================
# Coverage exclusions
# ============================================================================

[[coverage.exclude]]
module = "combining_window"
text   = ["end else if (allocate_here1[i] && allocate_here0[j]) begin"]
reason = "lane 0 allocates the lowest free entry and lane 1 the highest, and both allocate only while two entries are free, so lane 1's new entry never has the lower index"

[[coverage.exclude]]
module = "waiter_engine"
text   = ["default: begin"]
reason = "walk_state is reset to WALK_IDLE and every arm loads one of the five named states, so the three unused codes never occur"
