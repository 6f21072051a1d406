set mode $::env(MODE)
set sdc constraints/rfseq_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/sky130hd

# routed design at the slow corner
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
read_lef build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
read_def build/flow/final/6_final.def
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef build/handoff/rfseq_ss_100C_1v60.spef

proc pin_group {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  set instance [string range $name 0 [expr {$slash - 1}]]
  set port [string range $name [expr {$slash + 1}] end]
  # an unnamed cell from synthesis is named by its library cell and what it drives
  if {[regexp {^_[0-9]+_$} $instance]} {
    set cell [get_cells $instance]
    set output [lindex [get_pins -of_objects $cell -filter "direction == output"] 0]
    set reached {}
    foreach pin [sta::find_fanout_pins [list $output] 1 1 0 0 0 1] {
      lappend reached [get_full_name $pin]
    }
    set reached [lsort $reached]
    return "$instance ([get_property $cell ref_name], to [llength $reached] endpoints from [lindex $reached 0] to [lindex $reached end])/$port"
  }
  regsub {\$_.*$} $instance {} instance
  regsub -all {\[[0-9]+\]} $instance {[*]} instance
  return "$instance/$port"
}

proc print_groups {pins} {
  set counts [dict create]
  foreach pin $pins {
    dict incr counts [pin_group $pin]
  }
  foreach group [lsort [dict keys $counts]] {
    puts [format "    %6d  %s" [dict get $counts $group] $group]
  }
}

proc option_value {words option} {
  set index [lsearch -exact $words $option]
  if {$index < 0} {
    return ""
  }
  return [lindex $words [expr {$index + 1}]]
}

proc port_or_pin_list {objects} {
  set pins {}
  foreach object $objects {
    switch [sta::object_type $object] {
      Port {lappend pins [sta::get_port_pin $object]}
      Pin {lappend pins $object}
      default {error "exception object [get_full_name $object] is neither a port nor a pin"}
    }
  }
  return $pins
}

# exception lines, continuations joined
set stream [open $sdc]
set lines [split [read $stream] \n]
close $stream

set exception_commands {set_case_analysis set_false_path set_max_delay set_min_delay
  set_multicycle_path set_disable_timing set_clock_groups set_clock_sense
  set_data_check set_sense}
set exceptions {}
set text ""
for {set number 1} {$number <= [llength $lines]} {incr number} {
  set line [lindex $lines [expr {$number - 1}]]
  if {$text eq ""} {
    set first $number
  }
  append text [string trimright $line \\] " "
  if {[string index $line end] eq "\\"} {
    continue
  }
  set text [string trim $text]
  set command [lindex [split $text] 0]
  if {[lsearch -exact $exception_commands $command] >= 0} {
    lappend exceptions [list $first $command $text]
  }
  set text ""
}
if {[llength $exceptions] == 0} {
  error "no exception found in $sdc"
}

puts "mode $mode, $sdc"

set path_total 0
set path_union {}
foreach exception $exceptions {
  lassign $exception number command text
  set words [uplevel #0 [list eval "list [string range $text [string length $command] end]"]]
  puts ""
  puts "$sdc:$number $text"

  switch $command {
    set_case_analysis {
      # endpoints that the constant reaches and holds, which the timer no longer times as data
      set pins [port_or_pin_list [lindex $words end]]
      set held {}
      foreach pin [sta::find_fanout_pins $pins 1 1 0 0 0 1] {
        if {[sta::pin_sim_logic_value $pin] ne "X"} {
          lappend held $pin
        }
      }
      puts "  case analysis: [llength $held] endpoints held at a constant"
      print_groups $held
    }
    set_max_delay -
    set_min_delay -
    set_false_path -
    set_multicycle_path {
      if {[option_value $words -through] ne "" || [option_value $words -to] ne ""} {
        error "$sdc:$number: only -from exceptions are counted here"
      }
      set from [option_value $words -from]
      if {$from eq ""} {
        error "$sdc:$number: an exception without -from would be a blanket"
      }
      set pins [port_or_pin_list $from]

      # endpoints that a path from the start points reaches, with constants applied
      set covered [sta::find_fanout_pins $pins 1 1 0 0 0 0]

      # a max delay must time exactly those endpoints
      if {$command eq "set_max_delay"} {
        set timed {}
        foreach path [find_timing_paths -from $from -path_delay max \
                        -group_path_count 1000000 -endpoint_path_count 1] {
          lappend timed [get_full_name [get_property $path endpoint]]
        }
        set names {}
        foreach pin $covered {
          lappend names [get_full_name $pin]
        }
        if {[lsort $timed] ne [lsort $names]} {
          error "$sdc:$number: [llength $timed] endpoints timed by the max delay, [llength $names] in the fanout"
        }
      }

      puts "  path exception: [llength $covered] endpoints"
      print_groups $covered
      incr path_total [llength $covered]
      foreach pin $covered {
        dict set path_union [get_full_name $pin] 1
      }
    }
    default {
      error "$sdc:$number: $command is not counted by this report"
    }
  }
}

puts ""
puts "mode $mode: $path_total endpoints counted over the path exceptions, [dict size $path_union] distinct"
