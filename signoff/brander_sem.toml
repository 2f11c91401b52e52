include = "signoff/brander_sem.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/brander_sem.v"
def = "build/flow/results/ihp-sg13g2/brander_sem/base/6_final.def"
gds = "build/flow/results/ihp-sg13g2/brander_sem/base/6_final.gds"

# the constraints set a data slew limit of 1.0 ns in every mode, which
# sign-off judges on every net
[timing]
max_slew_ns = 1.0

[[mode]]
name = "func"
sdc = ["constraints/brander_sem.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/brander_sem.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# scan ports: a fifth of the period outside the block each way, as the
# specification sets them; chain 0 runs on cfg_clk
[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_en"
input_pct = [0, 20]
driver = "sg13g2_buf_2"
load_ff = 20

# static through a test, and case-analysed in both modes
[[timing.port]]
name = "scan_mode"
driver = "sg13g2_buf_2"
load_ff = 20

# clocks and asynchronous resets: drivers only
[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"
load_ff = 20

# the functional ports keep their functional budgets in the shift mode, where
# the specification's limits name only the functional mode
[[timing.port]]
name = "sample_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "time_sync"
modes = ["shift"]
input_ns = [0.0, 3.6]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "event_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[coverage.exclude]]
module = "reg_bridge"
text = ["default:       ;"]
reason = "the configuration clock runs only for writes to WINDOW, MATCH_A, MATCH_S and SAT_CODE, which have items of their own, and in the first cycle after reset, when cfg_write is still low; scan_en, the gate's other input, is 0 in functional mode"

# the kit's extra rules run on one core and take over an hour at this size;
# a release leaves them out too
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps in scan flip-flops after the floorplan and stitches the chains after placement"

# the half select copies are equal from reset on, one a bound unit; in release
# 1.0, with the register bus and slot index copied as well, the
# register-by-register comparison failed 1,081 lane and builder registers and
# 15 history RAM address pins behind the copies without these entries, where
# the equivalence check proves the same netlist equal to the RTL
[[retimed]]
registers = ["u_builder_*.second_half_copy_q*"]
reason = "the half select is duplicated for fanout as equal registers, one copy a bound unit, which the register-by-register check cannot tell apart"

# register port: the request and the acknowledge each pass a two-flop
# synchroniser in the domain that reads them
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.state_q[0]", "u_reg_bridge.ack_q"]
reason = "the four-phase handshake of the register port: the request enters core_clk through u_reg_bridge.u_req_sync and the acknowledge enters cfg_clk through u_reg_port.u_ack_sync"

# the captured address, data and direction stand still from the request
# until the acknowledge falls, and the core takes them on the synchronised
# request; the read data stands still under the acknowledge
[[crossing]]
scheme = "qualified"
from = ["u_reg_port.addr_q", "u_reg_port.wdata_q", "u_reg_port.write_q"]
to = ["u_reg_bridge.cmd_addr_q", "u_reg_bridge.cmd_wdata_q", "u_reg_bridge.cmd_write_q"]
reason = "held by the register port's handshake and taken by the core only on the synchronised request, as the specification's register port section states"

[[crossing]]
scheme = "qualified"
from = ["u_reg_bridge.rdata_q"]
to = ["u_reg_port.rdata_q"]
reason = "held by the core from the acknowledge until the request falls, and taken by the port only on the synchronised acknowledge"

# resets: asserted asynchronously, released through two-flop synchronisers;
# scan_mode bypasses them, so the entries hold in the functional mode alone
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset_sync.u_sync.stage1_q", "u_core_reset_sync.u_sync.stage2_q", "u_core_reset_in_cfg.u_sync.stage1_q", "u_core_reset_in_cfg.u_sync.stage2_q"]
modes = ["func"]
reason = "the core reset, released through its synchroniser in core_clk and brought into cfg_clk through a second one, as the specification's reset section states"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_reset_sync.u_sync.stage1_q", "u_cfg_reset_sync.u_sync.stage2_q"]
modes = ["func"]
reason = "the register port's reset, released through its synchroniser in cfg_clk"
