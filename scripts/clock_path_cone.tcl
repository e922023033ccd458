# ============================================================================
# clock_path_cone.tcl : timed netlist of the rate mux clock path
# ============================================================================
# Inputs CONE_ODB, CONE_CORNER (slow or fast), CONE_LIBRARIES, CONE_SPEF,
# CONE_OUTPUT, CONE_HEADER, CONE_LISTING, CONSTRAINTS_DIR and PLATFORM_DIR.
# An empty CONE_SPEF takes placement estimates, and only on a database
# without routed wires.

proc fail {text} {
  puts "CONE FAIL: $text"
  exit 1
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq {}} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc require_file {path what} {
  if {$path eq {} || ![file exists $path] || [file size $path] == 0} {
    fail "$what '$path' is missing or empty"
  }
}

# ============================================================================
# Corner
# ============================================================================
# The slow corner takes the late delays of its libraries, the fast corner
# the early ones. Derates are left out, as they belong to the setup and hold
# checks.
set corner [require_env CONE_CORNER]
if {$corner eq "slow"} {
  set min_max max
} elseif {$corner eq "fast"} {
  set min_max min
} else {
  fail "corner $corner is neither slow nor fast"
}

set libraries [require_env CONE_LIBRARIES]
foreach library $libraries {
  require_file $library "library"
  read_liberty $library
}

set odb [require_env CONE_ODB]
require_file $odb "database"
read_db $odb
set block [ord::get_db_block]

# ============================================================================
# Parasitics
# ============================================================================
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    incr routed
  }
}
set spef [expr {[info exists ::env(CONE_SPEF)] ? $::env(CONE_SPEF) : {}}]
if {$spef ne {}} {
  require_file $spef "SPEF"
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed > 0} {
  fail "[file tail $odb] has $routed routed nets, so it needs its extracted SPEF"
} else {
  source [file join [file dirname [file normalize [info script]]] .. flow set_rc.tcl]
  estimate_parasitics -placement
  set parasitics "placement estimates"
}
puts "CONE NOTE: $corner corner, [file tail $odb], $parasitics"

# ============================================================================
# Clocks and mode
# ============================================================================
# Both core clocks as the flow defines them once the tree is built, in
# functional mode with scan shift off.
set ::core_rates {hi lo}
set ::clock_tree_built 1
read_sdc [file join [require_env CONSTRAINTS_DIR] clocks.sdc]
unset_timing_derate
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Cell classes
# ============================================================================
# Flop families of the kit: active edge, whether the output pin is the
# inverse of the stored value, and whether it has a scan input.
set flop_families {
  DFFHQN {rise 1 0}
  DFFHQ  {rise 0 0}
  DFFLQN {fall 1 0}
  DFFLQ  {fall 0 0}
  SDFH   {rise 1 1}
  SDFL   {fall 1 1}
}

proc cell_of {pin} {
  return [get_property [$pin instance] ref_name]
}

proc flop_family {cell} {
  foreach {family traits} $::flop_families {
    if {[regexp "^${family}x" $cell]} {
      return $traits
    }
  }
  return {}
}

proc is_gate {cell} {
  return [regexp {^ICGx} $cell]
}

proc pins_of {inst direction} {
  return [get_pins -quiet -of_objects $inst -filter "direction==$direction"]
}

proc pin_of {inst name} {
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  fail "[get_full_name $inst] has no pin $name"
}

# Buffers and inverters, which the walks below pass through
proc is_repeater {inst} {
  set outputs [pins_of $inst output]
  set inputs  [pins_of $inst input]
  if {[llength $outputs] != 1 || [llength $inputs] != 1} {
    return 0
  }
  set function [[[lindex $outputs 0] liberty_port] function]
  set input    [get_property [lindex $inputs 0] lib_pin_name]
  return [expr {$function eq $input || $function eq "!$input"}]
}

