# USAGE
# VIEW=top|flat LIBS="..." TOP_NET=... SLICE_NET=... TOP_SPEF=... SLICE_SPEF=...
# SDC=constraints/tse_top_func.sdc sta -exit runs/20-port-reference.tcl
# Prints the register that the SDC's port budgets take as reference, the
# mean clock arrival behind it, and the worst hold paths from rec_tdata.

# DESIGN
set view $::env(VIEW)
foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_verilog $::env(TOP_NET)
if {$view eq "flat"} {
  read_verilog $::env(SLICE_NET)
}
link_design tse_top

# PARASITICS
proc read_parasitics {view} {
  read_spef $::env(TOP_SPEF)
  if {$view eq "flat"} {
    foreach slice [get_cells -filter "ref_name == tse_slice" *] {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
}
read_parasitics $view
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
read_parasitics $view

# REFERENCE
puts "view $view"
foreach {key pin} [array get ::clock_arrival::chosen] {
  puts "reference $key"
}
foreach clock {clk_core pclk} {
  lassign [::clock_arrival::measure $clock] name pins means
  puts [format "mean %s over %d registers: %.3f ns" $clock [dict size $pins] \
    [expr {[lindex $means 1] * 1e9}]]
}

# HOLD FROM THE RECORD INPUTS
report_checks -path_delay min -from [get_ports rec_tdata*] -format full_clock_expanded -digits 3
report_checks -path_delay min -from [get_ports rec_tdata*] -group_path_count 5 -endpoint_path_count 1 -format end
