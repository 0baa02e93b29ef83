source flow/load.tcl
set block [ord::get_db_block]

# The swap rebuilds each flop under its own name, which drops it from its floorplan region,
# so the regions' members are put back by name afterwards.
set members {}
foreach group [$block getGroups] {
  dict set members [$group getName] [lmap inst [$group getInsts] {$inst getName}]
}

source flow/scan_swap.tcl

dict for {name insts} $members {
  set group [$block findGroup $name]
  foreach inst_name $insts {
    $group addInst [$block findInst $inst_name]
  }
}
global_connect

write_db $::env(OUTPUT_DB)
