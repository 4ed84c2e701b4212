# ------------------------------------------------------------------------------
# tiadc_lane.common.toml  Lane settings shared by both speed grades
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Port budgets of both grades
# ------------------------------------------------------------------------------
# In shift every port is timed on SCAN_CLK, with 4 ns each way.
[[timing.port]]
name      = ["out_data", "out_valid", "out_rst_n", "adc_index", "adc_trim", "scan_out"]
modes     = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name     = ["adc_data", "scan_in"]
modes    = ["shift"]
input_ns = [0.0, 4.0]

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "lane reset, asserted asynchronously and released through reset_sync on each clock"

[[crossing]]
scheme = "synchroniser"
from   = ["rate_lo", "enable", "cfg_req"]
reason = "quasi-static DSP-domain controls and the request level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["cfg_write", "cfg_addr", "cfg_wdata"]
reason = "request payload, held stable by the requester while cfg_req is high"

[[crossing]]
scheme = "synchroniser"
from   = ["u_clock_switch.rel_a", "u_clock_switch.rel_b"]
reason = "clock switch token toggles, each taken by two flops on the other source"

[[crossing]]
scheme = "other"
from   = ["u_clock_switch.own_a", "u_clock_switch.sel_a_sync", "u_clock_switch.own_b", "u_clock_switch.sel_b_sync"]
reason = "clock switch status into the switched domain: the flops of the idle source change only while their own source is stopped or at least two edges before it restarts, since the token returns through two flops, so they are steady whenever the running source samples them"

[[crossing]]
scheme = "static"
from   = ["lane_id"]
reason = "tied to a constant at each lane instance"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement, so the synthesized netlist has neither; scan_en is held low for the functional comparison"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]"]
reason = "no lane register is wider than 28 bits; the interface specification has the unlisted bits ignore writes"
