set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set final_dir [expr {[info exists ::env(FINAL_DIR)] ? $::env(FINAL_DIR) : "$build_dir/eco_final"}]
set views_dir [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : $final_dir}]
set lane_dir [expr {[info exists ::env(LANE_DIR)] ? $::env(LANE_DIR) : "$build_dir/lane"}]
set design amxeq_slice

# LANE FIGURES IN PS
# The neighbour skew is the proposal in the integration notes: the lane tree delivers core_clk to
# two abutted slices within 30 ps of each other. It is applied in the worse direction for each check.
# A clock grade gives its period and port budgets in LANE_PERIOD and LANE_BUDGETS.
set period [expr {[info exists ::env(LANE_PERIOD)] ? $::env(LANE_PERIOD) : 914.286}]
set setup_uncertainty [expr {0.03 * $period}]
set hold_uncertainty 10.0
set neighbour_skew [expr {[info exists ::env(LANE_SKEW)] ? $::env(LANE_SKEW) : 30.0}]
array set budget {chain 320.0 window 410.0 total 500.0 dac 365.0}
if {[info exists ::env(LANE_BUDGETS)]} {
    array set budget $::env(LANE_BUDGETS)
}
set output_load 5.0

# DRIVER
# Writes the pair's netlist, runs setup at SS and hold at FF in a session each, and prints one table.
if {![info exists ::env(LANE_CHECK)]} {
    file mkdir $lane_dir
    set stream [open $lane_dir/lane_pair.v w]
    puts $stream "module lane_pair (core_clk, win_data, win_valid, gtot_data, gtot_valid, dac_data, dac_valid);
  input core_clk;
  input \[127:0\] win_data;
  input win_valid;
  input \[31:0\] gtot_data;
  input gtot_valid;
  output \[31:0\] dac_data;
  output dac_valid;
  wire \[31:0\] chain_data;
  wire chain_valid;

  $design slice_west (.core_clk(core_clk), .win_data(win_data), .win_valid(win_valid),
    .gtot_data(gtot_data), .gtot_valid(gtot_valid), .dac_data(dac_data), .dac_valid(dac_valid),
    .chain_out_data(chain_data), .chain_out_valid(chain_valid));
  $design slice_east (.core_clk(core_clk), .chain_in_data(chain_data), .chain_in_valid(chain_valid));
endmodule"
    close $stream

    set rows {}
    set misses 0
    foreach {check corner} {setup ss hold ff} {
        set log $lane_dir/lane_${check}_$corner.log
        set status [catch {
            exec env LANE_CHECK=$check LANE_CORNER=$corner BUILD_DIR=$build_dir FINAL_DIR=$final_dir \
                VIEWS_DIR=$views_dir LANE_DIR=$lane_dir LANE_SKEW=$neighbour_skew \
                sta -no_init -no_splash -exit -threads 1 [info script] > $log 2>@1
        }]
        set found 0
        set text [exec cat $log]
        foreach line [split $text "\n"] {
            if {[regexp {^ROW\t(.*)$} $line -> fields]} {
                lappend rows [split $fields "\t"]
                incr found
            }
        }
        if {!$found || ($status && ![regexp {\nDONE\n} "\n$text\n"])} {
            lappend rows [list $check $corner session "failed, see $log" - - MISS]
        }
    }

    puts "lane pair from $views_dir, period $period ps, neighbour skew $neighbour_skew ps, abutted chain wire of zero length"
    puts [format "%-6s %-3s %-48s %-10s %-10s %-9s %s" check cnr item figure limit margin result]
    foreach row $rows {
        puts [format "%-6s %-3s %-48s %-10s %-10s %-9s %s" {*}$row]
        if {[lindex $row end] eq "MISS"} {
            incr misses
        }
    }
    puts [expr {$misses ? "lane_compose: FAIL ($misses missed)" : "lane_compose: PASS"}]
    exit [expr {$misses > 0}]
}

# SESSION
set check $::env(LANE_CHECK)
set corner $::env(LANE_CORNER)
proc emit {args} {
    puts "ROW\t[join $args \t]"
}
proc judge {label figure limit margin} {
    global check corner
    emit $check $corner $label [format %.1f $figure] $limit [format %+.1f $margin] [expr {$margin >= 0 ? "ok" : "MISS"}]
}
proc ps {seconds} {
    return [sta::time_sta_ui $seconds]
}

read_liberty $views_dir/${design}_$corner.lib
read_verilog $lane_dir/lane_pair.v
link_design lane_pair

