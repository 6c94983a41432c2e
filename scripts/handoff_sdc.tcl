source flow/settings.tcl
set mode $::env(CLOCK_MODE)
set handoff_dir $build_dir/handoff
stage_hook handoff
file mkdir $handoff_dir/work

# DESIGN AND PARASITICS
# Both corners are loaded, so each port delay takes the reference register that the flow takes, the one nearest the
# mean clock arrival at either corner.
read_db $build_dir/eco/final.odb
set corner_libs [dict create slow $slow_libs fast $fast_libs]
set read_libs {}
dict for {corner libs} $corner_libs {
  foreach lib $libs {
    if {$lib ni $read_libs} {
      read_liberty $lib
      lappend read_libs $lib
    }
  }
}
dict for {corner libs} $corner_libs {
  define_scene $corner -liberty $libs
}
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 {*}$layer_rc_m8
set_layer_rc -layer M9 {*}$layer_rc_m9
set_thread_count $threads
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set ::clock_tree_built 1

# RECORDER
# Each constraint command that a file under constraints/ runs is applied and written out with its words evaluated,
# objects by name, under the comments that stand above it in its file. Commands run from procs, such as those
# behind the mean arrival, are applied only.
namespace eval recorder {
  variable commands {
    create_clock create_generated_clock group_path set_clock_gating_check set_clock_groups set_clock_latency
    set_clock_sense set_sense set_clock_transition set_clock_uncertainty set_data_check set_disable_timing
    set_false_path set_ideal_latency set_ideal_network set_ideal_transition set_input_delay set_max_delay
    set_max_time_borrow set_min_delay set_min_pulse_width set_multicycle_path set_output_delay
    set_propagated_clock set_case_analysis set_drive set_driving_cell set_fanout_load set_input_transition
    set_load set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_fanout
    set_max_transition set_min_capacitance set_operating_conditions set_port_fanout_number set_resistance
    set_timing_derate set_voltage set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group set_units current_design set_hierarchy_separator
    unset_case_analysis unset_clock_latency unset_clock_transition unset_clock_uncertainty
    unset_disable_timing unset_input_delay unset_output_delay unset_path_exceptions unset_propagated_clock
    unset_timing_derate
  }
  variable root [file normalize constraints]
  variable lines {}
  variable cursor {}
  variable text {}
  variable model {}
  variable budget_noted 0
  variable checked {}

  proc constraint_site {frame} {
    variable root
    if {[dict get $frame type] ne "source" || ![dict exists $frame file]} {
      return {}
    }
    set file [file normalize [dict get $frame file]]
    if {[string first $root/ $file] != 0} {
      return {}
    }
    return [list $file [dict get $frame line]]
  }

  proc load_lines {file} {
    variable lines
    variable cursor
    if {![dict exists $lines $file]} {
      set channel [open $file]
      dict set lines $file [split [read $channel] \n]
      close $channel
      dict set cursor $file 0
    }
  }

  proc put {line {both 1}} {
    variable text
    variable model
    append text $line \n
    if {$both} {
      append model $line \n
    }
  }

  # Comment blocks between the file's last written line and this one. A block over a proc explains the file's
  # own Tcl, not a constraint, and is left out.
  proc flush_comments {file line} {
    variable lines
    variable cursor
    variable text
    load_lines $file
    set source [dict get $lines $file]
    set block {}
    for {set index [dict get $cursor $file]} {$index < $line - 1} {incr index} {
      set trimmed [string trim [lindex $source $index]]
      if {[string index $trimmed 0] eq "#"} {
        lappend block $trimmed
        continue
      }
      if {[llength $block]} {
        set next $index
        while {$next < [llength $source] && [string trim [lindex $source $next]] eq ""} {
          incr next
        }
        if {![string match "proc *" [string trim [lindex $source $next]]]} {
          if {$text ne ""} {
            put ""
          }
          foreach comment $block {
            put $comment
          }
        }
        set block {}
      }
    }
    if {[llength $block]} {
      if {$text ne ""} {
        put ""
      }
      foreach comment $block {
        put $comment
      }
    }
    dict set cursor $file [expr {max([dict get $cursor $file], $line)}]
  }

  proc object_kind {word} {
    if {![llength $word]} {
      return ""
    }
    set kind ""
    foreach item $word {
      if {![regexp {^_[0-9a-f]+_p_(Port|Pin|Clock|LibertyCell|Instance|Net)$} $item -> found]} {
        return ""
      }
      if {$kind ne "" && $found ne $kind} {
        return ""
      }
      set kind $found
    }
    return $kind
  }

  proc names {objects} {
    lsort -dictionary [lmap object $objects { get_full_name $object }]
  }

