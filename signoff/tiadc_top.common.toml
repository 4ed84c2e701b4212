# ------------------------------------------------------------------------------
# tiadc_top.common.toml  Top settings shared by both speed grades
# ------------------------------------------------------------------------------

# The constraint audit of each mode runs in one thread. At release 1.3 the
# func_hi audit at SS took 98 minutes beside other runs, against the 100 that
# patience = 5 allows, so the time-outs get a margin of at least 60%.
patience = 8

# ------------------------------------------------------------------------------
# Port budgets beyond the locked ones
# ------------------------------------------------------------------------------
# In shift every port is timed on SCAN_CLK, with 4 ns each way.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["dsp_rst_n", "presetn"]
reason = "each domain's reset, asserted asynchronously and released through reset_sync in that domain"

[[crossing]]
scheme = "other"
from   = ["adc_rst_n"]
reason = "each lane's reset goes straight to its lane, which releases it through its own reset synchronisers; the lane's sign-off checks them"

[[crossing]]
scheme = "reset"
from   = ["u_dsp_reset_sync.rst_n_out"]
reason = "the DSP domain's released reset also resets each FIFO as a unit; the write side takes it through its own synchroniser on the lane clock"

# Synchronisers
[[crossing]]
scheme = "synchroniser"
from   = ["g_align[*].u_fifo.write_gray", "u_capture.done", "u_dsp_clock.rel_a", "u_dsp_clock.rel_b",
          "u_dsp_regs.ack", "u_dsp_regs.hold", "u_lane*.cfg_ack"]
reason = "Gray-coded FIFO write pointers, the capture done level, the DSP switch's token toggles and the handshake acknowledges and hold level, each taken by a two-flop synchroniser in the receiving domain"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_regs.error_any"]
to     = ["u_apb.u_status_sync.meta"]
reason = "the OR of the eight sticky FIFO error bits, registered in the DSP domain and taken by a two-flop PCLK synchroniser"

[[crossing]]
scheme   = "synchroniser"
from     = ["g_align[*].u_ctrl.start"]
gated_by = ["u_lane*.out_rst_n"]
reason   = "each FIFO's start level from the DSP side, taken by a two-flop synchroniser on the lane clock, which the lane's released reset clears"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb.req"]
to     = ["u_dsp_regs.u_req_sync.meta"]
reason = "the APB request level of the four-phase handshake, synchronised on the DSP clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_dsp_regs.rate_lo"]
to     = ["u_dsp_clock.sel_a_meta", "u_dsp_clock.sel_b_meta"]
reason = "the rate select, synchronised by the DSP clock switch on each of its raw sources"

# Held data
[[crossing]]
scheme = "qualified"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
to     = ["u_dsp_regs.*", "u_capture.*"]
reason = "request fields, held stable by the APB side from before the request rises until the acknowledge falls, read only after the synchronised request"

[[crossing]]
scheme = "other"
from   = ["u_apb.req_addr", "u_apb.req_wdata", "u_apb.req_write"]
to     = ["u_lane*.cfg_write", "u_lane*.cfg_addr", "u_lane*.cfg_wdata"]
reason = "request fields, held stable while the request is up, read in each lane only after its own synchronised request; the lane's sign-off checks it"

[[crossing]]
scheme = "qualified"
from   = ["u_dsp_regs.rdata", "u_dsp_regs.err", "u_lane*.cfg_rdata"]
reason = "read data and error, loaded before the acknowledge rises and held until the request falls, read on PCLK only after the synchronised acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["g_align[*].u_fifo.g_entry[*].stored"]
reason = "FIFO words, read only once their Gray write pointer has passed the read side's synchroniser, two DSP cycles after the write at least"

# Into the lanes and from their forwarded clock
[[crossing]]
scheme = "other"
from   = ["u_apb.req"]
to     = ["u_lane*.cfg_req"]
reason = "the request level enters each lane, which takes it through its own synchroniser; the lane's sign-off checks it"

[[crossing]]
scheme = "other"
from   = ["u_dsp_regs.lane_enable", "u_dsp_regs.rate_lo"]
to     = ["u_lane*.enable", "u_lane*.rate_lo"]
reason = "quasi-static DSP-domain levels, synchronised inside each lane; the lane's sign-off checks them"

[[crossing]]
scheme = "other"
from   = ["u_lane*.out_data", "u_lane*.out_valid"]
reason = "the lane launches out_data and out_valid on its switched clock and forwards that clock on out_clk to the FIFO's write side, so both ends run on the mode's one source; the crossing seen here is the lane's clock multiplexer, which the view hides"

[[crossing]]
scheme = "other"
from   = ["u_lane*.out_rst_n"]
reason = "each lane's released reset, on the switched clock that also clocks its FIFO's write side, which it resets directly; the DSP side and PCLK take it through two-flop synchronisers"

[[crossing]]
scheme = "other"
from   = ["u_dsp_clock.own_a", "u_dsp_clock.sel_a_sync", "u_dsp_clock.own_b", "u_dsp_clock.sel_b_sync"]
reason = "DSP clock switch status into the switched domain: the flops of the idle source change only while their own source is stopped or at least two edges before it restarts, since the token returns through two flops, so they are steady whenever the running source samples them"

# Test
[[crossing]]
scheme = "other"
from   = ["scan_in"]
to     = ["u_lane*.scan_in"]
reason = "scan inputs of the lanes' chains, read only while shifting, when every root runs on scan_clk"

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------
# The kit's SRAM model ORs each write into the old word; the bench's model
# writes plainly, as the macro does.
[[macro]]
name  = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------
# The lanes' chains pass through scan_in[31:0] and scan_out[31:0], wired in
# the RTL. The top's own flops are swapped for scan flops after the floorplan
# and stitched after global placement into the chains of the last ten ports.
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in[32]", "scan_in[33]", "scan_in[34]", "scan_in[35]", "scan_in[36]",
          "scan_in[37]", "scan_in[38]", "scan_in[39]", "scan_in[40]", "scan_in[41]",
          "scan_out[32]", "scan_out[33]", "scan_out[34]", "scan_out[35]", "scan_out[36]",
          "scan_out[37]", "scan_out[38]", "scan_out[39]", "scan_out[40]", "scan_out[41]"]
stage  = "layout"
reason = "the top's scan flops are swapped in after the floorplan and stitched into ten chains after global placement, so the synthesized netlist has neither; scan_en is held low for the functional comparison"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock root to the next; each is open while the clock of the flop before it is low, so the next root takes the bit half a scan period later whatever the two trees' insertion"

[[allow]]
what   = "unread_input"
names  = ["paddr[0]", "paddr[1]"]
reason = "registers are 32-bit words on word addresses; the interface specification has bits 1:0 of the byte address ignored"
