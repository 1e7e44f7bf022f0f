# Synthesis of one lane's frame marks for the ECO

yosys -import
set lane $::env(ECO_LANE)
set source $::env(ECO_SOURCE)
set out $::env(ECO_OUT)
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set dont_use {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  lappend dont_use -dont_use $cell
}

# Read the patched unit and its wrapper
read_slang -top fbc_eco_frame_marks -G LANE=$lane \
  $source/rtl/fbc_pkg.sv $source/rtl/fbc_frame_marks.sv $::env(FBC_ROOT)/eco/frame_marks_cells.sv
hierarchy -top fbc_eco_frame_marks
chformal -remove
synth -flatten -top fbc_eco_frame_marks
opt -purge

# Map enables and resets into logic
# The ECO adds no clock gate, so every flop becomes a plain flop.
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire {t:$_DFF_P_}
dfflibmap -liberty $nldm/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use

# Map the logic with every Vt flavour at SS
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    lappend libraries -liberty $nldm/asap7sc7p5t_$file
  }
}
foreach {option file} $libraries {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $file
}
set constraints $out.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc {*}$libraries \
  {*}$dont_use -constr $constraints -D 1250
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y
check -assert
stat
write_json $out.json
write_verilog -noattr $out.v
