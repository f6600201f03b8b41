#!/usr/bin/env python3
# two memories 20 um apart, the second with no register near its clock pin, and a clock
# whose far register sits three buffers behind the others; the layout figures must fail
import sys
from pathlib import Path

LAYOUT = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dsb_partition ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 700000 ) ;

ROW ROW_0 CoreSite 4800 3780 N DO 2060 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 692440 FS DO 2060 BY 1 STEP 480 0 ;

COMPONENTS 9 ;
    - u_cb0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 20160 400680 ) N + HALO 10000 10000 10000 10000 ;
    - u_cb1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 456960 400680 ) N + HALO 10000 10000 10000 10000 ;
    - clock_root sg13g2_buf_2 + PLACED ( 300000 302400 ) N ;
    - near0 sg13g2_dfrbpq_1 + PLACED ( 200160 378000 ) N ;
    - near1 sg13g2_dfrbpq_1 + PLACED ( 240000 378000 ) N ;
    - late0 sg13g2_buf_1 + PLACED ( 500160 302400 ) N ;
    - late1 sg13g2_buf_1 + PLACED ( 650400 302400 ) N ;
    - late2 sg13g2_buf_1 + PLACED ( 800160 302400 ) N ;
    - far0 sg13g2_dfrbpq_1 + PLACED ( 800160 98280 ) N ;
END COMPONENTS

PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -105 0 ) ( 105 720 ) + PLACED ( 300000 0 ) N ;
END PINS

NETS 5 ;
    - clk_core ( PIN clk_core ) ( clock_root A ) ( u_cb0.u_macro A_CLK ) ( u_cb1.u_macro A_CLK ) + USE CLOCK ;
    - clock_a ( clock_root X ) ( near0 CLK ) ( near1 CLK ) ( late0 A ) + USE CLOCK ;
    - clock_b ( late0 X ) ( late1 A ) + USE CLOCK ;
    - clock_c ( late1 X ) ( late2 A ) + USE CLOCK ;
    - clock_d ( late2 X ) ( far0 CLK ) + USE CLOCK ;
END NETS

END DESIGN
"""

PARASITICS = """*SPEF "ieee 1481-1999"
*DESIGN "dsb_partition"
*DATE ""
*VENDOR ""
*PROGRAM "layout_figures_bad.py"
*VERSION "1"
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*PORTS
clk_core I

*D_NET clk_core 0.030
*CONN
*P clk_core I
*I clock_root:A I
*I u_cb0.u_macro:A_CLK I
*I u_cb1.u_macro:A_CLK I
*CAP
1 clk_core 0.010
2 clock_root:A 0.005
3 u_cb0.u_macro:A_CLK 0.005
4 u_cb1.u_macro:A_CLK 0.010
*RES
1 clk_core clock_root:A 20
2 clk_core u_cb0.u_macro:A_CLK 40
3 clk_core u_cb1.u_macro:A_CLK 60
*END

*D_NET clock_a 0.020
*CONN
*I clock_root:X O
*I near0:CLK I
*I near1:CLK I
*I late0:A I
*CAP
1 clock_root:X 0.005
2 near0:CLK 0.005
3 near1:CLK 0.005
4 late0:A 0.005
*RES
1 clock_root:X near0:CLK 20
2 clock_root:X near1:CLK 20
3 clock_root:X late0:A 40
*END

*D_NET clock_b 0.040
*CONN
*I late0:X O
*I late1:A I
*CAP
1 late0:X 0.020
2 late1:A 0.020
*RES
1 late0:X late1:A 50
*END

*D_NET clock_c 0.040
*CONN
*I late1:X O
*I late2:A I
*CAP
1 late1:X 0.020
2 late2:A 0.020
*RES
1 late1:X late2:A 50
*END

*D_NET clock_d 0.040
*CONN
*I late2:X O
*I far0:CLK I
*CAP
1 late2:X 0.020
2 far0:CLK 0.020
*RES
1 late2:X far0:CLK 50
*END
"""

CONSTRAINTS = """create_clock -name clk_core -period 7.8125 [get_ports clk_core]
"""


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "layout.def").write_text(LAYOUT)
    (out / "layout.spef").write_text(PARASITICS)
    (out / "clocks.sdc").write_text(CONSTRAINTS)


if __name__ == "__main__":
    main()
