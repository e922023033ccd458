# ============================================================================
# duty_wide.tcl : source clocks at 40% and 60% duty cycle
# ============================================================================
# A clk_hi phase of 376.4 ps is under the limit before any distortion.
# duties: 40 60
# expect: width_high width_low
