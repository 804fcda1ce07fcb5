# ============================================================================
# check_common.tcl  Database loading and verdict for the own checks
# ============================================================================

if {![info exists ::env(DATABASE)] || $::env(DATABASE) eq ""} {
  puts "FAIL no DATABASE given"
  exit 1
}
set database $::env(DATABASE)
source flow/common.tcl

set failures {}

# A judged item also prints its key and figures on a MISS line, which a
# pending row can cover; a failure without one can't be covered
proc fail {text {item ""} {figures {}}} {
  global failures
  lappend failures $text
  puts "FAIL $text"
  if {$item ne ""} {
    puts "MISS $item [join $figures]"
  }
}

proc open_database {} {
  global database
  if {![file exists $database]} {
    utl::error CHK 1 "database $database does not exist"
  }
  read_physical_views
  read_db $database
  if {[ord::get_db_block] eq "NULL"} {
    utl::error CHK 3 "database $database holds no block"
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc master_area {master} {
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# Standard cells on the placed_cells basis leave out taps, fill and decap
proc cell_class {master} {
  if {[$master isBlock]} {
    return macro
  }
  set type [$master getType]
  if {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    return tap
  }
  if {$type eq "CORE_SPACER" || [string match DECAP* [$master getName]]} {
    return fill
  }
  if {[string match CORE* $type]} {
    return cell
  }
  return unknown
}

proc verdict {check} {
  global failures level
  if {[llength $failures]} {
    utl::error CHK 2 "$check $level: [llength $failures] items failed"
  }
  puts "$check $level: passed"
}
