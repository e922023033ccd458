# ============================================================================
# late_core_register.tcl : 40 buffers before one tap register's clock
# ============================================================================
# expect: insertion_core_clk skew_core_clk
# sink: g3_taps[0]_reg/CLK
source [file join [file dirname [info script]] delay.tcl]
delay_clock_pin {g3_taps[0]_reg} 40
