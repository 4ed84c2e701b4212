# ------------------------------------------------------------------------------
# handoff_check.tcl  Hand-off views read back on the final layout
# ------------------------------------------------------------------------------

# Set HANDOFF_DB, HANDOFF_LIBS (one corner, with the macros' views),
# HANDOFF_DIR, HANDOFF_CORNERS and HANDOFF_MODES. Exits 1 when reading a view
# gives an error or a warning (in the constraints, one about a name that
# matches nothing), when the ports of a view differ from those of the layout,
# or when a driver that has a load lacks parasitics.

foreach library $::env(HANDOFF_LIBS) {
  read_liberty $library
}
read_db $::env(HANDOFF_DB)

set block [ord::get_db_block]
set design [$block getName]
set directory $::env(HANDOFF_DIR)
set failures 0

proc report_item { what passed detail } {
  if { $passed } {
    puts [format "ok    %-18s %s" $what $detail]
  } else {
    puts [format "FAIL  %-18s %s" $what $detail]
    incr ::failures
  }
}

# Runs the script in the caller's scope. Every error fails, and so does every
# warning that matches the pattern; the other warnings are listed as notes.
proc read_view { what script { failing . } } {
  utl::teeStringBegin
  set status [catch { uplevel 1 $script } message]
  set text [utl::teeStringEnd]
  set count 0
  set notes {}
  foreach line [split $text "\n"] {
    if { [string match {\[ERROR *} $line]
         || ([string match {\[WARNING *} $line] && [regexp $failing $line]) } {
      incr count
    } elseif { [string match {\[WARNING *} $line] } {
      lappend notes $line
    }
  }
  if { $status } {
    incr count
    puts "error: $message"
  }
  report_item $what [expr { $count == 0 }] "$count warnings or errors on reading"
  foreach note $notes {
    puts "note  [string range $note 0 199]"
  }
}

proc compare_ports { what names } {
  set missing [lmap name $::ports { if { $name in $names } continue; set name }]
  set extra [lmap name $names { if { $name in $::ports } continue; set name }]
  if { [llength $missing] + [llength $extra] == 0 } {
    report_item $what 1 "[llength $names] ports, as in the layout"
  } else {
    report_item $what 0 "[llength $names] ports, missing [join [lrange $missing 0 9] {, }], extra [join [lrange $extra 0 9] {, }]"
  }
}

# ------------------------------------------------------------------------------
# Ports of the layout
# ------------------------------------------------------------------------------
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend ports [$bterm getName]
  }
}

# ------------------------------------------------------------------------------
# Liberty and LEF
# ------------------------------------------------------------------------------
# The views of all corners hold the same cell, which the timer would report
# for every view after the first.
suppress_message STA 9719
foreach corner $::env(HANDOFF_CORNERS) {
  set library ${design}_$corner
  read_view "Liberty $corner" { read_liberty $directory/$library.lib }
  set cell [get_lib_cells -quiet $library/$design]
  compare_ports "Liberty $corner" [lmap pin [get_lib_pins -quiet -of_objects $cell] { get_name $pin }]
}

read_view "LEF" { read_lef $directory/$design.lef }
set master [[ord::get_db] findMaster $design]
set terms {}
if { $master ne "NULL" } {
  foreach term [$master getMTerms] {
    if { [$term getSigType] ni {POWER GROUND} } {
      lappend terms [$term getName]
    }
  }
}
compare_ports "LEF" $terms

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------
# A driver whose net has no load has no wire, so it is only counted.
read_view "SPEF" { read_spef $directory/$design.spef }
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]

set unloaded 0
set loaded {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s+(\S+)/([^/\s]+)$} $line -> instance pin] } {
    continue
  }
  set inst [$block findInst $instance]
  set net NULL
  if { $inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" } {
    set net [$iterm getNet]
  }
  if { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 } {
    lappend loaded $instance/$pin
  } else {
    incr unloaded
  }
}

# Both totals must be found, and every driver counted must have been listed
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated} $text -> partial
if { $unannotated != $unloaded + [llength $loaded] } {
  lappend loaded "(only [expr { $unloaded + [llength $loaded] }] of $unannotated listed)"
}
set detail "$unloaded unannotated drivers without a load, [llength $loaded] with one,\
  $partial partially annotated"
if { [llength $loaded] > 0 } {
  append detail "; first [join [lrange $loaded 0 9] {, }]"
}
report_item "SPEF annotation" [expr { [llength $loaded] == 0 && $partial == 0 }] $detail

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Names that match nothing fail. Other warnings, such as an exception that
# cuts only some of its paths, come from the mode's own constraints and are
# listed.
foreach mode $::env(HANDOFF_MODES) {
  read_view "SDC $mode" { read_sdc -mode $mode $directory/${design}_$mode.sdc } \
    {not found|does nothing}
}

if { $failures > 0 } {
  puts "handoff check: $design, $failures failed"
  exit 1
}
puts "handoff check: $design, pass"
