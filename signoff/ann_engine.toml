# Sign-off configuration of the search engine
include = ["signoff/ann_engine.limits.toml", "signoff/ann_engine.sources.toml"]
design = "design.json"

[files]
synth = "build/synth/ann_engine.v"
def = "build/pnr/final.def"
gds = "build/pnr/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/mbist.sdc"]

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
reason = "each raw reset enters its domain through a two-flop reset synchronizer; rst_n also reaches the two-flop synchronizer that flags RESULT_CUT in pclk"

# Levels
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ctrl_enable*"]
reason = "CTRL.ENABLE is a level, synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_rerank.result_active*"]
reason = "result_active is a level, synchronized into pclk for RESULT_CUT"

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
reason = "BIST done and running are levels, synchronized into tck"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.fail*"]
reason = "the fail bits are held once done is set, and the TAP reads them only while its synchronized done is high"

# Scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into 16 chains after global placement"

# Power
[power]
mode = "func"
workload = "test=workload"
