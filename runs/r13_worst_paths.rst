====================
r13: worst paths
====================

Worst setup and hold path of each mode at each corner in the sign-off run
on r13's final database (``signoff run signoff/sbd.toml --record``,
extracted parasitics, 5% OCV), read from its ``timing/<mode>/<corner>``
reports. Reset recovery and removal paths are left out of this table; all
of them pass.

===== ============ ===== ======================================================================= ===========
Mode  Corner       Check Path                                                                    Slack (ns)
===== ============ ===== ======================================================================= ===========
func  ss 100C 1v60 setup ``u_bm/ring[246]`` to ``u_bm/delta[10]``                                +0.002
func  ss 100C 1v60 hold  ``u_bm/out_sigma[316]`` to ``u_loc_out/buffer[326]``                    +0.255
func  tt 025C 1v80 setup ``hd_ready`` to the clock gate ``u_hd_out/_779_``                       +4.389
func  tt 025C 1v80 hold  ``u_bm/out_sigma[157]`` to ``u_loc_out/buffer[527]``                    +0.076
func  ff n40C 1v95 setup macro ``g_slot[0].g_macro[1]`` to its ``p0_rdata[0]`` capture flop      +5.413
func  ff n40C 1v95 hold  ``u_bm/out_sigma[109]`` to ``u_loc_out/buffer[213]``                    +0.074
shift ss 100C 1v60 setup ``rst_n`` to ``u_loc_out/count[0]``                                     +3.423
shift ss 100C 1v60 hold  ``u_bm/out_sigma[109]`` to ``u_loc_out/buffer[213]``                    +0.276
shift tt 025C 1v80 setup ``rst_n`` to ``u_loc_out/count[0]``                                     +7.958
shift tt 025C 1v80 hold  ``u_bm/out_sigma[109]`` to ``u_loc_out/buffer[213]``                    +0.100
shift ff n40C 1v95 setup ``rst_n`` to ``u_loc_out/beat[1]``                                      +9.871
shift ff n40C 1v95 hold  ``u_bm/out_sigma[109]`` to ``u_loc_out/buffer[213]``                    +0.074
===== ============ ===== ======================================================================= ===========

The worst setup path runs through one lane's GF multiplier into the delta
reduction. Its largest single stage is ``wire14972`` (``clkbuf_1``), a
repair buffer that drives 84.9 fF in 1.34 ns, one of the two capacitance
misses (``sbd:electrical``):

.. code-block:: text

   clock clk, launch: root 0.48, trunk_36 1.58, group_120 2.12, delay cells, leaf_76 3.72 ns
     4.999 ^ u_bm/ring[246]$_DFFE_PP_/Q
     7.096 ^ u_bm/g_lane[7].u_mult/place8271/X (buf_4, 200.8 fF)
     9.931 ^ u_bm/g_lane[7].u_mult/_0598_/Y (xnor2_1)
    13.581 ^ wire14972/X (clkbuf_1, 84.9 fF, slew 1.557)
    15.837 v u_bm/delta[10]$_DFFE_PP_/D
   required 15.839 (capture leaf_300 at 3.313 ns), slack +0.002

The hold paths from BM's ``out_sigma`` into the location buffer are short
register-to-register paths between two trunks of the core clock; their
capture side has the longer trunk wire.
