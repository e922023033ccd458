# ============================================================================
# grt_pre.tcl : layer adjustments of the global route
# ============================================================================
# The platform takes a quarter of every layer's tracks off (0.25 on M2 to
# M7). With that, the first global route used 29% of the resources but left
# 108 gcells over capacity by one or two tracks after 30 rounds, 90 of them
# on M4 and M6 in the channels between facing bank macros, where the banks'
# M4 pins and the M6 straps meet the read and write data. M2 and M3 keep
# the platform's value for pin access; the upper horizontal and vertical
# layers keep a tenth.
#
# The adjustment is set here rather than in the platform's FASTROUTE_TCL,
# which the floorplan also reads, so that placement stays as it was.
set adjustment_low  [expr {[info exists ::env(GRT_ADJUST_LOW)]  ? $::env(GRT_ADJUST_LOW)  : 0.25}]
set adjustment_high [expr {[info exists ::env(GRT_ADJUST_HIGH)] ? $::env(GRT_ADJUST_HIGH) : 0.10}]
set_global_routing_layer_adjustment M2-M3 $adjustment_low
set_global_routing_layer_adjustment M4-M7 $adjustment_high
puts "Global route: layer adjustment $adjustment_low on M2 and M3, $adjustment_high on M4 to M7"
