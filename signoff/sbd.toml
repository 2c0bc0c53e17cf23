# Sign-off of the flat block sbd. Limits come from the specification's locked file.
include = "signoff/sbd.limits.toml"
design = "design.json"
patience = 6

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sbd_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sbd_shift.sdc"]

# The layout is made with the flow's run-time copy of the macro's LEF
# (flow/platform.mk, flow/sram_lef.py): each input pin has 0.06 um2 of gate,
# and the met3 and met4 obstructions in a 1.66 um band along the two met4 pin
# edges are the metal of the kit's GDS. scripts/check_macro_edges.py checks
# width and spacing there on the merged GDS.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/platform/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

# Port budgets the locked limits leave open. The scan ports carry the read
# port's budgets in both modes. In shift every functional port keeps its
# function-mode budget, which the 40 ns shift clock meets with room.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["in_*", "loc_*", "hd_*"]
modes = ["shift"]
input_ns = [0.0, 5.3]
output_ns = [0.0, 6.0]

# hresetn is released on an hclk edge, so it carries the AHB inputs' budget.
[[timing.port]]
name = ["hresetn"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["ahb_*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 11.0]

# The macro's view limits its address and mask inputs to 0.04 ns of
# transition, below what any cell drives. They are held to the SDC's limit.
[[timing.macro_pin]]
name = ["*/u_macro/addr0", "*/u_macro/addr1", "*/u_macro/wmask0"]
reason = "0.04 ns transition limit in the macro's typical view, which no sky130hd cell can drive; the SDC's 1.5 ns applies"

# Scan is stitched after global placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added by the flow after synthesis; function is compared with scan_en and test_mode low"

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the core reset asserts asynchronously and is released through its own two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["hresetn"]
modes = ["func"]
reason = "AHB-Lite releases hresetn on an hclk edge, so the SDC times it as an hclk input with the AHB budget; the slave's address-phase flops take it directly so that a transfer in the first cycle after the release is held with wait states, and the rest of the domain is released through a two-stage synchronizer"

# Scan
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "dlxtn lockup latch where a scan chain passes from the clk tree to the hclk tree"

# AHB-Lite
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "htrans[1] alone tells NONSEQ and SEQ from IDLE and BUSY, and the slave treats every transfer alike, so htrans[0] carries nothing it needs"

# Register handshake between hclk and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.req", "u_regs.ack"]
reason = "request and acknowledge of the register handshake, each through a two-stage synchronizer in the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_clock_reset.u_core_reset_sync.q"]
reason = "the core's reset state, read by the AHB side as the core-in-reset status bit through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.req_index", "u_regs.req_clear"]
reason = "index and clear bits are held while the request is up; the core side takes them, and clears the counters, only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.core_data"]
reason = "the core's read data is held while the acknowledge is up; the AHB side loads ahb_hrdata only on the synchronized acknowledge"

# The rule check must fail on a met4 wire planted on a reserved track. It
# fails on the design too while the reserved_met4 rule is missed over the
# macros (signoff/pending); the own fault run rules_reserved_fault
# (scripts/check_rules_fault.sh) requires the count to rise by one.
[[fault]]
name = "reserved_track_wire"
build = "scripts/check_rules.sh --plant build/flow/final.odb"
command = "scripts/check_rules.sh build/flow/final.odb"
says = "rule check failed"
needs = ["build/flow/final.odb"]

# Hand-off models: each committed Liberty file against the one that make views
# has just built from the final database. The committed copies carry a header
# comment, which the comparison of Liberty entries passes over.
[[rebuilt]]
committed = "handoff/sbd_slow.lib"
built = "build/flow/views/sbd_slow.lib"

[[rebuilt]]
committed = "handoff/sbd_typical.lib"
built = "build/flow/views/sbd_typical.lib"

[[rebuilt]]
committed = "handoff/sbd_fast.lib"
built = "build/flow/views/sbd_fast.lib"
