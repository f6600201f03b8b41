# a bad change, on which the ECO stage must stop: the free spare inverter nearest to the
# top's grant_error_event register moves one site east
set register [[pin_of {u_code_table.grant_error_event$_DFF_PN0_/Q}] getInst]
set inverter [free_spare $block inverter {*}[$register getLocation]]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
lassign [$inverter getLocation] x y
$inverter setDoNotTouch 0
$inverter setPlacementStatus PLACED
$inverter setLocation [expr {$x + $site_width}] $y
puts "case: [$inverter getName] moved from $x to [lindex [$inverter getLocation] 0]"
