# a bad change, on which the ECO stage must stop: an obstruction on Metal2 and Metal3 covers
# the free spare inverter nearest to the tracker's cfg_issued register, whose input then
# joins that register's Q, so the router can reach the pin only through a short
set register {u_tracker.cfg_issued$_DFF_PP0_}
set inverter [free_spare $block inverter {*}[[[pin_of $register/Q] getInst] getLocation]]
set box [$inverter getBBox]
foreach layer {Metal2 Metal3} {
  odb::dbObstruction_create $block [[[ord::get_db] getTech] findLayer $layer] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
eco_connect [$inverter getName]/A [net_of $register/Q]
