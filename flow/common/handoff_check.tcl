# ------------------------------------------------------------------------------
# handoff_check.tcl  Hand-off views read back on the final layout
# ------------------------------------------------------------------------------

# Set HANDOFF_DB, HANDOFF_LIBS (one corner, with the macros' views),
# HANDOFF_CORNER, HANDOFF_DIR, HANDOFF_MODES and HANDOFF_GRADES. Reads the LEF
# and that corner's Liberty model, SPEF and constraints of every grade. Exits 1 when reading a view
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
    puts [format "ok    %-22s %s" $what $detail]
  } else {
    puts [format "FAIL  %-22s %s" $what $detail]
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
set corner $::env(HANDOFF_CORNER)
set library ${design}_$corner
read_view "Liberty $corner" { read_liberty $directory/$library.lib }
set cell [get_lib_cells -quiet $library/$design]
compare_ports "Liberty $corner" [lmap pin [get_lib_pins -quiet -of_objects $cell] { get_name $pin }]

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
# A driver whose net has no load has no wire, so it is only counted. Such a
# driver is a cell pin (instance/pin) or an input port that nothing reads. A
# loaded net without any wire (a port whose pin lies on a macro's pin) has
# nothing to extract either, so it is counted and listed, and only a net with
# wire fails.
read_view "SPEF $corner" { read_spef $directory/${design}_$corner.spef }
utl::teeStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::teeStringEnd]

set unloaded 0
set unwired {}
set loaded {}
foreach line [split $text "\n"] {
  if { ![regexp {^\s+(\S+)$} $line -> driver] } {
    continue
  }
  set net NULL
  set found 0
  if { [regexp {^(.+)/([^/]+)$} $driver -> instance pin] } {
    set inst [$block findInst $instance]
    if { $inst ne "NULL" && [set iterm [$inst findITerm $pin]] ne "NULL" } {
      set found 1
      set net [$iterm getNet]
    }
  } elseif { [set bterm [$block findBTerm $driver]] ne "NULL" } {
    set found 1
    set net [$bterm getNet]
  }
  # an output pin left unconnected, such as an adder's unused carry, has no load
  if { !$found } {
    lappend loaded "$driver (not in the layout)"
  } elseif { $net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2 } {
    incr unloaded
  } elseif { [$net getWire] eq "NULL" && [llength [$net getSWires]] == 0 } {
    lappend unwired $driver
  } else {
    lappend loaded $driver
  }
}

# Both totals must be found, and every driver counted must have been listed
regexp {Found (\d+) unannotated drivers} $text -> unannotated
regexp {Found (\d+) partially unannotated} $text -> partial
set listed [expr { $unloaded + [llength $unwired] + [llength $loaded] }]
if { $unannotated != $listed } {
  lappend loaded "(only $listed of $unannotated listed)"
}
set detail "$unloaded unannotated drivers without a load, [llength $unwired] on loaded nets\
  without wire, [llength $loaded] on nets with wire, $partial partially annotated"
if { [llength $loaded] > 0 } {
  append detail ", first [join [lrange $loaded 0 9] {, }]"
}
report_item "SPEF annotation" [expr { [llength $loaded] == 0 && $partial == 0 }] $detail
if { [llength $unwired] > 0 } {
  puts "note  loaded nets without wire, first [join [lrange $unwired 0 9] {, }]"
}

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------
# Names that match nothing fail. Other warnings, such as an exception that
# cuts only some of its paths, come from the mode's own constraints and are
# listed.
foreach grade $::env(HANDOFF_GRADES) {
  foreach mode $::env(HANDOFF_MODES) {
    read_view "SDC ${grade}g $mode $corner" \
      { read_sdc -mode ${mode}_${grade}g $directory/${design}_${grade}g_${mode}_$corner.sdc } \
      {not found|does nothing}
  }
}

if { $failures > 0 } {
  puts "handoff check: $design $corner, $failures failed"
  exit 1
}
puts "handoff check: $design $corner, pass"
