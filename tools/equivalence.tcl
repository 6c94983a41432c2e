lassign $argv work netlist stages
set sources [lrange $argv 3 end]
set lib_dir $env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {RVT LVT SLVT} {
  lappend libraries $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  foreach group {INVBUF_VT_SS_nldm_220122 AO_VT_SS_nldm_211120 OA_VT_SS_nldm_211120 SIMPLE_VT_SS_nldm_211120} {
    lappend libraries $lib_dir/asap7sc7p5t_[string map [list VT $vt] $group].lib.gz
  }
}
lappend libraries $lib_dir/fakeregfile_128x64.lib

# INPUTS
# eqcheck refuses paths through links and inputs in its own folder, so WORK_DIR is a real folder and the inputs go
# into in/ below it.
file delete -force $work/in
file mkdir $work/in
file copy $stages $work/in/stages

# REFERENCE
# The RTL ties the scan outputs low and the netlist drives them from the chains, so neither side keeps them.
set command [list gatesyn ref --top dcoh -o $work/in/ref.v --remove-port scan_out --findings $work/findings.txt]
foreach lib $libraries {
  lappend command --lib $lib
}
exec {*}$command {*}$sources >@ stdout 2>@ stderr

# FINDINGS OF THE REFERENCE
# An x of the reference is refused, as are undriven nets, z, latches, full or parallel cases and a stopped run. Only
# x constants ("Const") pass. The reference writes one for the unused arm of a register that holds its value (the
# tracker's up and down counters), and also for an x written in the RTL. The job makes the netlist agree for every
# value of such an x, so it can fail the proof but never hide a difference.
set channel [open $work/findings.txt]
set findings [split [read $channel] \n]
close $channel
set refused 0
foreach line $findings {
  if {$line eq ""} {
    continue
  }
  if {![regexp {^(\S+)\s+(.*)$} $line -> kind place]} {
    puts stderr "reference findings, unread line: $line"
    incr refused
  } elseif {$kind eq "x" && [regexp {^Const in \S+$} $place]} {
    puts "reference x constant: $place"
  } elseif {$kind in {x undriven z full_case parallel_case latch stop}} {
    puts stderr "reference refused, $kind: $place"
    incr refused
  }
}
if {$refused > 0} {
  exit 1
}

# NETLIST WITHOUT SCAN OUTPUTS
set channel [open $netlist]
set text [read $channel]
close $channel

# The synthesized netlist drives the scan outputs through buffers and the placed one by assigns, so the port becomes
# a wire that nothing reads.
regsub {\n(\s*)output \[7:0\] scan_out;} $text "\n\\1wire \[7:0\] scan_out;" text
if {![regsub {(module dcoh\s*\([^)]*?),\s*scan_out\s*\)} $text {\1)} text]} {
  regsub {(module dcoh\s*\([^)]*?)\s*scan_out\s*,} $text {\1} text
}
set channel [open $work/in/net.v w]
puts -nonewline $channel $text
close $channel

# JOB
# Four clocks, so the pulse rule is off and crossings are left to the crossing check; scan_en is held low, which
# compares the scan registers in functional mode.
set job [open $work/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: 'dcoh'"
puts $job "verilog_design2_top: 'dcoh'"
puts $job "liberty_files: \[[join [lmap lib $libraries { string cat ' $lib ' }] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \[clk_cxl, clk_fab, clk_ring, clk_scan\]"
puts $job "control_rule: off"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $env(EQUIV_THREADS)"
puts $job "budget_wall_s: $env(EQUIV_WALL_S)"
puts $job "report_json: report.json"
puts $job "log_file: eqcheck.log"
close $job
