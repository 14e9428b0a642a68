# PARASITICS OF A DATABASE WITHOUT ROUTED WIRES
# Sourced ahead of flow/one_corner.tcl, which reads the folder's SPEF. With TREE_PARASITICS set to
# global_route, the SPEF is replaced by the parasitics of a global route, with the routing stage's
# layers and adjustments (flow/route.tcl): on the tree stage's database they read each clock leaf
# 11 to 30 ps later than the routed wires, where the placement estimate read them 28 ps earlier to
# 12 ps later (leaf table of release 1.3's recorded run). With placement, the flow's placement
# estimate stands in, with the clock nets on M5 as in flow/setup.tcl.
set tree_parasitics [expr {[info exists ::env(TREE_PARASITICS)] ? $::env(TREE_PARASITICS) : "spef"}]
if {$tree_parasitics ni {spef placement global_route}} {
    error "TREE_PARASITICS is '$tree_parasitics', not spef, placement or global_route"
}
if {$tree_parasitics ne "spef"} {
    rename read_spef ::tree_stock_read_spef
    proc read_spef {args} {
        source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
        set_wire_rc -clock -layer M5
        if {$::tree_parasitics eq "placement"} {
            estimate_parasitics -placement
            return
        }
        set_thread_count 4
        set_routing_layers -signal M2-M7 -clock M4-M7
        set_global_routing_layer_adjustment M2-M7 0.25
        set_macro_extension 2
        global_route -congestion_iterations 100
        estimate_parasitics -global_routing
    }
}
