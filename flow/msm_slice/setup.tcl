source [file join [file dirname [info script]] .. lib flow.tcl]

# DESIGN
set design msm_slice
set build_dir [env_or BUILD build/$design]
set netlist [env_or PNR_NETLIST $build_dir/synth/$design.v]
set func_sdc [env_or PNR_SDC constraints/func.sdc]

# KIT
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set tracks_script $platform_dir/openRoad/make_tracks.tcl
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t
set row_height 0.27
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L

set cell_lefs {}
set slow_libs {}
foreach flavour {L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  foreach library {AO_*VT_SS_nldm_211120.lib.gz INVBUF_*VT_SS_nldm_220122.lib.gz OA_*VT_SS_nldm_211120.lib.gz SIMPLE_*VT_SS_nldm_211120.lib.gz SEQ_*VT_SS_nldm_220123.lib} {
    lappend slow_libs $platform_dir/lib/NLDM/asap7sc7p5t_[string map [list * $flavour] $library]
  }
}

set bank_macro fakeram_256x128
set retry_macro fakeregfile_64x64
set macro_lefs [list $platform_dir/lef/$bank_macro.lef $platform_dir/lef/$retry_macro.lef]
set macro_libs [list $platform_dir/lib/NLDM/$bank_macro.lib $platform_dir/lib/NLDM/$retry_macro.lib]

# FLOORPLAN
set utilisation 0.47
set aspect_ratio 1.4
set core_margin 2.16                  ;# die edge to core, 8 rows
set cell_area_estimate [env_or CELL_AREA_UM2 ""]

set bank_slices 8
set bank_pin_channel 12.0
set datapath_channel 35.0
set south_band 20.0                   ;# AHB-Lite slave and reset logic below bank 1
set retry_pin_channel 10.0            ;# least width, the M7 reserve sets it
set retry_top_gap 8.0
set east_strip 25.0
set strip_margin 2.0                   ;# port registers kept this far inside the strip
set port_strip_ports adder_*
set macro_halo 2.0

# Pins are spread evenly over a span of their edge, given as fractions
# west to east or south to north. Interleaved groups alternate bit by bit.
set pin_plan {
  {edge north layers {M5} span {0.02 0.30} order concat
    ports {s_axis_scalar_tvalid s_axis_scalar_tready s_axis_scalar_tlast s_axis_scalar_tdata}}
  {edge north layers {M5} span {0.32 0.86} order concat
    ports {s_axis_point_tvalid s_axis_point_tready s_axis_point_tlast s_axis_point_tdata}}
  {edge east layers {M4 M6} span {0.67 0.99} order concat
    ports {adder_req_point}}
  {edge east layers {M4 M6} span {0.645 0.665} order concat
    ports {adder_req_valid adder_req_drain adder_req_last adder_rsp_valid}}
  {edge east layers {M4 M6} span {0.01 0.64} order interleave
    ports {adder_req_bucket adder_rsp_bucket}}
  {edge south layers {M5} span {0.25 0.75} order concat
    ports {hclk hresetn ahb_hsel ahb_haddr ahb_hwrite ahb_htrans ahb_hsize ahb_hwdata ahb_hready
      ahb_hreadyout ahb_hresp ahb_hrdata test_mode scan_en scan_in scan_out}}
  {edge west layers {M4} span {0.45 0.55} order concat
    ports {clk rst_n}}
}

# The top routes its HBM buses over the block on a third of the M7 tracks.
set min_routing_layer M2
set max_routing_layer M7
set reserve_layer M7
set reserve_fraction [expr {1.0 / 3.0}]

# Taps stand 50 um apart in each row and 25 um offset from row to row, which
# keeps every cell within 25 um of a tap against the 30 um rule.
set tap_distance 25.0
set pin_channel_density 0.4

# POWER GRID
set supply_layer M9
set bank_macro_mw 5.0
set retry_macro_mw 5.5

# PLACEMENT
set place_density 0.60
# Transitions are repaired to 120 ps here, which leaves room for the
# coupling of the buses in the macro channels that the estimate lacks.
set place_slew_margin 20
set case_ports {scan_en test_mode}
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# RUN
set_thread_count 8
