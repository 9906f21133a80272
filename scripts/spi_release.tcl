# SPI transfer reset release at the slow corner

source [file join [file dirname [info script]] .. flow settings.tcl]

set netlist [file normalize $::env(RELEASE_NETLIST)]
set spef [file normalize $::env(RELEASE_SPEF)]
set least $::env(RELEASE_LEAST_NS)
foreach file [list $netlist $spef] {
  if {![file exists $file]} {
    puts "FAIL spi_release: $file is missing"
    exit 1
  }
}

# Read the slow corner, the netlist and the constraints as the layout reads them once the tree is built
foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $netlist
link_design lippe_irt
cd $::env(RELEASE_ROOT)
set ::clock_tree_built 1
read_sdc $::env(RELEASE_SDC)
set_propagated_clock [all_clocks]
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
puts "spi_release: read $netlist with $::env(RELEASE_ROOT)/$::env(RELEASE_SDC) and $spef"

# Find the arm flag and the registers that take a new value at the first SCK rise
set flag [get_cells -quiet u_core.u_spi_slave.armed*]
set registers [get_cells -quiet {u_core.u_spi_slave.bit_count* u_core.u_spi_slave.shift_in*}]
if {[llength $flag] != 1 || [llength $registers] != 38} {
  puts "FAIL spi_release: found [llength $flag] arm flags and [llength $registers] bit counter and shift registers, not 1 and 38"
  exit 1
}

# Read the bound of the release path to each register
# A bound that ignores the clock latencies shows no SCK edge on its required side.
set failures 0
set worst ""
foreach register $registers {
  sta::redirect_string_begin
  report_checks -from $flag -to $register -format full_clock_expanded -digits 3
  set text [sta::redirect_string_end]
  set name [get_full_name $register]
  if {![regexp {(-?\d+\.\d+)\s+-?\d+\.\d+\s+max_delay} $text -> bound] || ![regexp {(-?\d+\.\d+)\s+slack} $text -> slack]} {
    puts "FAIL spi_release: no path from the arm flag bounded by set_max_delay to $name"
    incr failures
    continue
  }
  set latencies [regexp {clock spi_sck \(rise edge\)} $text]
  if {$bound > $least || !$latencies} {
    set counted [expr {$latencies ? "with" : "without"}]
    puts "FAIL spi_release: release to $name bounded by $bound ns $counted clock latencies, not by $least ns with them"
    incr failures
  }
  if {$worst eq "" || $slack < [lindex $worst 1]} {
    set worst [list $name $slack $bound]
  }
}

# Report the worst register, whose slack the sign-off judges
lassign $worst name slack bound
puts "spi_release: worst release slack $slack ns against a bound of $bound ns, at $name"
if {$failures > 0} {
  puts "FAIL spi_release: $failures of [llength $registers] release paths bounded otherwise than by the least time of $least ns"
  exit 1
}
puts "PASS spi_release: every release path from the arm flag to the bit counter and shift register bounded by $least ns, clock latencies included"
