proc fail {message} {
  puts "FAIL $message"
  exit 1
}

proc require_files {files} {
  foreach file $files {
    if {![file readable $file]} {
      fail "cannot read $file"
    }
    if {[file size $file] == 0} {
      fail "$file is empty"
    }
  }
}

# Reads one window's activity of every connected pin, from scripts/pin_activity.py, and returns the number of pins
# annotated and of pins left without activity. Those must be pins that no net reaches, such as an adder's unused
# carry.
proc read_mode_activity {activity} {
  sta::redirect_string_begin
  set failed [catch {
    read_saif -scope dcoh $activity
    report_activity_annotation -report_unannotated
  } error]
  set annotation [sta::redirect_string_end]
  if {$failed} {
    fail "reading $activity stopped: $error"
  }
  if {![regexp -line {^saif\s+(\d+)$} $annotation -> annotated] || $annotated == 0} {
    fail "no pin takes its activity from $activity"
  }
  set unconnected 0
  if {[regexp {Unannotated pins:\n(.*)$} $annotation -> listed]} {
    foreach name [regexp -all -inline {\S+} $listed] {
      set pin [get_pins -quiet $name]
      if {[llength $pin] != 1} {
        fail "cannot find the pin $name, which has no activity in $activity"
      }
      if {[$pin net] ne "NULL"} {
        fail "$name is on a net but has no activity in $activity"
      }
      incr unconnected
    }
  }
  return [list $annotated $unconnected]
}
