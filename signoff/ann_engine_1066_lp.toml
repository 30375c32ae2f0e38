# Sign-off configuration of release 1.5, the low-power revision of the 1066 MHz
# grade with its port, BIST and register repairs: release 1.3's function with
# register clock gating, laid out afresh with clk at 937.5 ps in release 1.2's
# footprint. The limits are the revision's locked file: the grade's, and the
# power goal. The bump map is the revision's own, one array at the 50 um pitch.
include = ["signoff/ann_engine_1066_lp.limits.toml", "signoff/ann_engine_1066_lp.sources.toml"]
design = "build/lp/src/design.signoff.json"

# The revision's clk period in ps, set here only: every mode's constraints read it
# as CLK_PERIOD_PS, and the flow takes it from this line.
[vars]
clk_period_ps = "937.5"

[files]
synth = "build/lp/build/synth/ann_engine.v"
def = "build/lp/build/final/final.def"
gds = "build/lp/build/final/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["build/lp/src/constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "shift"
sdc = ["build/lp/src/constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["build/lp/src/constraints/capture.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

[[mode]]
name = "mbist"
sdc = ["build/lp/src/constraints/mbist.sdc"]
vars = { CLK_PERIOD_PS = "$clk_period_ps" }

# Port drivers, loads and shift budgets
# A BUFx4 stands for the neighbouring block's port buffer. The 4 fF load is the
# receiving register's pin and about 20 um of wire to it.
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# Shift keeps the functional budgets and gives the tester half of its 10 ns cycle
[[timing.port]]
name = "flash_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "code_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "query_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "result_*"
modes = ["shift"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "tap_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# The tester drives and strobes the scan ports within half of the 10 ns shift
# cycle. At speed scan_out still carries the last flop of its chain, so it gets
# half the core cycle there, as the streams do.
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_in*"
modes = ["func", "capture", "mbist"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "scan_out*"
modes = ["func", "capture", "mbist"]
output_ns = [0.0, 0.5]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = "presetn"
modes = ["shift"]
input_ns = [0.0, 5.0]

# SRAMs
# The flow copies each Liberty file under build/views/ without its power tables,
# because signoff adds power.macro_mw on top and the kit's tables would count
# each macro about three times. Timing tables are unchanged.
[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]
lib = { typical = "build/views/fakeram7_256x32.lib" }

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]
lib = { typical = "build/views/fakeregfile_128x64.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]
lib = { typical = "build/views/fakeram_256x64.lib" }

# A chain may end on a pclk register: here the last flops of two chains, one of
# them a word of the configuration mirror's held data. Its scan_out is strobed
# only in shift, where clk and pclk are one tester clock. This entry comes first,
# because the first entry that matches takes a crossing, and the mirror's own
# entry below would take this one too.
[[crossing]]
scheme = "other"
from = ["u_apb_regs.apb_pslverr", "u_config_tx.held_data[5]"]
to = ["scan_out"]
reason = "end of a scan chain on a pclk register; scan_out is strobed only in shift, where clk and pclk come from one tester clock"

# Raw resets in test
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses the reset synchronizers, so the tester drives rst_n and presetn straight to the registers"

# Raw resets
[[crossing]]
scheme = "other"
from = ["trst_n"]
to = ["u_tap.*"]
reason = "the TAP resets asynchronously on trst_n as 1149.1 requires; tap_tms is held high while trst_n is released, so the controller stays in Test-Logic-Reset"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn", "trst_n"]
reason = "each raw reset enters its domain through a two-flop reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset_sync.stage2*"]
to = ["u_cut_reset_sync.*"]
reason = "the APB bank's synchronized reset enters clk through a two-flop reset synchronizer, which resets the sending side of the result cut"

# Levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable*"]
reason = "CTRL.ENABLE is a level, synchronized into clk"

# Result cut, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_cut_tx.request*", "u_cut_rx.ack*"]
reason = "four-phase request and acknowledge of the result-cut event, whose sending side rst_n does not reset"

# Configuration mirror, pclk to clk
[[crossing]]
scheme = "synchroniser"
from = ["u_config_tx.request*", "u_config_rx.ack*"]
reason = "four-phase request and acknowledge of the configuration mirror"

[[crossing]]
scheme = "qualified"
from = ["u_config_tx.held_data*"]
reason = "held while the request is up; the core captures it on the synchronized request's rising edge"

# Status mirror, clk to pclk
[[crossing]]
scheme = "synchroniser"
from = ["u_status_tx.request*", "u_status_rx.ack*"]
reason = "four-phase request and acknowledge of the status and counter mirror"

[[crossing]]
scheme = "qualified"
from = ["u_status_tx.held_data*"]
reason = "held while the request is up; the APB side captures it on the synchronized request's rising edge"

# BIST start and status, tck and clk
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request*", "bist_ack*"]
reason = "four-phase BIST start command from the TAP's Update-DR"

[[crossing]]
scheme = "synchroniser"
from = ["u_mbist.done*", "u_mbist.running*"]
reason = "BIST done and running-or-queued are levels, synchronized into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "the fail bits change only when a run starts, after done has fallen, and when it ends, at the edge at which done rises, so they are steady before the synchronized done follows; the TAP reads them only while its synchronized done is high and no start of its own is crossing, which covers the cycles in which done falls"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Allowed structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes between clk and pclk, open while the launching clock is low"

[[allow]]
what = "constant_output"
names = ["flash_req_data[35]", "flash_req_data[36]", "flash_req_data[37]", "flash_req_data[38]", "flash_req_data[39]", "flash_req_data[40]", "flash_req_data[41]", "flash_req_data[42]", "flash_req_data[43]", "flash_req_data[44]", "flash_req_data[45]", "flash_req_data[46]", "flash_req_data[47]", "flash_req_data[48]", "flash_req_data[49]", "flash_req_data[50]", "flash_req_data[51]", "flash_req_data[52]", "flash_req_data[53]", "flash_req_data[54]", "flash_req_data[55]", "flash_req_data[56]", "flash_req_data[57]", "flash_req_data[58]", "flash_req_data[59]", "flash_req_data[60]", "flash_req_data[61]", "flash_req_data[62]", "flash_req_data[63]"]
reason = "the flash request word carries the node ID in bits 31:0 and the slot in bits 34:32; the rest is zero by its format"

[[allow]]
what = "unread_input"
names = ["apb_pwdata[16]", "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "registers have at most 16 defined bits, so the upper write data are not decoded"

# Power
[power]
mode = "func"
workload = "test=workload"
# Sustained search, the window that sets the drop budget
from_ns = "busy_start_ns"
to_ns = "busy_end_ns"

# The revision drops into release 1.2's place: the start is release 1.2's routed layout
[frozen]
start = "build/eco/build/pnr/final.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the low-power revision is laid out afresh but keeps release 1.2's die, ports, pin shapes, layers and pin order, so the controller's floorplan and integration stay as they are"

# The mutant of the result cut that the bench cannot see: the sending side reset
# by the APB reset directly, past its reset synchronizer. The build stops at the
# revision's floorplan, before the chains are stitched, so the listed crossing to
# scan_out finds no path there; the item judged is the unlisted crossing from
# the APB reset into clk that the mutant makes.
[[fault]]
patch = "tests/faults/cut_sender_reset.patch"
build = "make lp-fault-def"
fails = "crossings:unlisted/func"
