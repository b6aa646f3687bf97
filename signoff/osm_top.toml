# osm_top sign-off configuration

include = "signoff/osm_top.limits.toml"
design = "design.json"

# The netlist of synthesis, and the routed design and GDS of the later stages
[files]
synth = "build/synth/osm_top.v"
def = "build/flow/10_fill.def"
gds = "build/flow/osm_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/osm_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/osm_top.shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/osm_top.capture.sdc"]

# SRAM views: the run-time LEF copy carries antenna gate areas that the kit's LEF lacks
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_8x1024_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_8x1024_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains are stitched after global placement"

[[timing.macro_pin]]
name = ["*u_macro/addr0*", "*u_macro/addr1*", "*u_macro/wmask0*"]
reason = "the SRAM views limit the address and mask slew to 0.04 ns, the edge of their tables, which no cell drives; these pins are held to the SDC's limit instead"

# Crossings, as found in the placed design of the current RTL
[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray", "u_ahb.bus_req", "u_regs.bus_ack", "u_regs.core_ready", "u_lane.idle_toggle", "u_lane.error_toggle", "u_lane.late_toggle"]
reason = "Gray FIFO pointers, the four-phase request and acknowledge levels, the core-ready status (a synchronizer without reset, which keeps following the core through a fabric reset) and the lane event and late-start toggles, each through osm_sync"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst.meta", "u_core_rst.sync", "u_event_rst.meta", "u_event_rst.sync"]
modes = ["func"]
reason = "core reset, asserted at once and released through osm_reset_sync in the core domain, and in the line domain for the lane event toggles"

[[crossing]]
scheme = "reset"
from = ["lrst_n"]
to = ["u_line_rst.meta", "u_line_rst.sync"]
modes = ["func"]
reason = "line reset, asserted at once and released through osm_reset_sync"

[[crossing]]
scheme = "reset"
from = ["hresetn"]
to = ["u_fab_rst.meta", "u_fab_rst.sync"]
modes = ["func"]
reason = "fabric reset, asserted at once and released through osm_reset_sync"

[[crossing]]
scheme = "reset"
from = ["u_core_rst.sync", "u_line_rst.sync", "u_fab_rst.sync"]
modes = ["func"]
reason = "either reset clears both sides of the async FIFO and the register handshake, and each side leaves reset through its own synchronizer"

# In the test modes the tester holds the resets, and test_mode takes them past the synchronizers
[[crossing]]
scheme = "other"
from = ["core_rst_n", "lrst_n", "hresetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses every reset synchronizer, so each reset reaches its flops and the other domains' reset and ready synchronizers straight from its port; the tester changes a reset only between capture cycles and pulses one domain in each, the capture constraints time each reset for recovery and removal against its own domain's clock, and over the 50 ns tester cycle into the other domains"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.addr_q", "u_ahb.write_q", "u_ahb.bus_wdata"]
reason = "request address, direction and data are held while the request level crosses, and have no reset, so a fabric reset that abandons a request leaves them as the register engine may still sample them"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bus_rdata", "u_regs.bus_error"]
reason = "read data and error are held while the acknowledge level crosses"

[[crossing]]
scheme = "qualified"
from = ["u_lane.late_slots"]
reason = "the late-start count is held from one late start to the next while the late-start toggle crosses"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_word[*].word_data"]
reason = "FIFO words are read only under the synchronized write pointer"

# Inputs that no register uses
[[allow]]
what = "unread_input"
names = ["htrans[0]", "hwdata[13]", "hwdata[14]", "hwdata[15]"]
reason = "the slave treats SEQ like NONSEQ, so htrans[0] is not decoded; bits 15 to 13 of a write fall in no field of any register"

# Release 1.2's power goal, the project's own: at most 85 mW at tt in the workload run, about 25%
# below release 1.1's 113.2 mW (specification, section Power)
[[goal]]
figure = "power_mw"
max = 85.0

# The release 1.2 lane transmitter, whose error toggle can change in two lclk cycles in a row, must
# fail the bench's error count
[[fault]]
name = "lane_tx_toggle_restored"
patch = "tests/cases/lane_tx_toggle_restored.patch"
fails = "bench"

# The ingress credit bypass without the flush block, which let a cell through a flush after a
# framing drop, must fail the sweep of flush starts in the sweep_fabric run
[[fault]]
name = "ingress_flush_bypass_restored"
patch = "tests/cases/ingress_flush_bypass_restored.patch"
fails = "bench:run/test=sweep_fabric,seed=5,verilator+rand+reset+2"

# The core-ready synchronizer cleared by the fabric reset must fail the first-cycle STATUS accesses
# of the sweep_fabric run
[[fault]]
name = "ahb_ready_sync_reset_restored"
patch = "tests/cases/ahb_ready_sync_reset_restored.patch"
fails = "bench:run/test=sweep_fabric,seed=5,verilator+rand+reset+2"

# A LIMITS write check that rejects a maximum of 4096, the largest legal one, must fail the value
# rules of the sweep_fabric run
[[fault]]
name = "limits_maximum_4096_rejected"
patch = "tests/cases/limits_maximum_4096_rejected.patch"
fails = "bench:run/test=sweep_fabric,seed=5,verilator+rand+reset+2"

# Request fields cleared by the fabric reset show only inside the design in a zero-delay run, so
# the own request hold check judges them
[[fault]]
name = "ahb_fields_reset_restored"
patch = "tests/cases/ahb_fields_reset_restored.patch"
command = "make ahb-hold-checks OWN_BUILD=fault_build/ahb_hold"
says = "AHB HOLD MISMATCH"
