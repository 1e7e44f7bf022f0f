# fbc clock trees and timing repair

source $::env(FBC_ROOT)/flow/setup.tcl
source $::env(FBC_ROOT)/flow/stage_report.tcl
source $::env(FBC_ROOT)/flow/ports.tcl
source $::env(FBC_ROOT)/flow/clock_balance.tcl
load_stage $build/3_3_place.odb
set block [ord::get_db_block]
set_parasitics
set_dont_use $dont_use

# Take the SRAM clock pins off their nets
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so each pin joins a leaf of the register tree
# once that is built.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set sram_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "cts: [dict size $sram_clocks] SRAM clock pins set aside"

# Build the trees
# Both clocks get LVT buffers, and the wire estimate is M5's (set_parasitics).
# Leaf clusters are kept small, because clusters of 20 flops over 50 um gave
# up to 100 ps of clock slew at TT, where 60 is the limit.
# Dummy loads are left out, because the tree builder stops on them here
# (CTS-0118, no physical master for INVx4_ASAP7_75t_R).
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 10 -sink_clustering_max_diameter 20 \
  -dont_use_dummy_load -repair_clock_nets

# Hang each SRAM beside the nearest leaf of its own tree
# A leaf is a net below the SRAM's old clock net, through tree buffers only,
# that clocks registers directly. The SRAM gets a buffer of its own, a twin of
# that leaf's driver on the same input net, because its clock pin loads like
# forty flops.
proc tree_leaves {net} {
  set leaves {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    set registers 0
    foreach pin [$current getITerms] {
      if {![$pin isInputSignal]} continue
      set master [[$pin getInst] getMaster]
      if {[$master isSequential] && ![string match ICG* [$master getName]]} {
        incr registers
      } elseif {[string match BUF* [$master getName]]} {
        foreach output [[$pin getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
        }
      }
    }
    if {$registers} { lappend leaves $current }
  }
  return $leaves
}

proc distance {a b} {
  lassign [$a getAvgXY] found ax ay
  lassign [$b getAvgXY] found bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

set dbu [$block getDbUnitsPerMicron]
set index 0
dict for {name net_name} $sram_clocks {
  set pin [[$block findInst $name] findITerm clk]
  set best ""
  foreach leaf [tree_leaves [$block findNet $net_name]] {
    set driver [$leaf getFirstOutput]
    set length [distance $pin $driver]
    if {$best eq "" || $length < $best_length} {
      set best $driver
      set best_length $length
    }
  }
  if {$best eq ""} { error "no leaf of $net_name for $name" }
  incr index
  set twin [odb::dbInst_create $block [[$best getInst] getMaster] clkbuf_sram_$index]
  set twin_net [odb::dbNet_create $block clknet_sram_$index]
  $twin_net setSigType CLOCK
  foreach input [[$best getInst] getITerms] {
    if {[$input isInputSignal]} { [$twin findITerm [[$input getMTerm] getName]] connect [$input getNet] }
  }
  [$twin findITerm Y] connect $twin_net
  $pin connect $twin_net
  lassign [$pin getAvgXY] found x y
  $twin setLocation [expr {$x - 2 * $dbu}] $y
  $twin setPlacementStatus PLACED
  puts [format "cts: %s beside %s, whose driver is %.1f um away" $name [[$best getNet] getName] \
    [expr {$best_length / double($dbu)}]]
}

# Read the constraints again on the built tree
# Port delays now count from the mean arrival of the registers.
set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc
estimate_parasitics -placement

# Mend the tree
# Split the slow leaves, level the gated branches, then bring early port
# registers up to the mean. One BUFx4 adds about 24 ps at SS.
split_slow_leaves 45.0 6 12.0
estimate_parasitics -placement
balance_clock_branches 24.0 3
estimate_parasitics -placement
balance_port_leaves 24.0 15.0
estimate_parasitics -placement
puts "cts: timing before repair"
report_stage_timing
write_db $build/4_0_tree.odb

# Repair setup, then hold at both corners
# Hold is repaired with some margin, because the block's hold reads a few ps
# worse once it is timed flat with the top and with extracted parasitics.
# About 6,000 scan and data paths fail hold at FF, mostly between registers on
# different gated branches, where the 5% derate on 300 ps of unshared tree
# outweighs a clock to output of 28 ps. The kit's delay cells (HB*xp67, barred
# with the other weak cells) are offered to the repair, since plain buffers
# alone took over 15,000 cells without closing. In the first routed run the
# repair still chose plain buffers only (19,420 of them).
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_passes 10000
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 10 -max_buffer_percent 25
set_dont_use $dont_use

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
puts "cts: timing after repair"
report_stage_timing
report_vt_mix
report_design_area

write_db $build/4_1_cts.odb
puts "cts: wrote $build/4_1_cts.odb"
