# Hand-off constraints: plain SDC that stands alone, read back in a fresh
# timing session on the hand-off netlist

set sdc $::env(CHECK_SDC)
set failures {}

# plain SDC
# Object queries and lists are the only commands allowed in brackets (a bracket
# after a name is a bus index), and every port budget is a number against
# a named clock.
set queries {list get_ports get_pins get_clocks get_cells get_nets get_lib_cells get_lib_pins
  all_inputs all_outputs all_clocks all_registers}
set handle [open $sdc]
set lines [split [string map [list "\\\n" " "] [read $handle]] \n]
close $handle

set budgets 0
set number 0
foreach line $lines {
  incr number
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[regexp {^source\M} $line]} {
    lappend failures "line $number sources a file: $line"
  }
  # braces quote names, which may hold a dollar sign
  regsub -all {\{[^{}]*\}} $line {{}} bare
  if {[string first "\$" $bare] >= 0} {
    lappend failures "line $number reads a variable: $line"
  }
  foreach {match command} [regexp -all -inline {(?:^|[^\w\]])\[\s*([^\s\]]+)} $bare] {
    if {$command ni $queries} {
      lappend failures "line $number runs $command: $line"
    }
  }
  if {[regexp {^set_(input|output)_delay\s+(\S+)} $line -> direction value]} {
    incr budgets
    if {![string is double -strict $value]} {
      lappend failures "line $number has a port budget that is not a number: $line"
    }
    if {![regexp {\s-clock\s} $line]} {
      lappend failures "line $number has a port budget without a clock: $line"
    }
  }
}
puts "check: $budgets port budgets in [llength $lines] lines"
if {!$budgets} {
  lappend failures "no port budget"
}

# read-back
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_TOP)
puts "check: reading $sdc"
if {[catch {read_sdc $sdc} error]} {
  lappend failures "read_sdc: $error"
}
puts "check: read"

# slack at the corner of the parasitics, if given
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "check: FAIL ([llength $failures] failures)"
  exit 1
}
puts "check: PASS"