# Driver pin of the net on a pin, instance pin or top-level port
proc driver_of {pin} {
  set net [$pin net]
  if {$net eq "NULL" || $net eq {}} {
    fail "[get_full_name $pin] is not connected"
  }
  set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] eq "input"} {
      lappend drivers $port
    }
  }
  if {[llength $drivers] != 1} {
    fail "net [get_full_name $net] on [get_full_name $pin] has [llength $drivers] drivers"
  }
  return [lindex $drivers 0]
}

proc is_port {object} {
  return [string match {*_p_Port} $object]
}

# Input pins on the net of an output pin or port
proc loads_of {driver} {
  if {[is_port $driver]} {
    set bterm [[ord::get_db_block] findBTerm [get_full_name $driver]]
    set net [get_nets -quiet [[$bterm getNet] getName]]
  } else {
    set net [$driver net]
  }
  if {$net eq "NULL" || $net eq {}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

# Clock pins of flops and gates below a driver, through repeaters
proc sequential_loads {driver} {
  set found    {}
  set frontier [list $driver]
  while {[llength $frontier] > 0} {
    set next {}
    foreach source $frontier {
      foreach load [loads_of $source] {
        set inst [$load instance]
        if {[is_repeater $inst]} {
          lappend next [lindex [pins_of $inst output] 0]
        } else {
          lappend found $load
        }
      }
    }
    set frontier $next
  }
  return $found
}

# ============================================================================
# Rate mux
# ============================================================================
# The gates, the OR and the core select have fixed names. The mux's flops are
# found as the flops on clk_hi and clk_lo through repeaters, the grant flop
# and the core's enable synchronizers from their connections.
proc find_cell {name} {
  set cell [get_cells -quiet $name]
  if {$cell eq {}} {
    fail "no instance $name"
  }
  return $cell
}

set gate_hi       [find_cell u_clocking.u_clock_mux.u_gate_hi.u_cell]
set gate_lo       [find_cell u_clocking.u_clock_mux.u_gate_lo.u_cell]
set join_cell     [find_cell u_clocking.u_clock_mux.u_join]
set select_cell   [find_cell u_clocking.u_core_select.u_mux]
set select_invert [find_cell u_clocking.u_core_select.u_invert]

set mux_flops [dict create]
foreach port {clk_hi clk_lo} gate [list $gate_hi $gate_lo] {
  set gate_seen 0
  foreach load [sequential_loads [get_ports $port]] {
    set inst [$load instance]
    set cell [cell_of $load]
    if {$inst eq $gate} {
      set gate_seen 1
    } elseif {[flop_family $cell] ne {} && [get_property $load lib_pin_name] eq "CLK"} {
      dict set mux_flops [get_full_name $inst] $port
    } else {
      fail "$port reaches [get_full_name $load] ($cell), which is neither a flop nor its gate"
    }
  }
  if {!$gate_seen} {
    fail "$port does not reach [get_full_name $gate]"
  }
}
if {[dict size $mux_flops] != 10} {
  fail "[dict size $mux_flops] flops on clk_hi and clk_lo, where the mux has 10"
}

# Source flop of a data pin through repeaters, with the repeaters passed
proc source_flop {pin} {
  set driver [driver_of $pin]
  while {![is_port $driver] && [is_repeater [$driver instance]]} {
    set driver [driver_of [lindex [pins_of [$driver instance] input] 0]]
  }
  if {[is_port $driver] || [flop_family [cell_of $driver]] eq {}} {
    return {}
  }
  return [$driver instance]
}

# Flops on the far side of an output pin through repeaters
proc flop_loads {inst} {
  set found {}
  foreach pin [pins_of $inst output] {
    foreach load [sequential_loads $pin] {
      if {[flop_family [cell_of $load]] ne {} && [get_property $load lib_pin_name] in {D SI}} {
        lappend found $load
      }
    }
  }
  return $found
}

set enable_flops [dict create]
foreach side {hi lo} gate [list $gate_hi $gate_lo] {
  set flop [source_flop [pin_of $gate ENA]]
  if {$flop eq {} || ![dict exists $mux_flops [get_full_name $flop]]} {
    fail "the enable of [get_full_name $gate] does not come from a mux flop through repeaters"
  }
  dict set enable_flops $side $flop
}

# Each enable feeds one capture flop on the other side and one in the core.
# The mux's synchronizer stages follow their capture flops.
set roles       [dict create]
set core_syncs  [dict create]
set other {hi lo lo hi}
foreach side {hi lo} {
  set flop [dict get $enable_flops $side]
  dict set roles [get_full_name $flop] ${side}_on
  set mux_capture {}
  foreach load [flop_loads $flop] {
    set inst [$load instance]
    if {[dict exists $mux_flops [get_full_name $inst]]} {
      lappend mux_capture $inst
    } else {
      dict lappend core_syncs $side $load
    }
  }
  if {[llength $mux_capture] != 1 || [llength [dict get $core_syncs $side]] != 1} {
    fail "${side}_on feeds [llength $mux_capture] mux flops and [llength [dict get $core_syncs $side]] core flops, where 1 each is expected"
  }
  set stages [flop_loads [lindex $mux_capture 0]]
  if {[llength $stages] != 1} {
    fail "the capture flop of ${side}_on feeds [llength $stages] flops"
  }
  dict set roles [get_full_name [[lindex $stages 0] instance]] ${side}_on_seen_[dict get $other $side]
}

# The grant flop feeds one capture flop on each side of the mux.
set grant_flop {}
set grant_loads {}
dict for {name port} $mux_flops {
  set inst [get_cells $name]
  set source [source_flop [pin_of $inst D]]
  if {$source ne {} && ![dict exists $mux_flops [get_full_name $source]]} {
    if {$grant_flop ne {} && $source ne $grant_flop} {
      fail "mux flops are fed by [get_full_name $grant_flop] and [get_full_name $source]"
    }
    set grant_flop $source
    lappend grant_loads $inst
  }
}
if {$grant_flop eq {} || [llength $grant_loads] != 2} {
  fail "no grant flop feeds one capture flop on each side of the mux"
}
foreach capture $grant_loads {
  set stages [flop_loads $capture]
  if {[llength $stages] != 1} {
    fail "the grant capture flop [get_full_name $capture] feeds [llength $stages] flops"
  }
  dict set roles [get_full_name [[lindex $stages 0] instance]] grant_seen_[string range [dict get $mux_flops [get_full_name $capture]] 4 end]
}
puts "CONE NOTE: grant flop [get_full_name $grant_flop], enables [get_full_name [dict get $enable_flops hi]] and [get_full_name [dict get $enable_flops lo]]"

# ============================================================================
# Core tree
# ============================================================================
# Register clock pins below the core select, through repeaters and the core's
# clock gates. Macro clock pins are left out.
set sinks   {}
set gated   [dict create]
set frontier [list [list [pin_of $select_cell Y] {}]]
while {[llength $frontier] > 0} {
  set next {}
  foreach entry $frontier {
    lassign $entry driver gate
    foreach load [loads_of $driver] {
      set inst [$load instance]
      set cell [cell_of $load]
      if {[is_repeater $inst]} {
        lappend next [list [lindex [pins_of $inst output] 0] $gate]
      } elseif {[is_gate $cell]} {
        lappend next [list [pin_of $inst GCLK] $inst]
      } elseif {[flop_family $cell] ne {} && [get_property $load lib_pin_name] eq "CLK"} {
        lappend sinks $load
        if {$gate ne {}} {
          dict set gated [get_full_name $load] $gate
        }
      }
    }
  }
  set frontier $next
}
if {[llength $sinks] == 0} {
  fail "no register below [get_full_name $select_cell]"
}

proc arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set path   [sta::vertex_worst_arrival_path_rf $vertex rise $::min_max]
  if {$path eq "NULL"} {
    return {}
  }
  return [expr {[$path arrival] * 1e12}]
}

# Arrival at a pin of the rising edge of one clock from its rising edge at
# the source, in ps
proc clock_arrival {pin clock} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set paths  [$vertex path_iterator rise $::min_max]
  set found  {}
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ \S+ \S+ (\S+) \^ \(clock prop\)} [$path tag] -> name] && $name eq $clock} {
      set found [expr {[$path arrival] * 1e12}]
    }
  }
  $paths finish
  return $found
}

