"""Writes the parasitics of the flat-timing self-test's small design, so that no SPEF file is committed."""

import pathlib
import sys

TOP = """*SPEF "IEEE 1481-1998"
*DESIGN "exb_top"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk 8.50
*CONN
*P clk I
*I g_bp\\[0\\]\\.u_bp:clk I
*I g_bp\\[1\\]\\.u_bp:clk I
*I g_bp\\[2\\]\\.u_bp:clk I
*I g_bp\\[3\\]\\.u_bp:clk I
*I g_bp\\[4\\]\\.u_bp:clk I
*I g_bp\\[5\\]\\.u_bp:clk I
*I g_bp\\[6\\]\\.u_bp:clk I
*I g_bp\\[7\\]\\.u_bp:clk I
*I out_q\\[0\\]\\$_DFF_P_:CLK I
*I out_q\\[1\\]\\$_DFF_P_:CLK I
*I out_q\\[2\\]\\$_DFF_P_:CLK I
*I out_q\\[3\\]\\$_DFF_P_:CLK I
*I out_q\\[4\\]\\$_DFF_P_:CLK I
*I out_q\\[5\\]\\$_DFF_P_:CLK I
*I out_q\\[6\\]\\$_DFF_P_:CLK I
*I out_q\\[7\\]\\$_DFF_P_:CLK I
*CAP
1 clk 0.50
2 g_bp\\[0\\]\\.u_bp:clk 0.50
3 g_bp\\[1\\]\\.u_bp:clk 0.50
4 g_bp\\[2\\]\\.u_bp:clk 0.50
5 g_bp\\[3\\]\\.u_bp:clk 0.50
6 g_bp\\[4\\]\\.u_bp:clk 0.50
7 g_bp\\[5\\]\\.u_bp:clk 0.50
8 g_bp\\[6\\]\\.u_bp:clk 0.50
9 g_bp\\[7\\]\\.u_bp:clk 0.50
10 out_q\\[0\\]\\$_DFF_P_:CLK 0.50
11 out_q\\[1\\]\\$_DFF_P_:CLK 0.50
12 out_q\\[2\\]\\$_DFF_P_:CLK 0.50
13 out_q\\[3\\]\\$_DFF_P_:CLK 0.50
14 out_q\\[4\\]\\$_DFF_P_:CLK 0.50
15 out_q\\[5\\]\\$_DFF_P_:CLK 0.50
16 out_q\\[6\\]\\$_DFF_P_:CLK 0.50
17 out_q\\[7\\]\\$_DFF_P_:CLK 0.50
*RES
1 clk g_bp\\[0\\]\\.u_bp:clk 20.0
2 clk g_bp\\[1\\]\\.u_bp:clk 20.0
3 clk g_bp\\[2\\]\\.u_bp:clk 20.0
4 clk g_bp\\[3\\]\\.u_bp:clk 20.0
5 clk g_bp\\[4\\]\\.u_bp:clk 20.0
6 clk g_bp\\[5\\]\\.u_bp:clk 20.0
7 clk g_bp\\[6\\]\\.u_bp:clk 20.0
8 clk g_bp\\[7\\]\\.u_bp:clk 20.0
9 clk out_q\\[0\\]\\$_DFF_P_:CLK 20.0
10 clk out_q\\[1\\]\\$_DFF_P_:CLK 20.0
11 clk out_q\\[2\\]\\$_DFF_P_:CLK 20.0
12 clk out_q\\[3\\]\\$_DFF_P_:CLK 20.0
13 clk out_q\\[4\\]\\$_DFF_P_:CLK 20.0
14 clk out_q\\[5\\]\\$_DFF_P_:CLK 20.0
15 clk out_q\\[6\\]\\$_DFF_P_:CLK 20.0
16 clk out_q\\[7\\]\\$_DFF_P_:CLK 20.0
*END

*D_NET din[0] 1.00
*CONN
*P din[0] I
*I g_bp\\[0\\]\\.u_bp:d I
*CAP
1 din[0] 0.50
2 g_bp\\[0\\]\\.u_bp:d 0.50
*RES
1 din[0] g_bp\\[0\\]\\.u_bp:d 20.0
*END

*D_NET mid[0] 1.00
*CONN
*I g_bp\\[0\\]\\.u_bp:q O
*I out_q\\[0\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[0\\]\\.u_bp:q 0.50
2 out_q\\[0\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[0\\]\\.u_bp:q out_q\\[0\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[0] 1.00
*CONN
*I out_q\\[0\\]\\$_DFF_P_:QN O
*P dout[0] O
*CAP
1 out_q\\[0\\]\\$_DFF_P_:QN 0.50
2 dout[0] 0.50
*RES
1 out_q\\[0\\]\\$_DFF_P_:QN dout[0] 20.0
*END

*D_NET din[1] 1.00
*CONN
*P din[1] I
*I g_bp\\[1\\]\\.u_bp:d I
*CAP
1 din[1] 0.50
2 g_bp\\[1\\]\\.u_bp:d 0.50
*RES
1 din[1] g_bp\\[1\\]\\.u_bp:d 20.0
*END

*D_NET mid[1] 1.00
*CONN
*I g_bp\\[1\\]\\.u_bp:q O
*I out_q\\[1\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[1\\]\\.u_bp:q 0.50
2 out_q\\[1\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[1\\]\\.u_bp:q out_q\\[1\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[1] 1.00
*CONN
*I out_q\\[1\\]\\$_DFF_P_:QN O
*P dout[1] O
*CAP
1 out_q\\[1\\]\\$_DFF_P_:QN 0.50
2 dout[1] 0.50
*RES
1 out_q\\[1\\]\\$_DFF_P_:QN dout[1] 20.0
*END

*D_NET din[2] 1.00
*CONN
*P din[2] I
*I g_bp\\[2\\]\\.u_bp:d I
*CAP
1 din[2] 0.50
2 g_bp\\[2\\]\\.u_bp:d 0.50
*RES
1 din[2] g_bp\\[2\\]\\.u_bp:d 20.0
*END

*D_NET mid[2] 1.00
*CONN
*I g_bp\\[2\\]\\.u_bp:q O
*I out_q\\[2\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[2\\]\\.u_bp:q 0.50
2 out_q\\[2\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[2\\]\\.u_bp:q out_q\\[2\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[2] 1.00
*CONN
*I out_q\\[2\\]\\$_DFF_P_:QN O
*P dout[2] O
*CAP
1 out_q\\[2\\]\\$_DFF_P_:QN 0.50
2 dout[2] 0.50
*RES
1 out_q\\[2\\]\\$_DFF_P_:QN dout[2] 20.0
*END

*D_NET din[3] 1.00
*CONN
*P din[3] I
*I g_bp\\[3\\]\\.u_bp:d I
*CAP
1 din[3] 0.50
2 g_bp\\[3\\]\\.u_bp:d 0.50
*RES
1 din[3] g_bp\\[3\\]\\.u_bp:d 20.0
*END

*D_NET mid[3] 1.00
*CONN
*I g_bp\\[3\\]\\.u_bp:q O
*I out_q\\[3\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[3\\]\\.u_bp:q 0.50
2 out_q\\[3\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[3\\]\\.u_bp:q out_q\\[3\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[3] 1.00
*CONN
*I out_q\\[3\\]\\$_DFF_P_:QN O
*P dout[3] O
*CAP
1 out_q\\[3\\]\\$_DFF_P_:QN 0.50
2 dout[3] 0.50
*RES
1 out_q\\[3\\]\\$_DFF_P_:QN dout[3] 20.0
*END

*D_NET din[4] 1.00
*CONN
*P din[4] I
*I g_bp\\[4\\]\\.u_bp:d I
*CAP
1 din[4] 0.50
2 g_bp\\[4\\]\\.u_bp:d 0.50
*RES
1 din[4] g_bp\\[4\\]\\.u_bp:d 20.0
*END

*D_NET mid[4] 1.00
*CONN
*I g_bp\\[4\\]\\.u_bp:q O
*I out_q\\[4\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[4\\]\\.u_bp:q 0.50
2 out_q\\[4\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[4\\]\\.u_bp:q out_q\\[4\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[4] 1.00
*CONN
*I out_q\\[4\\]\\$_DFF_P_:QN O
*P dout[4] O
*CAP
1 out_q\\[4\\]\\$_DFF_P_:QN 0.50
2 dout[4] 0.50
*RES
1 out_q\\[4\\]\\$_DFF_P_:QN dout[4] 20.0
*END

*D_NET din[5] 1.00
*CONN
*P din[5] I
*I g_bp\\[5\\]\\.u_bp:d I
*CAP
1 din[5] 0.50
2 g_bp\\[5\\]\\.u_bp:d 0.50
*RES
1 din[5] g_bp\\[5\\]\\.u_bp:d 20.0
*END

*D_NET mid[5] 1.00
*CONN
*I g_bp\\[5\\]\\.u_bp:q O
*I out_q\\[5\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[5\\]\\.u_bp:q 0.50
2 out_q\\[5\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[5\\]\\.u_bp:q out_q\\[5\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[5] 1.00
*CONN
*I out_q\\[5\\]\\$_DFF_P_:QN O
*P dout[5] O
*CAP
1 out_q\\[5\\]\\$_DFF_P_:QN 0.50
2 dout[5] 0.50
*RES
1 out_q\\[5\\]\\$_DFF_P_:QN dout[5] 20.0
*END

*D_NET din[6] 1.00
*CONN
*P din[6] I
*I g_bp\\[6\\]\\.u_bp:d I
*CAP
1 din[6] 0.50
2 g_bp\\[6\\]\\.u_bp:d 0.50
*RES
1 din[6] g_bp\\[6\\]\\.u_bp:d 20.0
*END

*D_NET mid[6] 1.00
*CONN
*I g_bp\\[6\\]\\.u_bp:q O
*I out_q\\[6\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[6\\]\\.u_bp:q 0.50
2 out_q\\[6\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[6\\]\\.u_bp:q out_q\\[6\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[6] 1.00
*CONN
*I out_q\\[6\\]\\$_DFF_P_:QN O
*P dout[6] O
*CAP
1 out_q\\[6\\]\\$_DFF_P_:QN 0.50
2 dout[6] 0.50
*RES
1 out_q\\[6\\]\\$_DFF_P_:QN dout[6] 20.0
*END

*D_NET din[7] 1.00
*CONN
*P din[7] I
*I g_bp\\[7\\]\\.u_bp:d I
*CAP
1 din[7] 0.50
2 g_bp\\[7\\]\\.u_bp:d 0.50
*RES
1 din[7] g_bp\\[7\\]\\.u_bp:d 20.0
*END

*D_NET mid[7] 1.00
*CONN
*I g_bp\\[7\\]\\.u_bp:q O
*I out_q\\[7\\]\\$_DFF_P_:D I
*CAP
1 g_bp\\[7\\]\\.u_bp:q 0.50
2 out_q\\[7\\]\\$_DFF_P_:D 0.50
*RES
1 g_bp\\[7\\]\\.u_bp:q out_q\\[7\\]\\$_DFF_P_:D 20.0
*END

*D_NET dout[7] 1.00
*CONN
*I out_q\\[7\\]\\$_DFF_P_:QN O
*P dout[7] O
*CAP
1 out_q\\[7\\]\\$_DFF_P_:QN 0.50
2 dout[7] 0.50
*RES
1 out_q\\[7\\]\\$_DFF_P_:QN dout[7] 20.0
*END
"""

