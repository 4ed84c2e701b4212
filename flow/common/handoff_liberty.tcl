# ------------------------------------------------------------------------------
# handoff_liberty.tcl  Cell library copy with unconditional clock-gate arcs
# ------------------------------------------------------------------------------

# tclsh handoff_liberty.tcl KIT.lib COPY.lib
#
# The kit's ICG cells put a when condition on the CLK to GCLK arc of the open
# gate, and the timer then passes no clock edge through a gate whose ENA or SE
# is held at 1, so in shift every register behind a FIFO gate goes untimed.
# Sign-off times them, so the hand-off sessions read this copy, in which the
# conditions with a positive term (the open gate's) are gone. The closed
# gate's arc and everything else stay as they are.

lassign $argv source_path copy_path

set input [open $source_path r]
set lines [split [read $input] "\n"]
close $input

set gate_pin 0
set in_timing 0
set depth 0
set removed 0
set kept {}
foreach line $lines {
  if { [regexp {^\s*(cell|pin|bus)\s*\(} $line] } {
    set gate_pin 0
    set in_timing 0
  }
  if { [regexp {^\s*clock_gate_out_pin\s*:\s*true} $line] } {
    set gate_pin 1
  }
  if { $gate_pin && [regexp {^\s*timing\s*\(\s*\)} $line] } {
    set in_timing 1
    set depth 0
  }
  if { $in_timing } {
    if { [regexp {^\s*when\s*:\s*"([^"]*)"} $line -> condition]
         && [regexp {(^|[^!\w])[A-Za-z_]\w*} $condition] } {
      incr removed
      continue
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if { $depth <= 0 } {
      set in_timing 0
    }
  }
  lappend kept $line
}

set output [open $copy_path.part w]
puts -nonewline $output [join $kept "\n"]
close $output
file rename -force $copy_path.part $copy_path
puts "[file tail $copy_path]: $removed clock-gate arc conditions removed"
