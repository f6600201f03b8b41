#!/usr/bin/env tclsh

if {[llength $argv] < 3 || [llength $argv] > 4} {
  puts stderr "usage: netlist_edit.tcl NETLIST OUTPUT EDITS \[SCAN_CHAINS\]"
  exit 2
}
lassign $argv netlist output edits chains_file

set file [open $netlist r]
set statements [split [read $file] ";"]
close $file

# instances by name, without the escape of the netlist
set where [dict create]
set index 0
foreach statement $statements {
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*\.} $statement -> master name]} {
    dict set where [string trimleft $name "\\"] $index
  }
  incr index
}

# cells of each chain from scan in to scan out, lockup latches included
set chains [dict create]
if {$chains_file ne ""} {
  set file [open $chains_file r]
  set chain ""
  foreach line [split [read $file] "\n"] {
    if {[regexp {^scan_in\[(\d+)\]\s} $line -> chain]} {
      dict set chains $chain {}
    } elseif {$chain ne "" && [string trim $line] ne "" && ![string match "#*" $line]} {
      dict lappend chains $chain [string map {"\\" ""} [string trim $line]]
    }
  }
  close $file
}

proc statement_of {cell} {
  global where
  if {![dict exists $where $cell]} {
    error "no cell $cell in the netlist"
  }
  dict get $where $cell
}

proc chain_cell {chain position} {
  global chains
  if {![dict exists $chains $chain]} {
    error "no chain $chain in the chain list"
  }
  set cells [dict get $chains $chain]
  if {$position < 1 || $position > [llength $cells]} {
    error "chain $chain has no cell $position"
  }
  lindex $cells [expr {$position - 1}]
}

proc cell {pattern} {
  global where
  set found [dict keys $where $pattern]
  if {[llength $found] != 1} {
    error "[llength $found] cells match $pattern"
  }
  lindex $found 0
}

# a pin's connection, as written in the netlist
set pin_pattern {(\.%s\s*\()\s*(\\\S+\s|[^()\s]+)\s*\)}

proc pin_net {cell pin} {
  global statements pin_pattern
  set statement [lindex $statements [statement_of $cell]]
  if {![regexp [format $pin_pattern $pin] $statement -> open net]} {
    error "$cell has no connection on $pin"
  }
  return $net
}

proc connect {cell pin net} {
  global statements pin_pattern
  set index [statement_of $cell]
  set statement [lindex $statements $index]
  if {![regsub [format $pin_pattern $pin] $statement "\\1[string map {\\ \\\\ & \\&} $net])" statement]} {
    error "$cell has no connection on $pin"
  }
  lset statements $index $statement
  puts "$cell $pin now on [string trim $net]"
}

source $edits

set file [open $output w]
puts -nonewline $file [join $statements ";"]
close $file
