set build [expr {[info exists ::env(BUILD)] ? $::env(BUILD) : "build"}]
set kit $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib

read_db $build/top/results/ihp-sg13g2/tse_top/eco2/6_final.odb
read_liberty $kit/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $build/top/views/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $build/slice/abstract/tse_slice_slow.lib
read_spef $build/signoff/tse_top/parasitics/slow_1p08V_125C.spef

set sdc_mode func
read_sdc constraints/tse_top_func.sdc
report_checks -from [get_ports {rst_core_n presetn}] -to $reset_synchronizer_pins -group_path_count 6 -format end
