# a bad change, on which the ECO stage must stop: the free spare inverter nearest to the
# top's grant_error_event register takes the next drive strength
set register [[pin_of {u_code_table.grant_error_event$_DFF_PN0_/Q}] getInst]
set inverter [free_spare $block inverter {*}[$register getLocation]]
$inverter setDoNotTouch 0
$inverter swapMaster [[ord::get_db] findMaster sg13g2_inv_2]
puts "case: [$inverter getName] is now [[$inverter getMaster] getName]"