# Mean clock arrival at the slice's registers, from its own table beside the Liberty view
set stream [open $views_dir/${design}_${corner}_arrival.csv]
gets $stream
while {[gets $stream line] >= 0} {
    lassign [split $line ","] clock value
    set mean($clock) $value
}
close $stream
set arrival $mean(core_clk)

# CLOCK
# One ideal clock. Each slice's own tree is inside its arcs, so its clock pin is the reference,
# and the skew moves the east slice's pin: earlier for setup, later for hold.
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks core_clk]
set_clock_latency [expr {$check eq "setup" ? -$neighbour_skew : $neighbour_skew}] [get_pins slice_east/core_clk]

# NORTH AND SOUTH AT EXACTLY THE OUTSIDE SHARE
# The neighbours' registers are clocked at the slice's mean register arrival, which the budgets
# count from, so an input arrives at mean + budget and an output is due budget before the next mean.
set window_ports [get_ports {win_data* win_valid}]
set total_ports [get_ports {gtot_data* gtot_valid}]
set dac_ports [get_ports {dac_data* dac_valid}]
set_input_delay -clock core_clk -max [expr {$arrival + $budget(window)}] $window_ports
set_input_delay -clock core_clk -min $arrival $window_ports
set_input_delay -clock core_clk -max [expr {$arrival + $budget(total)}] $total_ports
set_input_delay -clock core_clk -min $arrival $total_ports
set_output_delay -clock core_clk -max [expr {$budget(dac) - $arrival}] $dac_ports
set_output_delay -clock core_clk -min [expr {-$arrival}] $dac_ports
set_load $output_load $dac_ports

proc worst_end {args} {
    return [lindex [find_timing_paths {*}$args -group_path_count 1 -endpoint_path_count 1] 0]
}

# CHAIN ACROSS THE ABUTMENT
set side [dict get {setup max hold min} $check]
set chain_ends [find_timing_paths -to [get_pins slice_east/chain_in_*] -path_delay $side \
    -group_path_count 1000 -endpoint_path_count 1]
if {[llength $chain_ends] != 33} {
    error "expected 33 chain paths, found [llength $chain_ends]"
}
set slack ""
set latest ""
set requirement ""
foreach end $chain_ends {
    set value [ps [$end slack]]
    if {$slack eq "" || $value < $slack} {
        set slack $value
        set worst $end
    }
    set value [ps [$end data_arrival_time]]
    if {$latest eq "" || ($check eq "setup" ? $value > $latest : $value < $latest)} {
        set latest $value
    }
    set value [ps [$end margin]]
    if {$requirement eq "" || $value > $requirement} {
        set requirement $value
    }
}
report_checks -to [[$worst path] pin] -path_delay $side -format full_clock -digits 2

if {$check eq "setup"} {
    set used [expr {2 * $budget(chain) + $neighbour_skew + $setup_uncertainty}]
    judge "chain budgets [format %g $budget(chain)] + [format %g $budget(chain)] + skew + uncertainty" $used [format %.1f $period] [expr {$period - $used}]

    # Each side against what its neighbour's budget leaves it. The slices' own SDC only holds each
    # side to the period less the budget, so the split is judged only with LANE_SPLIT=1, which the
    # chain input ECO has to meet.
    set output_side [expr {$latest - $arrival}]
    set input_side [expr {$requirement + $arrival}]
    foreach {label figure} [list "west clock-to-output after its mean arrival" $output_side \
                                 "east input requirement before its mean arrival" $input_side] {
        if {[info exists ::env(LANE_SPLIT)] && $::env(LANE_SPLIT) eq "1"} {
            judge $label $figure $budget(chain) [expr {$budget(chain) - $figure}]
        } else {
            emit $check $corner $label [format %.1f $figure] $budget(chain) \
                [format %+.1f [expr {$budget(chain) - $figure}]] note
        }
    }
    judge "chain setup slack, west to east" $slack - $slack
} else {
    judge "chain hold slack, west to east" $slack - $slack
}

foreach {label ports share} [list "north win_*" $window_ports $budget(window) "north gtot_*" $total_ports $budget(total)] {
    set end [worst_end -from $ports -path_delay $side]
    set share [expr {$check eq "setup" ? $share : 0}]
    judge "$label outside [format %.0f $share] ps, $check slack" [ps [$end slack]] - [ps [$end slack]]
}
set end [worst_end -to $dac_ports -path_delay $side]
set share [expr {$check eq "setup" ? $budget(dac) : 0}]
judge "south dac_* outside [format %.0f $share] ps, $check slack" [ps [$end slack]] - [ps [$end slack]]
report_checks -to $dac_ports -path_delay $side -format full_clock -digits 2
emit $check $corner "mean clock arrival used" [format %.1f $arrival] - - note
puts DONE
