lassign $argv source target

set handle [open $source]
set text [read $handle]
close $handle

# the first two-input nand becomes a nor, whose pins are the same
if {![regexp -indices {\msg13g2_nand2_1\s+(\S+)} $text place name]} {
  error "no sg13g2_nand2_1 in $source"
}
puts "[string range $text {*}$name] is now a nor"
set text [string replace $text [lindex $place 0] [expr {[lindex $place 0] + 13}] sg13g2_nor2_1]

file mkdir [file dirname $target]
set handle [open $target w]
puts -nonewline $handle $text
close $handle
