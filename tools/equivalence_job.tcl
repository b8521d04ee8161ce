# eqcheck job of one level: tclsh tools/equivalence_job.tcl TOP CLOCKS CONSTANTS THREADS LIBRARIES..
lassign $argv top clocks constants threads
set libraries [lrange $argv 4 end]

proc quoted {items} {
  join [lmap item $items { string cat ' $item ' }] {, }
}

# Inputs sit in inputs/ below the job, because eqcheck reads none from its own folder
puts "input_paths:"
puts "  - \['inputs/reference.v', 'inputs/reference.v.boxes'\]"
puts "  - \['inputs/netlist.v', 'inputs/reference.v.boxes'\]"
puts "verilog_design1_top: '$top'"
puts "verilog_design2_top: '$top'"
puts "liberty_files: \[[quoted $libraries]\]"

# As gatesyn's reference is written: every register free, the netlist's
# power-up taken as one of the reference's
puts "mode: replace"
puts "golden_x: free"
puts "coarse_cells: true"
puts "clock: \[[quoted $clocks]\]"
if {[llength $clocks] > 1} {
  puts "control_rule: off"
}
if {[llength $constants]} {
  puts "constants: {[join [lmap {name value} $constants { string cat $name ": " $value }] {, }]}"
}
puts "hints: \['inputs/stages'\]"

puts "threads: $threads"
puts "budget_wall_s: 1800"
puts "report_json: 'report.json'"
puts "log_file: 'eqcheck.log'"