# Arrivals are searched with the worst slack
sta::worst_slack_cmd max
set timed {}
foreach pin $sinks {
  set time [arrival $pin]
  if {$time eq {}} {
    fail "no clock arrival at [get_full_name $pin]"
  }
  lappend timed [list $time $pin]
}
set timed [lsort -real -index 0 $timed]

# Earliest and latest register, the earliest and latest that no core clock
# gate can stop, the latest behind one, and the grant flop, which clocks the
# rate control.
set leaves {}
proc add_leaf {pin} {
  if {[lsearch -exact $::leaves $pin] < 0} {
    lappend ::leaves $pin
  }
}

proc first_leaf {entries want_gated} {
  foreach entry $entries {
    if {[dict exists $::gated [get_full_name [lindex $entry 1]]] == $want_gated} {
      add_leaf [lindex $entry 1]
      return
    }
  }
}

add_leaf [lindex $timed 0 1]
add_leaf [lindex $timed end 1]
first_leaf $timed 0
first_leaf [lreverse $timed] 0
first_leaf [lreverse $timed] 1
set rate_clock_pin [pin_of $grant_flop CLK]
if {[lsearch -exact $sinks $rate_clock_pin] < 0} {
  fail "the grant flop [get_full_name $grant_flop] is not on the core tree"
}
add_leaf $rate_clock_pin
puts [format "CONE NOTE: %d registers on the core tree, arrival %.1f to %.1f ps, %d behind core clock gates" \
  [llength $timed] [lindex $timed 0 0] [lindex $timed end 0] [dict size $gated]]