BANKPORT = """*SPEF "IEEE 1481-1998"
*DESIGN "exb_bankport"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW ""
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*D_NET clk 2.00
*CONN
*P clk I
*I b1:A I
*I first:CLK I
*I u_mbist\\.test_sel\\$_DFF_P_:CLK I
*CAP
1 clk 0.50
2 b1:A 0.50
3 first:CLK 0.50
4 u_mbist\\.test_sel\\$_DFF_P_:CLK 0.50
*RES
1 clk b1:A 20.0
2 clk first:CLK 20.0
3 clk u_mbist\\.test_sel\\$_DFF_P_:CLK 20.0
*END

*D_NET c1 1.00
*CONN
*I b1:Y O
*I b2:A I
*CAP
1 b1:Y 0.50
2 b2:A 0.50
*RES
1 b1:Y b2:A 20.0
*END

*D_NET c2 1.00
*CONN
*I b2:Y O
*I b3:A I
*CAP
1 b2:Y 0.50
2 b3:A 0.50
*RES
1 b2:Y b3:A 20.0
*END

*D_NET c3 1.00
*CONN
*I b3:Y O
*I b4:A I
*CAP
1 b3:Y 0.50
2 b4:A 0.50
*RES
1 b3:Y b4:A 20.0
*END

*D_NET c4 1.00
*CONN
*I b4:Y O
*I b5:A I
*CAP
1 b4:Y 0.50
2 b5:A 0.50
*RES
1 b4:Y b5:A 20.0
*END

*D_NET c5 1.00
*CONN
*I b5:Y O
*I b6:A I
*CAP
1 b5:Y 0.50
2 b6:A 0.50
*RES
1 b5:Y b6:A 20.0
*END

*D_NET c6 1.00
*CONN
*I b6:Y O
*I b7:A I
*CAP
1 b6:Y 0.50
2 b7:A 0.50
*RES
1 b6:Y b7:A 20.0
*END

*D_NET c7 1.00
*CONN
*I b7:Y O
*I b8:A I
*CAP
1 b7:Y 0.50
2 b8:A 0.50
*RES
1 b7:Y b8:A 20.0
*END

*D_NET c8 1.00
*CONN
*I b8:Y O
*I b9:A I
*CAP
1 b8:Y 0.50
2 b9:A 0.50
*RES
1 b8:Y b9:A 20.0
*END

*D_NET c9 1.00
*CONN
*I b9:Y O
*I b10:A I
*CAP
1 b9:Y 0.50
2 b10:A 0.50
*RES
1 b9:Y b10:A 20.0
*END

*D_NET c10 1.00
*CONN
*I b10:Y O
*I late:CLK I
*CAP
1 b10:Y 0.50
2 late:CLK 0.50
*RES
1 b10:Y late:CLK 20.0
*END

*D_NET d 1.00
*CONN
*P d I
*I first:D I
*CAP
1 d 0.50
2 first:D 0.50
*RES
1 d first:D 20.0
*END

*D_NET m 1.00
*CONN
*I first:QN O
*I late:D I
*CAP
1 first:QN 0.50
2 late:D 0.50
*RES
1 first:QN late:D 20.0
*END

*D_NET n 1.00
*CONN
*I late:QN O
*I u_mbist\\.test_sel\\$_DFF_P_:D I
*CAP
1 late:QN 0.50
2 u_mbist\\.test_sel\\$_DFF_P_:D 0.50
*RES
1 late:QN u_mbist\\.test_sel\\$_DFF_P_:D 20.0
*END

*D_NET q 1.00
*CONN
*I u_mbist\\.test_sel\\$_DFF_P_:QN O
*P q O
*CAP
1 u_mbist\\.test_sel\\$_DFF_P_:QN 0.50
2 q 0.50
*RES
1 u_mbist\\.test_sel\\$_DFF_P_:QN q 20.0
*END
"""


def main():
    out = pathlib.Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    (out / "exb_top.spef").write_text(TOP)
    (out / "exb_bankport.spef").write_text(BANKPORT)


if __name__ == "__main__":
    main()
