set ::clock_tree_built 1
source flow/load_corners.tcl
if {$::env(DESIGN) eq "manisa_vds"} {
  source flow/top/constraints.tcl
}
read_spef -corner slow $::env(INPUT_SPEF)
read_spef -corner fast $::env(INPUT_SPEF)
read_constraints

# PORT GROUPS
# The functional channels only. The stages behind the tree leave scan_en free, so their scan ports time the
# shift paths that sign-off's functional mode holds off, and the resets have no hold check.
if {$::env(DESIGN) eq "manisa_vds"} {
  set groups {
    child {s_child_*}
    feature {m_feat_*}
    map {m_map_*}
    apb {paddr* psel penable pwrite pwdata* prdata* pready pslverr}
  }
} else {
  set groups {
    request {req_*}
    response {rsp_*}
    drain {drn_*}
    config {cfg_*}
  }
}

# WORST SLACK BY GROUP
# Setup at the slow corner and hold at the fast one, over the paths that start at a group's inputs or end at
# its outputs
proc group_slack {ports side corner} {
  set worst ""
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  foreach {option objects} [list -from $inputs -to $outputs] {
    if {![llength $objects]} continue
    foreach path [find_timing_paths $option $objects -path_delay $side -corner $corner -group_path_count 1] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
  }
  return $worst
}

set report [open $::env(OUTPUT_REPORT) w]
puts $report "group\tsetup_slow_ps\thold_fast_ps"
foreach {name ports} $groups {
  set setup [group_slack $ports max slow]
  set hold [group_slack $ports min fast]
  if {$setup eq "" || $hold eq ""} {
    error "port group $name ($ports) has no timed path"
  }
  puts $report [format "%s\t%.1f\t%.1f" $name $setup $hold]
}
close $report
puts [exec cat $::env(OUTPUT_REPORT)]
