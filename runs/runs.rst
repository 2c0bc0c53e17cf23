====
Runs
====

One row for each run that decided something. Slack is at ss, 1.60 V, 100 C
with 5% OCV and the specified uncertainty; before the clock tree it uses the
floorplan's clock estimate as ideal latency, so it is an estimate. Overflow is
the global router's total on met1 to met4. Area is the standard-cell area
(taps and fill out) and the utilization as ``initialize_floorplan`` counts it.

===== ======================== ======== ============ ======= ======= ========= ===== ==========================
Run   Stage reached            Mults    WNS (ns)     TNS     Hold    Overflow  DRC   Area
===== ======================== ======== ============ ======= ======= ========= ===== ==========================
r01   synthesis                26 / 24  not timed    -       -       -         -     0.417 / 0.413 mm2
r02   detailed placement       26       +0.107       0       +0.063  76        -     0.52 mm2 placed, 46.0%
r03   global placement (CI)    24       -7.227       -12047  -       -         -     0.52 mm2 placed, 46.0%
r04   detailed placement       24       +0.538       0       +0.070  -         -     0.52 mm2 placed, 46.0%
r05   clock tree               24       -0.288       -0.288  -0.179  10,742    -     48% with the tree
r06   detailed route (part)    24       -2.227       -14.8   -1.589  0         ~550  48% with the tree
r07   detailed route (part)    24       -2.256       -47.0   -0.079  0         ~500  60% with the tree and decap
r08   sign-off                 24       -2.926       -3.111  -1.614  0         0     48.6% placed
r09   global route (trials)    24       -2.567       -       -       352       -     47% placed, XOR2 mapping
r10   sign-off                 24       -0.036       -0.036  met     17        1470  47% placed, XOR2 mapping
r11   detailed route           24       +0.108       0       +0.082  73        444   47% placed, XOR2 mapping
r12   global route             24       +0.251       0       +0.043  0         -     47% placed, XOR2 mapping
r13   sign-off                 24       +0.002       0       +0.073  0         0     47% placed, XOR2 mapping
r14   sign-off                 24       +0.101       0       +0.110  0         3     47% placed, XOR2 mapping
r15   sign-off                 24       +0.088       0       +0.133  0         0     47% placed, XOR2 mapping
r16   sign-off                 24       +0.088       0       +0.134  0         0     47% placed, XOR2 mapping
r17   detailed placement       24       -0.383       -0.383  -       -         -     45.56% entering placement, XOR2 in the multipliers only
r18   sign-off (trial)         24       +0.341       0       +0.027  0         0     45.56% entering placement, XOR2 in the multipliers only
r19   sign-off (trial)         24       +0.073       0       +0.015  0         0     45.56% entering placement, XOR2 in the multipliers only
r20   sign-off (trial)         24       +0.062       0       +0.015  0         0     45.56% entering placement, XOR2 in the multipliers only
r21   sign-off                 24       +0.062       0       +0.015  0         0     45.56% entering placement, XOR2 in the multipliers only
r22a  detailed placement       24       +0.054       0       -       0         -     45.08% entering placement, XOR2 in every module, frozen outline
r22   sign-off                 24       +0.472       0       +0.058  0         0     46.01% entering placement, XOR2 in every module, Release 1.3 outline
r23   sign-off                 24       +0.472       0       +0.058  0         0     r22 rebuilt from a clean checkout
r24   sign-off                 24       +0.472       0       +0.058  0         0     r22 rebuilt; reserved met4 339 of 721 tracks
===== ======================== ======== ============ ======= ======= ========= ===== ==========================

Records: :doc:`r01_trial_synthesis`, :doc:`r02_placed_trial_26`,
:doc:`r03_scan_enable_timing`, :doc:`r04_placed_trial_24`,
:doc:`r05_first_tree_congestion`, :doc:`r06_global_route`,
:doc:`r07_route_obstructions`, :doc:`r08_flow_built_tree` with
:doc:`r08_worst_paths`, :doc:`r09_turned_macros`, :doc:`r10_closure_run`,
:doc:`r11_pin_edges` (r11 and r12), :doc:`r13_routed_clean` with
:doc:`r13_worst_paths`, :doc:`r14_trunks_first` (r14 and r15) with
:doc:`r15_worst_paths`, :doc:`r16_long_net_split` with
:doc:`r16_worst_paths`, :doc:`r17_xor_selection`,
:doc:`r18_xor_in_multipliers`, :doc:`r19_trunk_lift`, :doc:`r20_sram_pins_buffered`,
:doc:`r21_far_loads_split` with :doc:`r21_worst_paths`,
:doc:`outline_1_3` (r22a and the Release 1.3 outline),
:doc:`r22_release_1_3` (r22 and r23) with :doc:`r22_worst_paths`,
:doc:`r24_reserved_tracks`, and
:doc:`rtl_freeze` with the starting utilization and outline of the freeze.

In r05 the overflow is the diagnostic global route with three iterations on
the tree built over the r04 netlist, and the slack is the tree stage's after
repair on the r05 netlist. In
r06 the slack is after the repair on the global-route estimate, and the DRC
count is the detailed router's own, still iterating when recorded. In r07
the slack is after the repair on the global-route estimate, and the DRC count
is the router's at iteration 27, when the run was stopped. In r08 the figures
are sign-off's on the routed design, and hold is the shift mode's. In r09
the slack and overflow are the best of the 30-iteration global-route trials
on the tree (clock nets on met1 to met4). In r10 the figures
are sign-off's, the overflow is global routing's after 100 iterations, and the
DRC count is the detailed router's final count. In r11 and r12 the slack and hold are the global-route
stage's estimate after repair, and the DRC count of r11 is the detailed
router's final count. In r13 the figures are sign-off's, hold is the worst
of both modes (fast corner), and the DRC count is the router's. In r14 and
r15 the figures are sign-off's, hold is the worst of both modes (fast
corner), the overflow is r13's global route, which both reuse, and the DRC
count is sign-off's router check (r14: three met3 spacing markers beside
held clock trunks, which the flow's router had reported clean). In r16
the figures are sign-off's and the stages are built from synthesis; its
global route, by the stages that built r13's, has no overflow. In r17
the slack is detailed placement's own on placement parasitics (r17a; r17b
was not placed). In r18 the figures are sign-off's on a design that is not
the released one (the default mapping went back to every module), hold is
the worst of both modes (fast corner), and the DRC count is sign-off's
router check. In r19 likewise: the figures are sign-off's on a design that is not the
released one, hold is the worst of both modes (fast corner), and the DRC
count is sign-off's router check. In r20 likewise, from its second record run (r20b).
In r21 the figures are sign-off's record run on the released design,
built from synthesis; hold is the worst of both modes (fast corner), and
the DRC count is sign-off's router check.
In r22a the slack is detailed placement's own and the overflow is the
placed design's global route (``make pictures``). In r22 the figures are
sign-off's record run on the released design, built from synthesis; hold
is the worst of both modes (fast corner), and the DRC count is sign-off's
router check. r23 is r22's commit built again from synthesis on an empty
build folder (runs/r22_release_1_3.rst). r24 is r22 built again in the same
way, and its figures are sign-off's (``record`` 21 of 21 against r22); its
rule check counts the reserved met4 tracks over the whole outline: 339 of
721 not free, all under the macros' met4 (runs/r24_reserved_tracks.rst).
