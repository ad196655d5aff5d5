# scan flip-flops of the top's own logic, chains stitched after global placement
source flow/common/scan.tcl
set swapped [swap_scan_flops scan_en]
puts "scan: $swapped flip-flops swapped"

save_stage 2_2_scan
