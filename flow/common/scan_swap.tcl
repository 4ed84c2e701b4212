# ------------------------------------------------------------------------------
# scan_swap.tcl  Flops replaced by their scan twins
# ------------------------------------------------------------------------------

# DFFHQNx<n> becomes SDFHx<n> of the same Vt. Scan-in takes the flop's own D
# net until the chains are stitched, so the function holds for either value of
# scan_en, which is left free here. Flops clocked straight from an input port
# (the clock switches' own synchronisers) cannot be shifted by scan_clk and
# keep their plain master.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
if { $scan_enable_port == "NULL" } {
  utl::error FLW 910 "No scan_en port to drive the scan enables."
}
set scan_enable [$scan_enable_port getNet]

set port_clock_nets {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "INPUT" && [$bterm getName] != "scan_clk" } {
    lappend port_clock_nets [[$bterm getNet] getName]
  }
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt] } {
    continue
  }

  set clock_net [[$inst findITerm CLK] getNet]
  if { $clock_net != "NULL" && [$clock_net getName] in $port_clock_nets } {
    incr kept
    continue
  }

  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if { $scan_master == "NULL" } {
    utl::error FLW 911 "No scan master for $master_name."
  }

  set name [$inst getName]
  set nets {}
  foreach term {CLK D QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach term {CLK D QN} {
    set net [dict get $nets $term]
    if { $net != "NULL" } {
      [$scan_inst findITerm $term] connect $net
    }
  }
  [$scan_inst findITerm SI] connect [dict get $nets D]
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 912 "Scan flops: $swapped swapped, $kept clocked from a port kept plain."
