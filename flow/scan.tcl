# dts scan chains

source flow/load.tcl
open_stage 3_global_place

# Stitch the scan chains by placement
source scripts/scan_stitch.tcl

write_db $build_dir/3_scan.odb
