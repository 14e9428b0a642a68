yosys -import

set taps [expr {[info exists ::env(TAPS)] ? $::env(TAPS) : 6}]
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set out_dir $build_dir/synth
file mkdir $out_dir

source flow/synth_libs.tcl

# LIBERTY
read_liberty -lib -ignore_miss_dir -setattr blackbox {*}$macro_libs
read_liberty -lib $seq_lib $rvt_lib $lvt_lib

# RTL
set sources [exec python3 -c {import json; print(" ".join(json.load(open("design.json"))["files"]))}]
read_slang -G TAPS=$taps --top amxeq_slice {*}$sources
hierarchy -check -top amxeq_slice

# Clock gates and macros stay as instantiated
setattr -set keep 1 t:ICGx1_ASAP7_75t_R t:fakeram*

# COARSE
# The MAC lane stays a module of its own through synthesis. Flattened, its product is trimmed before alumacc sees
# the accumulate, so the multiply and the add become two carry chains in series instead of one multiply-add tree.
setattr -mod -set keep_hierarchy 1 lms_lane*
synth -top amxeq_slice -flatten -booth -run :fine

# FINE
# Carry chains go to Kogge-Stone prefix adders instead of ripple cells, because the MAC and adder-tree paths set the clock.
synth -top amxeq_slice -run fine:check -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# REGISTER NAMES
# Every flip-flop takes the name of the net that it drives, so scan and equivalence scripts find it by its RTL name.
# Where a register drives a port or a wire of another unit, opt_clean keeps the alphabetically first of those names.
splitnets
yosys rename -wire t:*DFF*
opt_clean -purge

# FLIP-FLOPS
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

# LOGIC
setundef -zero
set constr_file $out_dir/abc.constr
set constr [open $constr_file w]
puts $constr "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constr "set_load 3.898"
close $constr
# ABC sees no clock, so its target is what a register-to-register path has left of the core period after setup
# uncertainty (3%), flip-flop setup (about 28 ps) and clock-to-QN (about 70 ps) at SS.
# Logic maps to LVT alone. Given RVT as well, ABC took RVT for nine gates in ten, since both have the same area,
# and left four times the negative slack. Flip-flops, ties and port buffers stay RVT.
set core_period_ps [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 914.286}]
set abc_target [expr {round(0.97 * $core_period_ps - 28 - 70)}]
abc -liberty $lvt_lib -constr $constr_file -D $abc_target

# NETLIST CLEANUP
splitnets
opt_clean -purge
hilomap -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -o $out_dir/check.txt check
set stat_libs {}
foreach lib [list $seq_lib $rvt_lib $lvt_lib {*}$macro_libs] {
    lappend stat_libs -liberty $lib
}
tee -o $out_dir/stat.txt stat {*}$stat_libs
check -assert -mapped

# Standard cells and macros are counted apart, since the floorplan sizes the core from both.
set summary {}
foreach {label selection} {"standard cells" {t:* t:fakeram* %d} macros t:fakeram*} {
    tee -q -o $out_dir/stat.json stat -json {*}$stat_libs {*}$selection
    set file [open $out_dir/stat.json]
    set text [read $file]
    close $file
    regexp {"num_cells":\s*(\d+)} $text -> count
    regexp {"area":\s*([0-9.eE+-]+)} $text -> area
    lappend summary [format "%-16s %8d cells %12.3f um2" $label $count $area]
}
file delete $out_dir/stat.json
set file [open $out_dir/stat.txt a]
puts $file "\n[join $summary \n]"
close $file
puts "amxeq_slice at TAPS $taps:\n[join $summary \n]"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/amxeq_slice.v
