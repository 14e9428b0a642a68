# ON-CHIP VARIATION
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM MACROS
# The fakeram macros have a typical view only. The library's own cells run about 1.35 times slower at SS and
# 0.77 times as fast at FF as at TT, so the macros are derated by those ratios at their corner, and by 10% both
# ways at TT. The corner's role comes from SIGNOFF_ROLE (Tcl or environment), which the flow sets too; a session
# without it is taken as the slow corner.
if {[info exists ::SIGNOFF_ROLE]} {
    set sram_role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set sram_role $::env(SIGNOFF_ROLE)
} else {
    set sram_role slow
}
switch -- $sram_role {
    slow    { lassign {0.90 1.35} sram_early sram_late }
    fast    { lassign {0.77 1.10} sram_early sram_late }
    typical { lassign {0.90 1.10} sram_early sram_late }
    default { error "derates.tcl: unknown corner role '$sram_role'" }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeram7_64x256} {
    set_timing_derate -cell_delay -early $sram_early [get_lib_cells */$macro]
    set_timing_derate -cell_delay -late $sram_late [get_lib_cells */$macro]
}
