# fbc hand-off views

source $::env(FBC_ROOT)/flow/setup.tcl
set views $::env(VIEWS)
set view $::env(VIEW)
read_db $build/final.odb

# Abstract and parasitics
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/fbc.lef
  read_libraries
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/fbc.spef
  if {![file exists $views/fbc.spef] || [file size $views/fbc.spef] == 0} {
    error "extraction wrote no parasitics to $views/fbc.spef"
  }
  puts "views: wrote $views/fbc.lef and $views/fbc.spef"
  exit
}

# Timing model of one corner
# Each corner is written in a session of its own, because with several loaded
# every model gets the slow corner's clock to output.
source $platform/liberty_suppressions.tcl
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_${view}_nldm_211120.lib.gz INVBUF_${vt}_${view}_nldm_220122.lib.gz \
                  OA_${vt}_${view}_nldm_211120.lib.gz SIMPLE_${vt}_${view}_nldm_211120.lib.gz \
                  SEQ_${vt}_${view}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_spef $views/fbc.spef

# Read the functional constraints without a driving cell on the clocks
# write_timing_model counts the clock port's driver into every arc, and the
# SoC's tree drives the clocks instead.
set file [open $::env(FBC_ROOT)/constraints/fbc_func.sdc]
set text [read $file]
close $file
set drivers [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $text {\1[all_inputs -no_clocks]} text]
if {$drivers != 1} { error "expected one set_driving_cell on all inputs in fbc_func.sdc, found $drivers" }
file mkdir $views/work
set file [open $views/work/fbc_func_views.sdc w]
puts -nonewline $file $text
close $file
set ::clock_tree_built 1
read_sdc $views/work/fbc_func_views.sdc

set name fbc_[string tolower $view]
write_timing_model -library_name $name -cell_name fbc $views/$name.lib
puts "views: wrote $views/$name.lib"
