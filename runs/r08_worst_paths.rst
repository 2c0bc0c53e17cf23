===================================
r08: worst paths at each corner
===================================

Excerpts of sign-off's path reports on the r08 design
(``timing/MODE/CORNER/setup.rpt`` and ``hold.rpt``): the worst failing path
of each kind, with the cell rows under 0.5 ns left out. Columns are fanout,
capacitance (fF), slew, delay and time (ns). The typical corner's setup and
the fast corner's setup pass (+3.315 and +4.459 ns), and so does shift setup
at every corner.

func ss_100C_1v60 setup: worst -2.9259

.. code-block:: text

   Startpoint: u_bm/gamma[8]$_SDFFE_PP0P_
   Endpoint: u_bm/delta[5]$_DFFE_PP_
   Path Group: clk
   Path Type: max
                                 0.0000    0.0000   clock clk (rise edge)
        1    9.0015    0.1530    1.3842    2.5381 ^ clkdly_0/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
       12  229.8646    0.3593    0.5034    4.2223 ^ clkbuf_3_4__f_clk_chase_trunk_regs/X (sky130_fd_sc_hd__clkbuf_16)
                       0.0819    0.0004    4.6186 ^ u_bm/gamma[8]$_SDFFE_PP0P_/CLK (sky130_fd_sc_hd__sdfxtp_1)
        2    9.7733    0.1639    0.7417    5.3604 ^ u_bm/gamma[8]$_SDFFE_PP0P_/Q (sky130_fd_sc_hd__sdfxtp_1)
        4  135.2722    1.0291    0.9426    6.3030 ^ u_bm/place13447/X (sky130_fd_sc_hd__buf_2)
        7   72.4343    0.5564    0.9452    7.2482 ^ u_bm/place13445/X (sky130_fd_sc_hd__buf_2)
       15  116.5867    0.5110    0.6074    8.3574 ^ u_bm/g_lane[1].u_mult/place10918/X (sky130_fd_sc_hd__buf_4)
        1   39.0798    0.7977    0.7881   11.7029 ^ u_bm/g_lane[1].u_mult/_1300_/Y (sky130_fd_sc_hd__xnor2_2)
        3   89.5417    0.3975    0.7599   12.4627 ^ u_bm/place10359/X (sky130_fd_sc_hd__buf_4)
        3   22.7676    0.4063    0.5149   12.9776 v u_bm/_19185_/Y (sky130_fd_sc_hd__nand2_1)
        2  261.4177    4.1469    3.0852   16.5775 v u_bm/_19194_/Y (sky130_fd_sc_hd__nand2_1)
        2    5.8157    0.1468    1.6469   18.2244 v u_bm/place9921/X (sky130_fd_sc_hd__buf_2)
                       0.0783    0.0001   19.6217 v u_bm/delta[5]$_DFFE_PP_/D (sky130_fd_sc_hd__sdfxtp_1)
                                          19.6217   data arrival time
                                13.3330   13.3330   clock clk (rise edge)
        2   78.7536    0.1514    0.7150   15.0920 ^ clkbuf_0_clk_chase_trunk/X (sky130_fd_sc_hd__clkbuf_16)
        1   12.1215    0.2119    0.5348   16.8330 ^ clkdly_2/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
                       0.1347    0.0039   17.4231 ^ u_bm/delta[5]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                -0.4000   17.0231   clock uncertainty
                                 0.1099   17.1330   clock reconvergence pessimism
                                -0.4371   16.6958   library setup time
                                          16.6958   data required time
                                          16.6958   data required time
                                         -19.6217   data arrival time
                                          -2.9259   slack (VIOLATED)

func tt_025C_1v80 hold: worst -0.1621

.. code-block:: text

   Startpoint: u_slots/g_slot[1].g_macro[1].u_sram/p0_rdata[29]$_DFFE_PP_
   Endpoint: u_hd_out/buffer_data[30]$_DFFE_PP_
   Path Group: clk
   Path Type: min
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0598    0.0024    2.1306 ^ u_slots/g_slot[1].g_macro[1].u_sram/p0_rdata[29]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                       0.0959    0.0003    2.4621 ^ u_hd_out/buffer_data[30]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           2.4621   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0869    0.0037    2.7025 ^ u_hd_out/buffer_data[30]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    2.7525   clock uncertainty
                                -0.0207    2.7318   clock reconvergence pessimism
                                -0.1076    2.6242   library hold time
                                           2.6242   data required time
                                           2.6242   data required time
                                          -2.4621   data arrival time
                                          -0.1621   slack (VIOLATED)

func ff_n40C_1v95 hold: worst -0.1285

.. code-block:: text

   Startpoint: u_slots/g_slot[1].g_macro[1].u_sram/p0_rdata[29]$_DFFE_PP_
   Endpoint: u_hd_out/buffer_data[30]$_DFFE_PP_
   Path Group: clk
   Path Type: min
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0444    0.0019    1.3908 ^ u_slots/g_slot[1].g_macro[1].u_sram/p0_rdata[29]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                       0.0681    0.0003    1.5979 ^ u_hd_out/buffer_data[30]$_DFFE_PP_/SCD (sky130_fd_sc_hd__sdfxtp_1)
                                           1.5979   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
                       0.0623    0.0029    1.7550 ^ u_hd_out/buffer_data[30]$_DFFE_PP_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                                 0.0500    1.8050   clock uncertainty
                                -0.0142    1.7908   clock reconvergence pessimism
                                -0.0643    1.7265   library hold time
                                           1.7265   data required time
                                           1.7265   data required time
                                          -1.5979   data arrival time
                                          -0.1285   slack (VIOLATED)

shift ss_100C_1v60 hold: worst -1.6145

.. code-block:: text

   Startpoint: u_regs/req$_DFF_PN0_
   Endpoint: u_regs/u_request_sync/meta$_DFF_PN0_
   Path Group: clk
   Path Type: min
                                 0.0000    0.0000   clock hclk (rise edge)
        1    8.7624    0.1612    0.5131    1.3650 ^ clkdly_143/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
                       0.0617    0.0006    2.0092 ^ u_regs/req$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
        7   29.7681    0.4019    0.8085    2.8178 ^ u_regs/req$_DFF_PN0_/Q (sky130_fd_sc_hd__sdfrtp_1)
                       0.4019    0.0014    2.8191 ^ u_regs/u_request_sync/meta$_DFF_PN0_/D (sky130_fd_sc_hd__sdfrtp_1)
                                           2.8191   data arrival time
                                 0.0000    0.0000   clock clk (rise edge)
        1    3.5365    0.0813    1.6531    2.4011 ^ clkdly_5/X (sky130_fd_sc_hd__clkdlybuf4s50_1)
        1    8.8179    0.1621    0.5614    2.9625 ^ clkdly_6/X (sky130_fd_sc_hd__clkdlybuf4s25_1)
                       0.4539    0.1608    4.6298 ^ u_regs/u_request_sync/meta$_DFF_PN0_/CLK (sky130_fd_sc_hd__sdfrtp_1)
                                 0.0500    4.6798   clock uncertainty
                                 0.0000    4.6798   clock reconvergence pessimism
                                -0.2462    4.4336   library hold time
                                           4.4336   data required time
                                           4.4336   data required time
                                          -2.8191   data arrival time
                                          -1.6145   slack (VIOLATED)
