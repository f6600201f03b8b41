# a test change that misses hold at the fast corner: the free spare flop nearest to the
# tracker's cfg_issued register takes that register's Q straight, on the register's reset.
# On the register's own clock net the path met hold by 0.234 ns on the release 1.2 layout,
# so the flop's clock passes the spare delay cell of its own group first
set register {u_tracker.cfg_issued$_DFF_PP0_}
set flop [free_spare $block flop {*}[[[pin_of $register/Q] getInst] getLocation]]
set group [string range [$flop getName] 0 [string last _ [$flop getName]]]
eco_connect ${group}delay/A [net_of $register/CLK]
eco_connect [$flop getName]/CLK [net_of ${group}delay/X]
eco_connect [$flop getName]/RESET_B [net_of $register/RESET_B]
eco_connect [$flop getName]/D [net_of $register/Q]
