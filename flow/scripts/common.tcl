# Shared setup for the OpenROAD stages

set flow_dir $::env(FLOW_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

set vt_tags {L R SL}
set macro_masters {fakeram_256x128 fakeram_256x64}

proc read_lefs {} {
  global platform vt_tags macro_masters
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vt_tags {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro $macro_masters {
    read_lef $platform/lef/$macro.lef
  }
}

# Slow and fast corners. The fakeram Liberty is a single typical view, so both corners read
# it and the SDC derates it by 10%.
proc read_libraries {} {
  global platform vt_tags macro_masters
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach {corner suffix} {slow SS fast FF} {
    foreach vt $vt_tags {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner \
          $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${suffix}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}VT_${suffix}_nldm_220122.lib.gz
      read_liberty -corner $corner \
        $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}VT_${suffix}_nldm_220123.lib
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

proc setup_design {} {
  global platform
  source $platform/setRC.tcl
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Stages that change no timing skip the Liberty files, which take a minute to read.
proc load_stage {name {timing 1}} {
  global flow_dir
  if {$timing} {
    read_libraries
  }
  read_db $flow_dir/$name.odb
  if {$timing} {
    setup_design
  }
}

proc save_stage {name} {
  global flow_dir
  write_db $flow_dir/$name.odb.tmp
  file rename -force $flow_dir/$name.odb.tmp $flow_dir/$name.odb
}

proc to_dbu {microns} {
  return [expr {round($microns * [[[ord::get_db] getTech] getDbUnitsPerMicron])}]
}

proc to_um {dbu} {
  return [expr {double($dbu) / [[[ord::get_db] getTech] getDbUnitsPerMicron]}]
}

# Pin sides for the pins that the floorplan does not fix: results on the south edge where
# the centre channel between the queue and bank 2 meets it, APB and test ports on the west
# edge.
proc constrain_pins {} {
  set block [ord::get_db_block]
  set south {}
  set west {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    switch -regexp $name {
      {^(clk|rst_n|s_axis_.*|ev_.*)$} {}
      {^res_} { lappend south $name }
      {^(apb_|pclk$|presetn$|test_mode$|scan_)} { lappend west $name }
      default { error "no side for port $name" }
    }
  }
  lassign [centre_channel] south_start south_end
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $south \
    -region [format "bottom:%.3f-%.3f" [expr {$south_start + 1}] [expr {$south_end - 1}]]
}

# The centre channel runs from the queue macro's east edge to the next macro east of it.
proc centre_channel {} {
  set block [ord::get_db_block]
  set queue_east ""
  set macro_west {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
      set queue_east [[$inst getBBox] xMax]
    }
    lappend macro_west [[$inst getBBox] xMin]
  }
  set channel_end [[$block getCoreArea] xMax]
  foreach x $macro_west {
    if {$x > $queue_east && $x < $channel_end} {
      set channel_end $x
    }
  }
  return [list [to_um $queue_east] [to_um $channel_end]]
}
