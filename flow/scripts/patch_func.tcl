# Patch in the functional mode, after the shift mode's
#
# Port registers first: R27's ECO left 7 of them 41 to 51 ps before the mean at FF, and
# 60 more within 4 ps of the 44.4 ps window, while at SS all lay within 49 ps of the mean,
# most within 10 ps. On the extracted wires, the port registers that FF finds more than
# 38 ps early get a delay buffer in front of them, leaf by leaf, if one buffer's 17 ps at SS
# keeps them within 30 ps of the mean there. Then setup and hold of the functional mode:
# setup, hold, setup and hold again. The margins leave room for the route that follows.
source flow/scripts/patch.tcl

proc port_register_names {} {
  set names [dict create]
  foreach port [all_inputs -no_clocks] {
    foreach inst [get_fanout -from $port -endpoints_only -only_cells -flat] {
      dict set names [get_full_name $inst] 1
    }
  }
  foreach port [all_outputs] {
    foreach inst [get_fanin -to $port -startpoints_only -only_cells -flat] {
      dict set names [get_full_name $inst] 1
    }
  }
  return $names
}

proc delay_early_ports {fast_limit slow_room passes buffer_master} {
  set names [port_register_names]
  for {set pass 1} {$pass <= $passes} {incr pass} {
    set arrivals [dict get [register_arrivals] clk]
    set means {}
    foreach corner {slow fast} {
      dict set means $corner [mean [lmap time [dict values [dict get $arrivals $corner]] {clock_ps $time}]]
    }
    set groups [dict create]
    dict for {pin time} [dict get $arrivals fast] {
      if {![dict exists $names [regsub {/CLK$} $pin {}]]} continue
      set fast [expr {[clock_ps $time] - [dict get $means fast]}]
      set slow [expr {[clock_ps [dict get $arrivals slow $pin]] - [dict get $means slow]}]
      if {$fast >= -$fast_limit || $slow > $slow_room} continue
      set iterm [sta::sta_to_db_pin [get_pins $pin]]
      dict lappend groups [[$iterm getNet] getId] $iterm
    }
    puts "patch_func: port registers pass $pass, [dict size $groups] leaves with registers over $fast_limit ps early at FF"
    if {![dict size $groups]} break
    set index 0
    dict for {id iterms} $groups {
      set sinks [lmap iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        list $iterm [to_um $x] [to_um $y]
      }]
      lassign [centre $sinks] x y
      set name "patch_port_delay_${pass}_$index"
      insert_buffer -buffer_cell $buffer_master -load_pins [lmap iterm $iterms {iterm_pin $iterm}] \
        -location [list $x $y] -buffer_name $name -net_name ${name}_net
      incr index
    }
  }
}

# Clock gates whose enable misses setup at SS, with registers that come early at FF, get a
# delay buffer in front of their clock pin. R28, the first trial of the patch stages (on
# R23's ECO database), left ev_valid to the queue's head gate enable at -3.3 ps in sign-off,
# a path that setup repair could not shorten, while that gate's registers sat about 40 ps before the
# mean at FF. The later gate clock gives the enable the buffer's delay, and takes its
# registers towards the mean at FF.
proc delay_gates_for_enables {slack_limit early_limit buffer_master} {
  set block [ord::get_db_block]
  set arrivals [dict get [register_arrivals] clk]
  set fast_mean [mean [lmap time [dict values [dict get $arrivals fast]] {clock_ps $time}]]
  set slow_mean [mean [lmap time [dict values [dict get $arrivals slow]] {clock_ps $time}]]
  set index 0
  foreach inst [$block getInsts] {
    if {![is_clock_gate $inst]} continue
    set enable [get_pins "[$inst getName]/ENA"]
    set slack [get_property $enable slack_max]
    if {$slack eq "" || $slack eq "INF" || $slack >= $slack_limit} continue
    set registers [branch_registers [[$inst findITerm GCLK] getNet]]
    set fast {}
    set slow {}
    foreach pin $registers {
      if {[dict exists $arrivals fast $pin]} {
        lappend fast [expr {[clock_ps [dict get $arrivals fast $pin]] - $fast_mean}]
        lappend slow [expr {[clock_ps [dict get $arrivals slow $pin]] - $slow_mean}]
      }
    }
    if {![llength $fast]} continue
    set latest_slow [tcl::mathfunc::max {*}$slow]
    set mean_fast [mean $fast]
    puts [format "patch_func: %s enable slack %.1f ps, %d registers at %.1f ps from the mean at FF, latest %.1f ps at SS" \
      [$inst getName] $slack [llength $fast] $mean_fast $latest_slow]
    if {$mean_fast > -$early_limit || $latest_slow > 13.0} continue
    set clock_pin [iterm_pin [$inst findITerm CLK]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell $buffer_master -load_pins [list $clock_pin] \
      -location [list [to_um $x] [to_um $y]] -buffer_name patch_gate_delay_$index \
      -net_name patch_gate_delay_${index}_net
    incr index
  }
  puts "patch_func: $index clock gates delayed for their enables"
}

patch_stage patch_func patch_shift func {
  if {[catch {delay_gates_for_enables 5.0 20.0 BUFx2_ASAP7_75t_L} message]} {
    puts "patch_func: gate delay stopped: $message"
  }
  delay_early_ports 38.0 13.0 2 BUFx2_ASAP7_75t_L
  report_port_registers patch_func_ports
  unset_case_analysis [get_ports {test_mode scan_en}]
  if {[catch {repair_design -slew_margin 10 -cap_margin 10 -verbose} message]} {
    puts "patch_func: design repair stopped: $message"
  }
  set_case_analysis 0 [get_ports {test_mode scan_en}]
  # In the first trial the first setup repair stopped with GRT-0703 (no route segment at a
  # pin) on the incremental global route, and the next one ran through, so a stopped repair
  # is started once more.
  foreach attempt {1 2} {
    if {![catch {repair_timing -setup -setup_margin 15 -repair_tns 100 -verbose} message]} break
    puts "patch_func: setup repair stopped: $message"
  }
  if {[catch {repair_hold 10 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_func: hold repair stopped: $message"
  }
  if {[catch {repair_timing -setup -setup_margin 10 -repair_tns 100 -verbose} message]} {
    puts "patch_func: setup repair stopped: $message"
  }
  # R27's ECO went from +6.6 to -20.0 ps of hold with its last setup repair, so hold is
  # repaired once more; hold repair keeps the setup slack that it finds.
  if {[catch {repair_hold 10 -max_buffer_percent 2 -verbose} message]} {
    puts "patch_func: hold repair stopped: $message"
  }
  record_figures patch_func_repaired func
}
