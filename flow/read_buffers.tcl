# ============================================================================
# read_buffers.tcl : bank read buffers rebuilt on the final placement
# ============================================================================
# The bank read allows five gates from rd_out to a tap register, buffers
# included. Timing-driven global placement buffers these nets while the
# cells are still spread, and keeps the buffers once the tap selects have
# gathered in their regions. Those buffers are removed here, so that the
# resizer's repair that follows buffers the read nets only where the final
# wires need it.
set block [ord::get_db_block]

# ---- buffers behind every bank's rd_out ------------------------------------
set buffer_masters [dict create]
set buffers        [dict create]
set visited        [dict create]
set frontier       {}

foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || ![string match u_banks?u_bank_*?u_macro [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match rd_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
}

while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach load [$net getITerms] {
      set cell   [$load getInst]
      set master [$cell getMaster]
      if {![$load isInputSignal] || [dict exists $visited $cell] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set visited $cell 1

      set name [$master getName]
      if {![dict exists $buffer_masters $name]} {
        set lib_cell [lindex [get_lib_cells */$name] 0]
        dict set buffer_masters $name [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
      }
      if {[dict get $buffer_masters $name]} {
        dict set buffers [$cell getName] 1
      }

      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# ---- removal -------------------------------------------------------------------
# remove_buffers without an argument strips every buffer in the design, so
# it runs only with a list.
puts "Bank read buffers: [dict size $buffers] removed from [dict size $visited] cells after rd_out"
if {[dict size $buffers] > 0} {
  remove_buffers {*}[dict keys $buffers]
}
