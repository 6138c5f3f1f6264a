# Global routing of the placed design, to see whether the channel mouths between the macros need
# soft placement blockages

set start_stage 5_placed
source flow/setup.tcl

global_route -allow_congestion -verbose -congestion_report_file $build_dir/congestion.rpt
