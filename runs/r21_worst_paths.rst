====================
r21: worst paths
====================

Worst setup and hold path of each mode at each corner in the release run
on r21's final database (``signoff run signoff/sbd.toml --release``,
extracted parasitics, 5% OCV), read from its ``timing/<mode>/<corner>``
reports. The record run gave the same endpoints and slacks. Reset recovery
and removal paths are left out of this table; all of them pass. Paths that
touch an SRAM macro are estimates, since its timing view is typical only.

===== ============ ===== ============================================================================================================= ===========
Mode  Corner       Check Path                                                                                                              Slack (ns)
===== ============ ===== ============================================================================================================= ===========
func  ss 100C 1v60 setup ``u_bm/control[60]`` to ``u_bm/delta[4]``                                                                         +0.062
func  ss 100C 1v60 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.275
func  tt 025C 1v80 setup ``hd_ready`` to the clock gate ``u_hd_out/_808_``                                                                 +4.148
func  tt 025C 1v80 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.068
func  ff n40C 1v95 setup ``hd_ready`` to the clock gate ``u_hd_out/_808_``                                                                 +5.424
func  ff n40C 1v95 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.015
shift ss 100C 1v60 setup ``u_clock_reset/u_ahb_reset_sync/q`` to the lockup latch ``scan_lockup_0``                                       +17.551
shift ss 100C 1v60 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.275
shift tt 025C 1v80 setup macro ``g_slot[2].g_macro[1]`` to its ``p1_rdata[0]`` capture flop                                               +17.967
shift tt 025C 1v80 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.068
shift ff n40C 1v95 setup macro ``g_slot[2].g_macro[1]`` to its ``p1_rdata[0]`` capture flop                                               +18.082
shift ff n40C 1v95 hold  ``g_slot[2].g_macro[0]`` ``p0_rdata[15]`` to ``p0_rdata[16]`` (scan data)                                       +0.015
===== ============ ===== ============================================================================================================= ===========

The worst setup path runs from a BM control register through lane 19's GF
multiplier, a chain of XNOR2 cells, into the delta reduction: 11.96 ns of
data path after a 3.995 ns launch clock, against a 3.485 ns capture clock
(``u_bm/delta[4]`` behind its own clock gate, about 0.5 ns earlier than
the launch flop), with 0.4 ns of uncertainty and 0.45 ns of setup. Its
largest stages are the launch flop's clock-to-output (0.946 ns) and an
XNOR2 driving 26.2 fF at a 0.96 ns slew (0.980 ns); no stage drives more
than 130 fF.

The worst hold path runs from one SRAM read-data capture flop to the next
flop on its scan chain, beside it, whose scan-data pin is timed in function
mode as well.

The shift-mode rows are the worst data paths listed in each report, whose
groups are reported separately, so they are not the worst path of the
mode: shift mode runs at 25 MHz.
