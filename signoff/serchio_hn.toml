# ============================================================================
# serchio_hn.toml
# Sign-off configuration of the Serchio-HN top level
# ============================================================================

include = "signoff/serchio_hn.limits.toml"
design  = "designs/serchio_hn.json"
patience = 3

[vars]
views = "build/flow/lock_partition"

[files]
synth = "build/flow/serchio_hn/1_synth.v"
odb   = "build/flow/serchio_hn/6_final.odb"
gds   = "build/flow/serchio_hn/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/serchio_hn.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/serchio_hn.shift.sdc"]

# Hardened partition, placed four times
[[macro]]
name = "lock_partition"
lef  = "$views/lock_partition.lef"
gds  = "$views/6_final.gds"
lib  = { slow = "$views/lock_partition_slow.lib", typical = "$views/lock_partition_typical.lib", fast = "$views/lock_partition_fast.lib" }

# Memories, inside the partition and at the top
[[macro]]
name  = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.v"]

[[macro]]
name  = "fakeram_256x64"
model = ["rtl/macros/fakeram_256x64.v"]

# Reset
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in test mode the reset synchronizer is bypassed and rst_n drives the reset tree directly, so that the tester controls reset (specification, section 6.3)"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "asserts asynchronously at the pin and is released through the two-stage reset synchronizer"

# Outputs and inputs that the interface leaves fixed or unread
[[allow]]
what   = "constant_output"
names  = ["rsp0_flit[55]", "rsp1_flit[55]"]
reason = "the response status codes run from 0x1 to 0x4 (interface specification, section 2.2), so the top bit of the status field is always 0"

[[allow]]
what   = "unread_input"
names  = ["ahb_htrans[0]", "ahb_hwdata[26]", "ahb_hwdata[27]", "ahb_hwdata[28]", "ahb_hwdata[29]",
          "ahb_hwdata[30]", "ahb_hwdata[31]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and no writable register field reaches above bit 25 (NODE_BASE bits 25:0, ROUTE bits 24:0; interface specification, section 7.2)"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement"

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

[[coverage.exclude]]
module = "ahb_slave"
text   = ["default: begin"]
reason = "state_q is reset to IDLE and every arm loads one of the seven named states, so code 7 never occurs"
