# ============================================================================
# load.tcl : database, corner libraries and parasitics for views
# ============================================================================

# ---- stop on a missing input -------------------------------------------------
proc require_file {path what} {
  if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
    puts "VIEW FAIL: $what '$path' is missing or empty"
    exit 1
  }
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "VIEW FAIL: $name is not set"
    exit 1
  }
  return $::env($name)
}

# ============================================================================
# Corner libraries
# ============================================================================
# The ASAP7 clock gate gives its falling arc the condition (ENA) + (!ENA * SE),
# and that condition turns the unconditional arc off once ENA is held at 1.
# A gate held open by a mode's case analysis then passes no rising edge, and
# the core clock would lose its insertion through the mux. Each library with
# that arc is read from a copy without the condition.
proc read_corner_libraries {files scratch} {
  set condition {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";}
  file mkdir $scratch
  foreach file $files {
    require_file $file "library"
    set channel [open $file]
    if {[string match *.gz $file]} {
      zlib push gunzip $channel
    }
    set text [read $channel]
    close $channel

    set mended [regsub -all $condition $text {\1} text]
    if {$mended == 0} {
      read_liberty $file
      continue
    }
    set copy [file join $scratch [file rootname [file tail $file]].mended.lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "VIEW NOTE: $mended clock gate arcs lose their condition in [file tail $copy]"
    read_liberty $copy
  }
}

# ============================================================================
# Database
# ============================================================================
proc routed_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

proc read_database {odb} {
  require_file $odb "database"
  read_db $odb
  puts "VIEW NOTE: [file tail $odb] has [routed_nets] routed nets"
}

# ============================================================================
# Parasitics
# ============================================================================
# A routed database is timed on its corner's extracted SPEF. A placed one has
# no wires to extract, so trial views are timed on placement estimates, and
# only when no SPEF is named.
proc read_parasitics {spef} {
  if {$spef ne ""} {
    require_file $spef "SPEF"
    read_spef $spef
    return
  }
  if {[routed_nets] > 0} {
    puts "VIEW FAIL: the database is routed, so its views need the extracted SPEF"
    exit 1
  }
  puts "VIEW NOTE: no routed wires, parasitics estimated from placement"
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
}

# ============================================================================
# Mode constraints
# ============================================================================
proc read_mode {constraints_dir mode {tree_built 1}} {
  require_file [file join $constraints_dir $mode.sdc] "mode SDC"
  set ::clock_tree_built $tree_built
  uplevel #0 [list read_sdc [file join $constraints_dir $mode.sdc]]
  set_propagated_clock [all_clocks]
}
