# Flow settings

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_name fakeregfile_128x64
set macro_lef $platform_dir/lef/$macro_name.lef
set macro_lib $lib_dir/$macro_name.lib

# List a corner's Liberty, LVT first so that flops and clock buffers are LVT
proc corner_libs {corner} {
  global lib_dir
  set date(SS) {211120 220122 211120 220123 211120}
  set date(TT) $date(SS)
  set date(FF) $date(SS)
  set libs {}
  foreach flavour {LVT RVT SLVT} {
    foreach family {AO INVBUF OA SEQ SIMPLE} stamp $date($corner) {
      set suffix [expr {$family eq "SEQ" ? "lib" : "lib.gz"}]
      lappend libs $lib_dir/asap7sc7p5t_${family}_${flavour}_${corner}_nldm_$stamp.$suffix
    }
  }
  return $libs
}
set cell_lefs {}
foreach flavour {L R SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Synthesis
set clock_period_ps 1176
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
# DFFHQx4 has no scan twin, so flops must map to DFFHQN.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*}
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set port_buffer {BUFx2_ASAP7_75t_L A Y}
# Map for four BUFx2 loads on every output
set abc_load_ff 3.9

# Floorplan
set site asap7sc7p5t
# The partition's outline, frozen with the release 1.0 RTL: a die of 130.086 x 91.260 um, sized then at
# 54% utilization and an aspect ratio of 1.45, and kept since
set core_sites 2389
set core_rows 334
set channel_width 12.0
set macro_halo 1.0
set top_signal_layer M6
set bottom_signal_layer M2
set ingress_pin_layer M5
set spine_pin_layers {M5 M3}

# Scan
set scan_chains 9
set scan_max_length 500
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Power grid
set rail_width 0.018
set m5_strap_width 0.216
set m5_strap_pitch 5.4
set m5_strap_offset 1.35
set macro_strap_pitch 1.35
set m6_strap_width 0.544
set m6_strap_pitch 6.0
set m6_north_strap 1
set m6_north_offset 1.5
set landing_channel_offset 1.5

# Placement
set place_density 0.62
set thread_count 8