# ============================================================================
# Delays
# ============================================================================
# Rise and fall delay of the output of the edges between two pins. A pair
# can have several edges, one for each condition of the cell's other
# inputs, and the corner's own extreme is taken, as STA takes it. Some
# clock gate edges carry zero delay, which no transition of a cell has, so
# cell arcs pass a least value that leaves them out.
proc edge_delays {from to {least 0.0}} {
  set rise {}
  set fall {}
  foreach edge [concat {*}[get_timing_edges -from $from -to $to]] {
    if {[$edge role] in {setup hold width recovery removal}} {
      continue
    }
    set edge_rise [get_property $edge delay_${::min_max}_rise]
    set edge_fall [get_property $edge delay_${::min_max}_fall]
    if {$edge_rise >= $least} {
      set rise [expr {$rise eq {} ? $edge_rise : [tcl::mathfunc::$::min_max $rise $edge_rise]}]
    }
    if {$edge_fall >= $least} {
      set fall [expr {$fall eq {} ? $edge_fall : [tcl::mathfunc::$::min_max $fall $edge_fall]}]
    }
  }
  if {$rise eq {} && $fall eq {}} {
    return {}
  }
  if {$rise eq {} || $fall eq {}} {
    fail "only one transition from [get_full_name $from] to [get_full_name $to]"
  }
  return [list $rise $fall]
}

# Setup or hold of a data pin against the clock pin, the greater of rise
# and fall, and never below zero
proc check_time {clock data role} {
  set value 0.0
  foreach edge [concat {*}[get_timing_edges -from $clock -to $data]] {
    if {[$edge role] eq $role} {
      set value [expr {max($value, [get_property $edge delay_${::min_max}_rise], [get_property $edge delay_${::min_max}_fall])}]
    }
  }
  return $value
}

proc sense_of {from to} {
  set senses {}
  foreach edge [concat {*}[get_timing_edges -from $from -to $to]] {
    if {[$edge role] eq "combinational"} {
      lappend senses [get_property $edge sense]
    }
  }
  set senses [lsort -unique $senses]
  if {[llength $senses] == 1} {
    return [lindex $senses 0]
  }
  return non_unate
}

# Pins held by the mode's constants need no delay
proc is_constant {pin} {
  return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}

proc wire_delays {driver load} {
  set delays [edge_delays $driver $load]
  if {$delays eq {}} {
    if {[is_constant $load]} {
      return {0.0 0.0}
    }
    fail "no wire delay from [get_full_name $driver] to [get_full_name $load]"
  }
  return $delays
}

