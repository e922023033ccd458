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

# Margins of the repair after global routing. In run R6 the repair at this
# step left setup at +10.1 ps (its margin of 10 ps) and 99 nets repaired for
# slew, but the routed design read -44.4 ps on the gather's tap registers
# into lane 2 (full, slow corner) and 693 pins over the slew limit, worst
# 417 ps against 320 ps: the detailed route came out 55 ps slower on that
# path and up to 30% slower in slew than this step's estimate. The repair
# here keeps 30 ps of setup and 20% of slew in hand for the route; the ECO
# on the routed database repairs the rest with extracted wires.
set ::env(SETUP_SLACK_MARGIN) [expr {[info exists ::env(GRT_SETUP_MARGIN)] ? $::env(GRT_SETUP_MARGIN) : 30}]
set ::env(SLEW_MARGIN)        [expr {[info exists ::env(GRT_SLEW_MARGIN)]  ? $::env(GRT_SLEW_MARGIN)  : 20}]
puts "Global route: repair margins $::env(SETUP_SLACK_MARGIN) ps setup, $::env(SLEW_MARGIN)% slew"
