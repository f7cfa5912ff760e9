# Clock arrivals at registers and macros, per clock and corner
#
# Uses the register latencies of /opt/signoff/sdc.tcl (midway between early and late, as
# sign-off measures port budgets), so the SDC must have been read in this session.

proc clock_ps {seconds} {
  return [expr {$seconds * 1e12}]
}

proc macro_clock_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set iterm [$inst findITerm clk]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend pins [sta::find_pin "[$inst getName]/clk"]
  }
  return $pins
}

# {clock {corner {pin seconds}}} for the registers, and the same for the macros.
proc register_arrivals {} {
  set found {}
  dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict set found $clock $corner [sta::get_full_name $pin] $time
      }
    }
  }
  return $found
}

proc macro_arrivals {} {
  sta::worst_slack_cmd max
  set found {}
  foreach pin [macro_clock_pins] {
    set vertex [lindex [$pin vertices] 0]
    dict for {clock corners} [::clock_arrival::at_vertex $vertex rise 1] {
      dict for {corner time} $corners {
        dict set found $clock $corner [get_full_name $pin] $time
      }
    }
  }
  return $found
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_report {path} {
  set registers [register_arrivals]
  set macros [macro_arrivals]
  set out [open $path w]
  puts $out [format "%-6s %-5s %7s %8s %8s %8s %8s" clock corner sinks min mean max skew]
  dict for {clock corners} $registers {
    dict for {corner pins} $corners {
      set times [lmap time [dict values $pins] {clock_ps $time}]
      puts $out [format "%-6s %-5s %7d %8.1f %8.1f %8.1f %8.1f" $clock $corner [llength $times] \
        [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
    }
  }
  puts $out ""
  puts $out [format "%-6s %-5s %-40s %8s %14s" clock corner macro arrival "to reg mean"]
  dict for {clock corners} $macros {
    dict for {corner pins} $corners {
      set register_mean [mean [lmap time [dict values [dict get $registers $clock $corner]] {clock_ps $time}]]
      dict for {pin time} $pins {
        puts $out [format "%-6s %-5s %-40s %8.1f %14.1f" $clock $corner $pin [clock_ps $time] \
          [expr {[clock_ps $time] - $register_mean}]]
      }
    }
  }
  close $out
  puts [exec cat $path]
}