# ============================================================================
# Cone
# ============================================================================
# Every pin that the mux, the core select, the chosen leaves and the core's
# enable synchronizers depend on, back to the ports, the grant flop and the
# core clock gates' enables.
set allowed_ports {clk_hi clk_lo scan_clk test_mode scan_en}

set modelled  [dict create]
set names     [dict create]
set queue     {}
set next_name 0

proc value_name {driver} {
  global names next_name roles
  set key [get_full_name $driver]
  if {[dict exists $names $key]} {
    return [dict get $names $key]
  }
  if {[is_port $driver]} {
    set name $key
  } else {
    set inst_name [get_full_name [$driver instance]]
    if {[dict exists $roles $inst_name]} {
      set name [dict get $roles $inst_name]_pin
    } else {
      set name n$next_name
      incr next_name
    }
  }
  dict set names $key $name
  return $name
}

proc model_instance {inst kind} {
  global modelled queue
  set key [get_full_name $inst]
  if {[dict exists $modelled $key]} {
    return
  }
  dict set modelled $key [list $inst $kind]
  foreach pin [pins_of $inst input] {
    set name [get_property $pin lib_pin_name]
    if {$kind eq "core_gate" && $name eq "ENA"} {
      continue
    }
    lappend queue $pin
  }
}

foreach name [dict keys $mux_flops] {
  model_instance [get_cells $name] flop
}
foreach inst [list $gate_hi $gate_lo] {
  model_instance $inst mux_gate
}
model_instance $join_cell logic
model_instance $select_cell logic
model_instance $select_invert logic
foreach leaf $leaves {
  lappend queue $leaf
}
foreach side {hi lo} {
  lappend queue [dict get $core_syncs $side]
}

set walked [dict create]
while {[llength $queue] > 0} {
  set pin   [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {[dict exists $walked [get_full_name $pin]]} {
    continue
  }
  dict set walked [get_full_name $pin] 1
  set driver [driver_of $pin]
  if {[is_port $driver]} {
    if {[get_full_name $driver] ni $allowed_ports} {
      fail "the clock path reaches port [get_full_name $driver] from [get_full_name $pin]"
    }
    continue
  }
  set inst [$driver instance]
  set cell [cell_of $driver]
  if {$inst eq $grant_flop} {
    continue
  }
  if {[is_gate $cell]} {
    if {$inst ni [list $gate_hi $gate_lo]} {
      model_instance $inst core_gate
    }
    continue
  }
  if {[flop_family $cell] ne {}} {
    if {![dict exists $modelled [get_full_name $inst]]} {
      fail "the clock path reaches flop [get_full_name $inst] ($cell) from [get_full_name $pin]"
    }
    continue
  }
  foreach output [pins_of $inst output] {
    if {[[$output liberty_port] function] eq {}} {
      fail "[get_full_name $inst] ($cell) has no function at [get_full_name $output]"
    }
  }
  model_instance $inst logic
}

# ============================================================================
# Verilog
# ============================================================================
# Each input pin gets its own delayed copy of its driver. For logic the copy
# also carries the cell's arc delay, rise and fall taken by the unateness of
# the arc, and the output is the cell's function of the copies. Flops and
# gates take the wire delay at their pins and their clock arcs inside.
set copies    {}
set cells     {}
set listing   {}
set copy_count 0

proc delay_text {value} {
  return [format "%.3f" $value]
}

proc add_copy {driver pin rise fall} {
  global copies copy_count
  set name c$copy_count
  incr copy_count
  lappend copies [format "  wire %s;\n  assign #(%s, %s) %s = %s;" \
    $name [delay_text $rise] [delay_text $fall] $name [value_name $driver]]
  return $name
}

proc pin_copy {pin} {
  set driver [driver_of $pin]
  lassign [wire_delays $driver $pin] rise fall
  return [add_copy $driver $pin $rise $fall]
}

# Liberty function to a Verilog expression over the pins' copies
proc function_text {function mapping} {
  set tokens [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*|[()!*+^]|\S} [regsub -all {\s} $function {}]]
  set text {}
  set previous operator
  foreach token $tokens {
    switch -- $token {
      "*" { append text " & " ; set previous operator }
      "+" { append text " | " ; set previous operator }
      "^" { append text " ^ " ; set previous operator }
      "!" { append text "~"   ; set previous operator }
      "(" { append text "("   ; set previous operator }
      ")" { append text ")"   ; set previous operand }
      "0" { append text "1'b0"; set previous operand }
      "1" { append text "1'b1"; set previous operand }
      default {
        if {![dict exists $mapping $token]} {
          fail "function '$function' holds '$token', which is no input of the cell"
        }
        if {$previous eq "operand"} {
          fail "implicit AND in function '$function'"
        }
        append text [dict get $mapping $token]
        set previous operand
      }
    }
  }
  return $text
}

