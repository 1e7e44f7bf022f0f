# fbc scan flops

source $::env(FBC_ROOT)/flow/setup.tcl
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} { error "scan_en drives nothing" }

# Swap every flop for its scan twin
# Only the reset synchronizers keep their plain flops, because they must
# assert asynchronously and no scan flop has an asynchronous reset. The scan
# flops have only QN, like the flops that synthesis maps to, so the data
# path keeps its polarity and the chains invert.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock]} continue
  set name [$inst getName]
  if {[regexp {^ICG} [$master getName]]} continue
  if {[regexp {^u_(core|ring)_reset[./]} $name]} {
    lappend kept $name
    continue
  }
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [$master getName] -> drive vt]} {
    error "flop $name of [$master getName] has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_flop findITerm $pin] connect $net }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_flop }
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] kept: [lsort $kept]"
if {[llength $kept] != 4} { error "expected the four reset synchronizer flops, kept [llength $kept]" }

# Tie each synthesized clock gate's test enable to scan_en
# Synthesis ties these pins low. Gates written in the RTL keep their own
# connection.
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq "NULL"} { error "clock gate [$inst getName] has no test enable" }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^TIELO} [[[$driver getInst] getMaster] getName]]} continue
  $pin disconnect
  $pin connect $scan_enable
  incr gates
}
puts "scan: $gates clock gates on scan_en"

global_connect
write_db $build/2_2_scan.odb
puts "scan: wrote $build/2_2_scan.odb"
