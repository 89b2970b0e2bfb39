set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

# SLICE VIEW WITH THE PORT LOAD OF ITS SIGN-OFF
# A run-time copy of the slow view gives every output the 10 fF that
# signoff/tse_slice.toml loads the slice's ports with.
set source [open $build/slice/abstract/tse_slice_slow.lib]
set text [read $source]
close $source
regsub -all {(\n(\s*)direction : output;)} $text "\\1\n\\2max_capacitance : 0.01;" text
set view /tmp/tse_slice_slow_port_load.lib
set copy [open $view w]
puts -nonewline $copy $text
close $copy

read_db $build/top/results/ihp-sg13g2/tse_top/eco2/6_final.odb
read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/top/views/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $view
read_spef $build/signoff/tse_top/parasitics/slow_1p08V_125C.spef

set sdc_mode func
read_sdc constraints/tse_top_func.sdc
report_check_types -max_capacitance -violators
