# ============================================================================
# late_apb_register.tcl : 20 buffers before one APB register's clock
# ============================================================================
# expect: skew_pclk
# sink: prdata[0]_reg/CLK
source [file join [file dirname [info script]] delay.tcl]
delay_clock_pin {prdata[0]_reg} 20