  # Bus ports are named by their bus where the list holds every bit, and the whole of the inputs or outputs by
  # all_inputs or all_outputs.
  proc port_words {ports} {
    set wanted [names $ports]
    foreach group {all_inputs all_outputs} {
      if {$wanted eq [names [$group]]} {
        return "\[$group\]"
      }
    }
    set widths {}
    foreach port [concat [all_inputs] [all_outputs]] {
      if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
        dict incr widths $bus
      }
    }
    set taken {}
    foreach name $wanted {
      if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
        dict incr taken $bus
      }
    }
    set patterns {}
    foreach name $wanted {
      if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus] && [dict get $taken $bus] == [dict get $widths $bus]} {
        set name "$bus\[*\]"
      }
      if {$name ni $patterns} {
        lappend patterns $name
      }
    }
    return [getter get_ports $patterns]
  }

  # Names in one pair of braces, a few to a line.
  proc getter {command names} {
    if {[llength $names] == 1 && [lindex $names 0] eq [list [lindex $names 0]]} {
      return "\[$command [lindex $names 0]\]"
    }
    set lines {}
    set line ""
    foreach name $names {
      if {[regexp {[\s{}\\]} $name]} {
        error "handoff_sdc: $name can't stand in braces"
      }
      if {[string length $line] + [string length $name] > 100} {
        lappend lines $line
        set line ""
      }
      append line [expr {$line eq "" ? "" : " "}] $name
    }
    lappend lines $line
    return "\[$command {[join $lines "\n  "]}\]"
  }

  proc object_words {kind objects} {
    switch $kind {
      Port {
        set words [port_words $objects]
      }
      Pin {
        set words [getter get_pins [names $objects]]
      }
      Clock {
        set words [getter get_clocks [names $objects]]
      }
      Instance {
        set words [getter get_cells [names $objects]]
      }
      Net {
        set words [getter get_nets [names $objects]]
      }
      LibertyCell {
        # Any library's cell of that name, so that the file serves every corner.
        set cells [lsort -unique [lmap object $objects { $object name }]]
        set words [getter get_lib_cells [lmap cell $cells { string cat */ $cell }]]
      }
    }
    check_words $words $kind $objects
    return $words
  }

  # Every object list is read back by its words, which must give exactly the objects recorded.
  proc check_words {words kind objects} {
    variable checked
    if {[dict exists $checked $words]} {
      return
    }
    set found [uplevel #0 [string range $words 1 end-1]]
    if {$kind eq "LibertyCell"} {
      set want [lsort -unique [lmap object $objects { $object name }]]
      set have [lsort -unique [lmap object $found { $object name }]]
    } else {
      set want [names $objects]
      set have [names $found]
    }
    if {$want ne $have} {
      error "handoff_sdc: $words gives [llength $have] objects, not the [llength $want] recorded"
    }
    dict set checked $words 1
  }

  proc format_command {name words} {
    set line $name
    foreach word $words {
      set kind [object_kind $word]
      if {$kind ne ""} {
        append line " " [object_words $kind $word]
      } elseif {[string match {_*_p_*} $word]} {
        error "handoff_sdc: $name has a word of objects that can't be named: $word"
      } else {
        append line " " [list $word]
      }
    }
    return $line
  }

  proc command {name words} {
    variable budget_noted
    set site [constraint_site [info frame -2]]
    if {[llength $site]} {
      flush_comments {*}$site
      set line [format_command $name $words]
      if {$name in {set_driving_cell set_load}} {
        if {!$budget_noted} {
          put "# The driver and load below are the block's budgets from the specification, not cells of the chip." 0
          set budget_noted 1
        }
        put $line 0
      } else {
        put $line
      }
    }
    uplevel 2 [list ::recorder_real_$name {*}$words]
  }

  proc source_file {words} {
    variable root
    set site [constraint_site [info frame -2]]
    if {[llength $site]} {
      flush_comments {*}$site
    }
    set file [file normalize [lindex $words end]]
    if {[string first $root/ $file] == 0} {
      load_lines $file
    }
    uplevel 2 [list ::recorder_real_source {*}$words]
  }

  proc start {} {
    variable commands
    foreach name $commands {
      if {[info commands ::$name] ne ""} {
        rename ::$name ::recorder_real_$name
        proc ::$name {args} "::recorder::command [list $name] \$args"
      }
    }
    rename ::source ::recorder_real_source
    proc ::source {args} {::recorder::source_file $args}
  }

  proc stop {} {
    variable commands
    rename ::source {}
    rename ::recorder_real_source ::source
    foreach name $commands {
      if {[info commands ::recorder_real_$name] ne ""} {
        rename ::$name {}
        rename ::recorder_real_$name ::$name
      }
    }
  }
}

# CONSTRAINTS OF THE MODE
recorder::start
source $constraint_dir/$mode.sdc
recorder::stop

# A constraint command that the recorder does not know would be applied and not written, so none may stand in the
# files read.
dict for {file lines} $recorder::lines {
  foreach name [regexp -all -inline -line {^\s*(?:set_|create_|unset_|group_path)\w*} [join $lines \n]] {
    if {[string trim $name] ni $recorder::commands} {
      error "handoff_sdc: [file tail $file] uses [string trim $name], which is not recorded"
    }
  }
}

# FILES
# The hand-off file stands alone. The timing model's copy has no drivers or loads, which it would count into every
# arc.
set title "# Constraints of dcoh in $mode mode, written by scripts/handoff_sdc.tcl from $constraint_dir/$mode.sdc."
set units "set_units -time ps -capacitance fF"
set channel [open $handoff_dir/work/model_$mode.sdc w]
puts $channel "$title\n$units\n\n$recorder::model"
close $channel
set channel [open $handoff_dir/dcoh_$mode.sdc w]
puts $channel "$title\n$units\n\n$recorder::text"
close $channel
puts "wrote $handoff_dir/dcoh_$mode.sdc"