set core_gates {}
dict for {key entry} $modelled {
  lassign $entry inst kind
  set cell [get_property $inst ref_name]
  switch -- $kind {
    logic {
      foreach output [pins_of $inst output] {
        set function [[$output liberty_port] function]
        set mapping  [dict create]
        foreach input [pins_of $inst input] {
          set pin_name [get_property $input lib_pin_name]
          if {![regexp "(^|\[^A-Za-z0-9_\])${pin_name}(\[^A-Za-z0-9_\]|$)" $function]} {
            continue
          }
          set driver [driver_of $input]
          lassign [wire_delays $driver $input] wire_rise wire_fall
          set arc [edge_delays $input $output 1e-6]
          if {$arc eq {}} {
            if {![is_constant $input]} {
              fail "no arc from [get_full_name $input] to [get_full_name $output]"
            }
            set arc {0.0 0.0}
          }
          lassign $arc arc_rise arc_fall
          switch -- [sense_of $input $output] {
            positive_unate {
              set rise [expr {$wire_rise + $arc_rise}]
              set fall [expr {$wire_fall + $arc_fall}]
            }
            negative_unate {
              set rise [expr {$wire_rise + $arc_fall}]
              set fall [expr {$wire_fall + $arc_rise}]
            }
            default {
              set rise [expr {max($wire_rise, $wire_fall) + max($arc_rise, $arc_fall)}]
              set fall $rise
            }
          }
          dict set mapping $pin_name [add_copy $driver $input $rise $fall]
          lappend listing [format "arc   %-60s %-24s %8.3f %8.3f" [get_full_name $input] $cell $rise $fall]
        }
        lappend cells [format "  // %s (%s)\n  assign %s = %s;" $key $cell \
          [value_name $output] [function_text $function $mapping]]
      }
    }
    flop {
      lassign [flop_family $cell] edge inverted scan
      set output [lindex [pins_of $inst output] 0]
      set clock  [pin_of $inst CLK]
      set data   [pin_of $inst D]
      set arc    [edge_delays $clock $output 1e-6]
      if {$arc eq {}} {
        fail "no clock arc at [get_full_name $inst]"
      }
      lassign $arc rise fall
      set setup [check_time $clock $data setup]
      set hold  [check_time $clock $data hold]
      set data_text [pin_copy $data]
      if {$scan} {
        set data_text "([pin_copy [pin_of $inst SE]] ? [pin_copy [pin_of $inst SI]] : $data_text)"
      }
      lappend cells [format "  // %s (%s)\n  layout_flop #(.RISE(%s), .FALL(%s), .SETUP(%s), .HOLD(%s), .FALLING(%d), .INVERTED(%d))\n    f%d (.clock(%s), .data(%s), .out(%s));" \
        $key $cell [delay_text $rise] [delay_text $fall] [delay_text $setup] [delay_text $hold] \
        [expr {$edge eq "fall"}] $inverted [llength $cells] [pin_copy $clock] $data_text [value_name $output]]
      lappend listing [format "flop  %-60s %-24s %8.3f %8.3f setup %.3f hold %.3f" $key $cell $rise $fall $setup $hold]
    }
    mux_gate -
    core_gate {
      set output [pin_of $inst GCLK]
      set clock  [pin_of $inst CLK]
      set arc    [edge_delays $clock $output 1e-6]
      if {$arc eq {}} {
        fail "no clock arc at [get_full_name $inst]"
      }
      lassign $arc rise fall
      set setup [check_time $clock [pin_of $inst ENA] setup]
      set clock_copy [pin_copy $clock]
      if {$kind eq "core_gate"} {
        set enable_text "gate_enable\[[llength $core_gates]\]"
        lappend core_gates [list $inst $clock_copy]
      } else {
        set enable_text [pin_copy [pin_of $inst ENA]]
      }
      lappend cells [format "  // %s (%s)\n  layout_clock_gate #(.RISE(%s), .FALL(%s), .SETUP(%s), .CHECKED(%d))\n    g%d (.clock(%s), .enable(%s), .test_enable(%s), .gated(%s));" \
        $key $cell [delay_text $rise] [delay_text $fall] [delay_text $setup] [expr {$kind eq "mux_gate"}] \
        [llength $cells] $clock_copy $enable_text [pin_copy [pin_of $inst SE]] [value_name $output]]
      lappend listing [format "gate  %-60s %-24s %8.3f %8.3f setup %.3f" $key $cell $rise $fall $setup]
    }
  }
}

