set block [ord::get_db_block]
set db [ord::get_db]

# The synchroniser flops stay plain: they are the only unscanned registers
set synchronisers {}
set listing [open $::env(SYNC_FLOPS)]
foreach name [split [read $listing] \n] {
  if {$name ne ""} {
    dict set synchronisers $name 1
  }
}
close $listing

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

# SWAP
# SDFH has the pins of DFFHQN plus SE and SI, so each flop is rebuilt under its own name. SE goes to scan_en and
# SI to the flop's own QN until the chains are stitched, which keeps the function and adds no long net.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx[0-9]+_(ASAP7_75t_[A-Z]+)$} [$master getName] -> suffix]} continue
  set name [$inst getName]
  if {[dict exists $synchronisers $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx1_$suffix]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $connections QN] eq "NULL"} {
    dict set connections QN [odb::dbNet_create $block "${name}_scan_loop"]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable_net
  [$scan_flop findITerm SI] connect [dict get $connections QN]
  incr swapped
}
puts "scan swap: $swapped flops to SDFHx1, $kept synchroniser flops kept"
if {$kept != [dict size $synchronisers]} {
  error "scan swap: [dict size $synchronisers] synchroniser flops listed, $kept found"
}
