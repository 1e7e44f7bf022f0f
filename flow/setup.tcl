# Libraries and settings shared by the flow stages

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(BUILD)
set_thread_count $::env(THREADS)

# Technology and cells
# Only the floorplan reads the LEF files. Later stages take them from the
# database.
proc read_technology {} {
  read_lef $::platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $::platform/lef/fakeram_256x128.lef
  read_lef $::platform/lef/fakeram_256x64.lef
}

# Slow and fast corners
# The cells' Liberty comes first so that ps and fF are the session's units.
proc read_libraries {} {
  source $::platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner tag} {slow SS fast FF} {
    foreach vt {LVT RVT SLVT} {
      foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                      OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                      SEQ_${vt}_${tag}_nldm_220123.lib] {
        read_liberty -corner $corner $::platform/lib/NLDM/asap7sc7p5t_$file
      }
    }
    read_liberty -corner $corner $::platform/lib/NLDM/fakeram_256x128.lib
    read_liberty -corner $corner $::platform/lib/NLDM/fakeram_256x64.lib
  }
}

# One corner alone, as sign-off times it
proc read_corner_libraries {tag} {
  source $::platform/liberty_suppressions.tcl
  foreach vt {LVT RVT SLVT} {
    foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                    OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                    SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty $::platform/lib/NLDM/asap7sc7p5t_$file
    }
  }
  read_liberty $::platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $::platform/lib/NLDM/fakeram_256x64.lib
}

# Clock tree tiles across the core
# The spare-cell grid follows them too.
set tree_tiles_x 16
set tree_tiles_y 8

# Cells the tools may not pick
# SDF and ICG cells are placed by the flow itself, never by repair.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}

# Open the previous stage and read the constraints
proc load_stage {odb} {
  read_db $odb
  read_libraries
  set ::scan_enable_free 1
  read_sdc $::env(FBC_ROOT)/constraints/fbc_func.sdc
}

# Set layer parasitics for estimates
proc set_parasitics {} {
  source $::platform/setRC.tcl
  # M8 and M9 carry no signal, but the platform leaves them without
  # resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
  # Estimate clock wires on M5, where the tree is routed, instead of the
  # platform's average of the lower layers.
  set_wire_rc -clock -layer M5
  set_routing_layers -signal M2-M7 -clock M4-M7
}
