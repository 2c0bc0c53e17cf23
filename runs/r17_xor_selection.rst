=============================================
r17: XOR2 mapping in part of the modules
=============================================

Starting utilization at the frozen outline is 45.08% with XOR2 and XNOR2
cells kept in every module (``SYNTH_KEEP_XOR=1``), against 46% +- 0.5, and
45.97% with none kept (run r09). The XOR2 mapping was kept for its
congestion and slack. This run asks whether keeping XOR2 cells in only part
of the design reaches the utilization band and keeps those gains.

``scripts/xor_select_trial.sh`` (commit eb73fe8) wrote a copy of
``flow/synth.tcl`` whose generic ABC pass and XOR techmap act on a Yosys
module selection, and ran the Makefile with it into a folder of its own; the
flow itself was unchanged. From run r18 the flow takes the selection as
``SYNTH_XOR_MODULES``, and the trial script is gone.
Two selections, from the RTL of the freeze, with the flow of commit a8162ba
for every other stage:

* r17a: XOR2 kept in the 25 GF multipliers only (``sbd_gf_mult*``), where
  the NAND trees had made the congestion of run r08, and NAND-mapped
  elsewhere (syndromes, rank list, pattern, BM delta reduction, fill);
  placed with six threads (``scripts/xor_select_trial.sh mult
  'sbd_gf_mult*' DIR 6 7_dpl.odb``).
* r17b: XOR2 kept in every module but the multipliers (``'* sbd_gf_mult*
  %d'``), through the scan step only.

The reference is the full XOR2 mapping as the flow builds it (run r16's
stages, eight threads).

================================= ============= ============= =============
Figure                            all modules   r17a          r17b
================================= ============= ============= =============
synthesized cells, macros out     48,053        54,890        52,953
XOR2 and XNOR2 cells              9,721         7,791         8,121
utilization entering placement    45.08%        45.56%        45.49%
global placement HPWL             2,799,050 um  3,154,803 um  not placed
routability inflation             +6.60%        +12.04%       not placed
final weighted congestion         1.1017        1.0940        not placed
worst slack after global place    +0.224 ns     -0.291 ns     not placed
worst slack, detailed placement   +0.054 ns     -0.383 ns     not placed
================================= ============= ============= =============

HPWL is the global placer's last reported figure (``GPL-0101``), and the
slacks are the placement stages' own, at the slow corner on placement
parasitics with the floorplan's clock estimate, so they are estimates.

r17a lands inside the band by 0.06 points, at the cost of 6,837 more cells,
12.7% more wire and twice the routability inflation. Its worst placed path
is no longer in the BM: ``u_fill/wr_data[18]`` misses by 0.383 ns, where
the full mapping meets every placed path (+0.054 ns). This record first put
that miss down to the fill unit's logic mapping into NAND trees; run r18's
record reads the path and corrects it: it is the slot select's fanout, and
``u_fill``'s cell area is the same in both mappings. r17b misses the band.

Neither selection is better than the full mapping by the measures that
chose it, so the flow keeps XOR2 cells in every module and the starting
utilization stays at 45.08%, an open item. At the frozen outline no mapping
tried reaches the band without giving up the placed slack and wirelength
that the XOR2 mapping gained; a core about 2% smaller would put the full
mapping at 46%, which the frozen outline does not allow.
