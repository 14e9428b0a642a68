set stage_input pdn/pdn.odb
source flow/setup.tcl
set out_dir $build_dir/place
file mkdir $out_dir

# GLOBAL PLACEMENT
# scan_en is held at 0 until the chains are stitched: unbuffered, with an SE and an SI pin on
# every flop, it would set the worst slack and so the net weights.
set_case_analysis 0 [get_ports scan_en]
# The standard cells fill about a quarter of the area that the macros leave free, so the target
# density sets how tightly each unit packs around its own data rather than the overall fill.
set place_density 0.60
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1

# SCAN CHAINS
source flow/scan_stitch.tcl
unset_case_analysis [get_ports scan_en]

# LEGALIZATION
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
write_db $out_dir/global_place.odb