# Grant flop, whose stored value comes from the rate control's RTL
set grant_cell   [get_property $grant_flop ref_name]
set grant_traits [flop_family $grant_cell]
set grant_output [lindex [pins_of $grant_flop output] 0]
set grant_arc    [edge_delays $rate_clock_pin $grant_output 1e-6]
if {$grant_arc eq {}} {
  fail "no clock arc at the grant flop"
}
lassign $grant_arc grant_rise grant_fall
lappend cells [format "  // %s (%s), stored value from the rate control\n  assign #(%s, %s) %s = %sgrant_state;" \
  [get_full_name $grant_flop] $grant_cell [delay_text $grant_rise] [delay_text $grant_fall] \
  [value_name $grant_output] [expr {[lindex $grant_traits 1] ? "~" : ""}]]
lappend listing [format "grant %-60s %-24s %8.3f %8.3f" [get_full_name $grant_flop] $grant_cell $grant_rise $grant_fall]

# ============================================================================
# Latency from STA
# ============================================================================
# Rise latency from each clock port to each leaf, less the port's own
# arrival, for the bench to compare with its own edges.
set latencies [dict create]
foreach rate {hi lo} gate [list $gate_hi $gate_lo] {
  set gate_clock [pin_of $gate CLK]
  set port_arrival [clock_arrival $gate_clock clk_$rate]
  if {$port_arrival eq {}} {
    fail "no arrival of clk_$rate at [get_full_name $gate_clock]"
  }
  set port_arrival [expr {$port_arrival - [lindex [wire_delays [driver_of $gate_clock] $gate_clock] 0]}]
  foreach leaf $leaves {
    set time [clock_arrival $leaf core_clk_$rate]
    if {$time eq {}} {
      fail "no arrival of core_clk_$rate at [get_full_name $leaf]"
    }
    dict lappend latencies $rate [format "%.3f" [expr {$time - $port_arrival}]]
  }
}

