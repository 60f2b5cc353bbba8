source flow/common.tcl
source flow/top_clock.tcl

read_db $build_dir/5_eco.odb
read_timing_views
set ::clock_tree_built 1
read_constraints

# FINAL DATABASE
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

read_extracted $build_dir/6_final.odb $build_dir/6_final.spef

# REPORTS
report_top_clocks $reports_dir/final_clocks.txt
report_checks -corner slow -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/final_paths.txt
report_checks -corner fast -path_delay min -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} > $reports_dir/final_hold_paths.txt
report_summary $reports_dir/final_summary.txt [top_clock_summary]
