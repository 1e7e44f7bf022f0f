# Synthesis with fine clock gates

# Extract clock gates just before the stock flop mapping. The stock script
# calls dfflibmap as an imported command, so this procedure takes its place
# and yosys -import leaves it alone.
proc dfflibmap {args} {
  # Give reset priority below the enable on every flop with both, so that the
  # enable becomes (enable | reset) and no clock gate can hold off a
  # synchronous reset.
  yosys dfflegalize \
    -cell {$_DFF_?_} 01 -cell {$_DFF_???_} 01 -cell {$_DFFE_??_} 01 -cell {$_DFFE_????_} 01 \
    -cell {$_DFFSR_???_} 01 -cell {$_DFFSRE_????_} 01 \
    -cell {$_SDFF_???_} 01 -cell {$_SDFFCE_????_} 01 \
    -cell {$_DLATCH_?_} 01 -cell {$_DLATCH_???_} 01

  # Merge the enable logic that legalization repeats for each bit, then drop
  # the aliases, because clockgate groups flops by the enable wire itself.
  yosys opt_merge
  yosys opt_clean

  # Gate each group of flops that share a clock and an enable
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(FBC_CLOCK_GATE_MIN_FLOPS)
  yosys tee -o $::env(REPORTS_DIR)/synth_clock_gates.txt select -count t:ICGx1_ASAP7_75t_L

  yosys dfflibmap {*}$args
}

# Map every register array to flops right after elaboration, one flop for each
# word and bit, before the memory passes can widen or merge words. The flops
# then keep the names that the RTL gives them (previous_size[2][3], not bit 11
# of a widened previous_size[0]), which the sign-off's register matching
# against the RTL relies on. The stock script calls hierarchy as an imported
# command, so this procedure takes its place.
proc hierarchy {args} {
  yosys hierarchy {*}$args
  yosys proc
  yosys memory_collect
  yosys memory_map
}

source $::env(SCRIPTS_DIR)/synth.tcl