# ============================================================================
# Outputs
# ============================================================================
set outputs {}
set leaf_index 0
foreach leaf $leaves {
  lappend outputs "  assign leaf_clock\[$leaf_index\] = [pin_copy $leaf];"
  lappend listing [format "leaf  %d %-60s arrival %.1f ps%s" $leaf_index [get_full_name $leaf] [arrival $leaf] \
    [expr {[dict exists $gated [get_full_name $leaf]] ? " behind [get_full_name [dict get $gated [get_full_name $leaf]]]" : ""}]]
  incr leaf_index
}
lappend outputs "  assign rate_clock = leaf_clock\[[expr {[llength $leaves] - 1}]\];"
set gate_index 0
foreach entry $core_gates {
  lassign $entry inst clock_copy
  lappend outputs "  assign gate_clock\[$gate_index\] = $clock_copy;"
  lappend listing [format "core gate %d %s" $gate_index [get_full_name $inst]]
  incr gate_index
}
if {[llength $core_gates] == 0} {
  lappend outputs "  assign gate_clock\[0\] = 1'b0;"
}
foreach side {hi lo} {
  set flop [dict get $enable_flops $side]
  set traits [flop_family [get_property $flop ref_name]]
  set pin_value [value_name [lindex [pins_of $flop output] 0]]
  lappend outputs "  assign ${side}_on = [expr {[lindex $traits 1] ? "~" : ""}]$pin_value;"
  lappend outputs "  assign ${side}_on_core = [pin_copy [dict get $core_syncs $side]];"
}
lappend outputs "  assign grant_pin = [value_name $grant_output];"
lappend outputs "  assign gated_hi = [value_name [pin_of $gate_hi GCLK]];"
lappend outputs "  assign gated_lo = [value_name [pin_of $gate_lo GCLK]];"
lappend outputs "  assign mux_clk = [value_name [pin_of $join_cell Y]];"

# ---- netlist -------------------------------------------------------------------
set wires {}
dict for {key name} $names {
  if {$name ni $allowed_ports} {
    lappend wires "  wire $name;"
  }
}

set output [require_env CONE_OUTPUT]
set channel [open $output.tmp w]
puts $channel "// Generated by scripts/clock_path_cone.tcl from [file tail $odb], $corner corner, $parasitics."
puts $channel "`timescale 1ps/1fs"
puts $channel ""
puts $channel "module layout_clock_path ("
puts $channel "  input  clk_hi,"
puts $channel "  input  clk_lo,"
puts $channel "  input  scan_clk,"
puts $channel "  input  test_mode,"
puts $channel "  input  scan_en,"
puts $channel "  input  grant_state,"
puts $channel "  input  \[`GATES-1:0\] gate_enable,"
puts $channel "  output \[`LEAVES-1:0\] leaf_clock,"
puts $channel "  output \[`GATES-1:0\] gate_clock,"
puts $channel "  output rate_clock,"
puts $channel "  output grant_pin,"
puts $channel "  output hi_on,"
puts $channel "  output lo_on,"
puts $channel "  output hi_on_core,"
puts $channel "  output lo_on_core,"
puts $channel "  output gated_hi,"
puts $channel "  output gated_lo,"
puts $channel "  output mux_clk"
puts $channel ");"
puts $channel ""
puts $channel [join $wires \n]
puts $channel ""
puts $channel [join $copies \n]
puts $channel ""
puts $channel [join $cells \n\n]
puts $channel ""
puts $channel [join $outputs \n]
puts $channel ""
puts $channel "endmodule"
close $channel
file rename -force $output.tmp $output

# ---- sizes and leaf names ------------------------------------------------------------
set header [require_env CONE_HEADER]
set channel [open $header.tmp w]
puts $channel "// Generated by scripts/clock_path_cone.tcl from [file tail $odb], $corner corner, $parasitics."
puts $channel "`define LEAVES [llength $leaves]"
puts $channel "`define GATES [expr {max(1, [llength $core_gates])}]"
puts $channel "`define CORE_GATES [llength $core_gates]"
puts $channel "`define CORNER \"$corner\""
puts $channel "`define SOURCE \"[file tail $odb], $parasitics\""
puts $channel "`define LEAF_LATENCY_HI [join [dict get $latencies hi] {, }]"
puts $channel "`define LEAF_LATENCY_LO [join [dict get $latencies lo] {, }]"
puts $channel "`define LEAF_GATED [join [lmap leaf $leaves {dict exists $gated [get_full_name $leaf]}] {, }]"
puts $channel "`define LEAF_NAMES [join [lmap leaf $leaves {format {"%s"} [get_full_name $leaf]}] {, }]"
close $channel
file rename -force $header.tmp $header

set channel [open [require_env CONE_LISTING] w]
puts $channel [join $listing \n]
close $channel

puts "CONE PASS: $corner corner, [dict size $modelled] instances, [llength $copies] pin copies, [llength $leaves] leaves, [llength $core_gates] core clock gates"
exit 0
