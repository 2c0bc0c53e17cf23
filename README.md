# sbd: soft-decision BCH Chase front end

`sbd` is the soft-decision front end of a NAND controller's BCH decoder. It
takes codewords that failed hard decoding, reads each one five more times at
ascending read references, and turns the reads into 32 candidate
error-locator polynomials by the Chase method, for the Chien search that
follows it. The code is the (8528, 8192) binary BCH code with t = 24 over
GF(2^14). The block is one flat level on sky130hd with six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, clocked at 75 MHz.

![Routed layout, met1 to met5 (run r22)](runs/pictures/routed.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), what the chip must provide
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

Release 1.3 is run r22, built by the flow of commit 79b3533 with eight
threads (the Makefile's default). It is **not signed off**: one
manufacturability rule is missed. The rule reserves one met4 track in four,
across the whole outline, for the chip's feedthroughs, and the rule check
now counts it so, the macros' own met4 included. In run r24, r22's flow
built again from synthesis on an empty build folder, 339 of the 721
reserved tracks are not free over the full height, every one because the
SRAMs' own met4 covers the three macro columns; the block's own met4 closes
no other track, and 382 tracks are free in four ranges (doc/integration.rst,
Routing over the block; runs/r24_reserved_tracks.rst). The kit's SRAM covers
its outline with met4, so no placement of these macros meets the rule.

For sign-off this means: the miss stands in `signoff/pending` (own check
`rules`), and so does sign-off's `[[fault]]` with the wire planted on a
reserved track, which needs the check to pass on the design first; the
project's own fault run `rules_reserved_fault` shows the count rising from
339 to 340 with the planted wire named. `make signoff` therefore ends in
SIGNOFF OPEN, not SIGNOFF PASS, and a release run (`SIGNOFF_RELEASE=1`),
under which nothing may be open, cannot pass while the rule is missed.
In r24 sign-off ended in SIGNOFF OPEN (31 items passed, `faults` open,
the record's 21 figures within their bands of r22's) and the project's own
checks passed 18 with `rules` open; every other target is met, with r22's
figures and views (runs/r24_reserved_tracks.rst).

Release 1.3's record and release runs (r22) ended in SIGNOFF PASS (30 and 31
items) with the own checks 19 of 19, and run r23, a clean rebuild, in
SIGNOFF PASS (31 items) with r22's view checksums (GDS and SPEF aside;
runs/r22_release_1_3.rst). Their rule check judged the reserved tracks
outside the macro outlines only, so their PASS does not cover the rule as
the specification states it. The runs were made on 2026-12-23.

Release 1.3 keeps XOR2 and XNOR2 cells in every module (`SYNTH_XOR_MODULES
= *`, the default again), chosen on its figures against the GF-multiplier
selection of Release 1.2, and its outline follows that netlist: 46.01%
starting utilization on a core of 2,632.58 x 1,754.40 um inside a die of
2,652.82 x 1,776.16 um (4,711,833 um2, within the locked 4,740,000), each
region's width set from its global-route usage (runs/outline_1_3.rst). The
skew trim now also delays port register branches that the extracted tree
leaves early (review row R60).

**RTL freeze** is declared at the RTL of commit 7038496. From here coverage (90% of
lines and branches) runs in CI, and every later RTL change names the report,
review row or failing test that needs it. No RTL changed since.

Targets against what has been measured. Run r22 is the design that the flow
of commit 79b3533 builds, and run r24 is the same design built again (r22's
views and record figures). A figure without extracted parasitics is an
estimate, and so is every figure that rests on the SRAMs' typical-only view.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 13.333 ns, setup slack >= 0 | +0.472 ns (function mode), sign-off, extracted | r22 | met |
| Hold, every corner | >= 0 | +0.058 ns worst (fast corner), both modes | r22 sign-off | met |
| Codeword interval | <= 2,700 cycles | 2,670 cycles | bench run `workload` | met on RTL |
| Chase time, 32 patterns | <= 2,700 cycles | 2,406 cycles at 24 multipliers | bench run `workload` | met on RTL |
| BM cycles per pattern | <= 82 | 75 (24), 64 (26), 61 (34) | model `--schedule`, bench at 24/26/34 | met |
| Bench on the final netlist | passes | passes (24 of 24 items) | r22 sign-off `gatesim` | met |
| Cells | about 37,000 planned; ceiling 74,000 | 48,053 synthesized with XOR2 cells in every module (54,890 with them in the GF multipliers only, r21) | r22 | planned size corrected to about 60,000 |
| Starting utilization, aspect | 46%, about 3:2 | 46.01%, core 2,632.58 x 1,754.40 um, aspect 1.501 | r22, `scripts/utilization.tcl` | met |
| Die area | locked bound 4,740,000 um2 | 4,711,833 um2 (2,652.82 x 1,776.16 um) | r22 sign-off | met |
| Insertion delay, core, macros included | <= 4.0 ns | 3.551 ns max, 3.245 ns mean (slow corner, typical extraction); 1.346 ns (fast) | r22, `scripts/clock_targets.tcl` | met |
| Skew, core; port registers | <= 0.7 ns; within 0.4 ns of mean | 0.655 ns; +0.306 ns (slow corner); sign-off's clock checks pass | r22 | met |
| Clock-pin slew at typical | <= 150 ps (sign-off) | sign-off's clock checks pass | r22 sign-off | met |
| Router violations | 0 | 0 (sign-off's router check) | r22 | met |
| DRC, LVS | clean | clean, macros as black boxes; met3 and met4 at the macros' pin edges clean on the merged GDS (`scripts/check_macro_edges.py`) | r22 sign-off | met |
| Antenna | no net over the ratio | 0 nets | r22 sign-off | met |
| Slew, capacitance at ss | within limits | no pin over a limit at any corner | r22 sign-off | met |
| Static IR drop | <= 3% per rail | passes with ideal supplies at the met5 pins; the macros' power is an estimate | r22 sign-off | met as an estimate |
| Idle power | <= 15% of full load | 4.90% (2.236 mW against 45.599 mW), gate-level workload on the final netlist with the flow's typical extraction; no glitch power | r22, `scripts/idle_power.sh` | met |
| Rule counts | 0 each | reserved met4 339 (of 721 tracks, not free over the full height: the SRAMs' met4 over the macro columns; 382 free), padding 0, clock layers 0; a wire planted on a reserved track and a met2 detour on a clock trunk each raise their count by one (`scripts/check_rules_fault.sh`) | r24, `scripts/check_rules.sh` | **not met**: reserved met4 (signoff/pending) |
| Scan | 8 chains balanced to one flop | 922 to 923 shift cycles on each of 8 chains of the final netlist, every SCE on `scan_en` | r22, `scripts/scan_shift.py` | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | sign-off function checks | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | sign-off function checks | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN: 31 passed, `faults` open (the planted-wire fault, which needs the rule check to pass on the design); r22's SIGNOFF PASS (record run 30, release run 31) was under the rule check that judged met4 outside the macros only | r24 | **not met** (signoff/pending) |

### Known weaknesses

These were found while the checks were written or run, and stand until fixed:

* Mutants 22, 101 and 106 survive (the slot `waiting` flag, rank `count[9]`, SRAM `p0_we`). None changes an RTL port in function mode, under either reset, or with `test_mode` and `scan_en` (review row R36 gives the argument for each), but each changes what a scan capture from a scanned-in state loads, which the RTL bench cannot reach, so none is equivalent.
* The register handshake's settle counter is tested with `hclk` at 6.9, 20 and 61.7 ns. With no settle cycles the bench fails only at 6.9 ns, which is outside the AHB port budgets, and with two it fails at 4.5 ns.
* The four-state reset check simulates the RTL after Yosys `proc`, not the RTL itself, because Icarus cannot read it; its multiplexers give X where an `if` would not.
* The scan shift check simulates with unit delays (`UNIT_DELAY=#1`), since zero delay raced between clock branches of different depth.
* The clock target check measures skew as the spread of late arrivals; STA's late-maximum minus early-minimum is larger (2.39 against 1.86 ns on the r05 tree).
* The idle power figure counts no glitch power.
* Unit benches reach into the design by hierarchical names.
* The ECO stage repairs on its own extraction (the kit's max RC rules at the slow corner), in three rounds, each on the previous round's extraction. `repair_design` buffers on a Steiner estimate of the wire, so the last two rounds split each net still near its slew or capacitance limit with a `buf_8` (review row R44): at the driver, or at the middle of its global route where a `buf_8` or larger drives one load. The third round also splits a net of a `buf_8` or larger with more than one load: a `buf_8` at the middle of its route toward its farthest load takes that load and the pins within 100 um of it (R54; run r21: two `buf_16` nets, among them `u_slots/net13662`, which failed r20's sign-off at 1.591 ns of slew; r22: none). A net whose farthest load is a macro, a macro's output net and the clock tree are left (r21: one `buf_16` net into a macro left, which passed sign-off). A buffer that the last round inserts is judged on its Steiner estimate only, until sign-off (R53: one such net from the second round failed r20's first record run). The count line says "split at the driver" for every split net, wherever the buffer went. Two earlier trials on r13's routed database are not in the stage: taking the diodes out ahead of the antenna repair crashed it (signal 11), and an electrical round on global-route parasitics after the antenna rounds stopped on RSZ-0074.
* The antenna repair does not touch a net that already has a diode (GRT-0243). The ECO lifts such a net's guides on and below its highest violated met1 or met2 layer two layers up instead (review rows R41, R47). An SRAM input pin over the ratio gets a `buf_4` beside it instead of diodes (R50, `flow/macro_antenna.tcl`; runs r20 and r21: 11 pins in the first ECO round); that buffer adds a cell delay to an SRAM address or data path, which the ECO round's repair sees, but one placed by the antenna stage after the ECO is timed only at sign-off (none in r20 or r21). The antenna stage stops with an error when a round makes no progress, and a net that needs more than its six rounds is left for sign-off to report; its diodes get no slew or capacitance repair after them (none placed in r20 or r21; in r19 an SRAM address pin reached 1.71 ns).
* Setup at the slow corner is met by 0.472 ns (r22), on a path from a BM control register into the delta reduction whose capture branch, behind delta's own clock gate, arrives 0.29 ns before the launch (review row R58; runs/r22_worst_paths.rst); that branch was not balanced in the tree. Hold at the fast corner is met by 58 ps.
* The layout uses the flow's copy of the SRAM LEF, whose obstructions along the met4 pin edges come from the kit's GDS, and sign-off reads that copy as the macro's LEF. Sign-off's DRC treats the macros as black boxes, so `scripts/check_macro_edges.py` (in `make signoff`, with a planted-square fault run) checks met3 and met4 width and spacing within 3 um of those edges on the merged GDS; it covers no other layer.
* The clock trunks run from the pin straight to their groups, up to about 2 mm of met3 and met4. Their wire delay does not scale with the corner, so hold at the fast corner depends on the hold repair. Skew and the port registers are met only after the skew trim stage (r16: one delay cell swapped ahead of a macro's clock leaf, 0.667 ns; r20 and r21: 0.805 ns before it, 0.685 ns after; r22: 0.703 ns before it, 0.655 ns after, and port registers from -0.423 to +0.306 ns). The stage speeds late register branches first, then delays early port register branches (from r22), then speeds macro branches, by swapping the delay cell above a leaf or, where there is none, by taking out the balancing buffer next to the gate or the macro's leaf (r22: 11 delay cells swapped, 3 buffers taken out). It delays no early branch but a port register's, and a late branch with neither stays as it is (r20 and r21: 16 `u_bm/out_sigma` registers at up to 3.901 ns, inside the limit). No repair runs after the swaps, so their effect on hold is judged only at sign-off.
* The route stages hold the routed trunks as fixed wires, which the router spaces other nets from less strictly: r14's sign-off found three met3 spacing markers there. A last route with nothing held clears them, and could move a trunk wire off met3 and met4, which the rule check would then count (0 in r16 and r21).
* The trunk stage repairs the clock trunks' antennas in three rounds; a trunk gate still over its met3 ratio is then lifted to met4 in a session of its own (review row R46; run r19: three gates, 0 left). The lift takes only met3 violations at a trunk gate; any other trunk violation left after the rounds is reported and left for sign-off.
* The trim routes the trunk nets that its bypass changes on met3 and met4 alone with every other net held, and that route leaves spacing markers against held trunks (r20 and r21: 8 on met3) to the final route, which holds nothing; the final route could move a trunk segment off met3 and met4, which the rule check would count (0 in r20 and r21). With every trunk net free instead, the trunk route did not converge in a trial (R51).
* The `scan_en` net, buffered for slew alone, settles in 20.69 ns at the slow corner (r22, doc/integration.rst; 24.29 ns in r21); the tester waits for it with the clocks stopped.
* Global-route hold repair runs on placement parasitics with a 0.2 ns margin and placed 3,425 hold buffers in r13; r14 to r16 have the same global routes, and the counts of r21 and r22 were not read.
* The synthesis stamp holds `NUM_CORES`, so a `make` in the same build folder with another thread count synthesizes again and rebuilds every stage after it by date, though the netlist does not change (r21: two threads and eight gave the same netlist byte for byte). Keep one thread count to a build folder; the Makefile's default, eight, is the thread count of Release 1.3 (review row R55).
* The skew trim's port pass (review row R60) swaps a port leaf's `clkbuf_2` delay cell for a wider `clkdlybuf4s15_1` and legalizes it with every other cell locked; along the full east edge the five cells of r22 went 63 to 111 um from their leaves, and the added wire made `u_hd_out/hd_data[28]` the latest register (3.551 ns, +0.306 ns from the mean). The pass judges the swap before the move, and no repair runs after it; sign-off judges the result.
* The reserved met4 rule is missed over the three macro columns (339 of 721 tracks, r24; review row R61), and sign-off's `[[fault]]` with the planted wire stays open with it, so the planted-wire proof rests on the own fault run `rules_reserved_fault`.
* The ECO's SRAM antenna step prints nothing when the antenna check finds no violation (r22's second and third rounds), the one closure step that is silent when it acts on nothing (review row R57).
* The search for the clock trunk nets is written twice, in `flow/global_route.tcl` and in `rules/clock_trunks.tcl` (shared by the rule check and the route stages), and the walk over a routed wire's shapes three times (`flow/route_held.tcl`, `flow/views.tcl`, `rules/reserved_tracks.tcl`, which the rule check and the integration figures share); the reserved-track test is written twice, `on_reserved_track` in `rules/sbd_rules.tcl` (floorplan stage and floorplan check) and `reserved_tracks::entered` in `rules/reserved_tracks.tcl` (rule check and integration figures). `flow/global_route.tcl` keeps its copy so that the stages up to `9_grt` stay those of r13. The antenna repair step (padding, `repair_antennas`, diode moves, placement check) is written three times, in `flow/detail_route.tcl`, `flow/eco.tcl` and `flow/antenna_rounds.tcl`, and the hold of every net but the trunks twice in `flow/route_held.tcl` (`route_trunks`, `lift_trunks`); they stay so, since a shared procedure in a file that the earlier stages read would rebuild their stages. `flow/macro_antenna.tcl` has a `driver_of` procedure that `flow/skew_trim.tcl` also writes (`driver_inst`).

## Release 1.3

Release 1.3 is commit 030fdca (the flow of commit 79b3533, with r22's record
and hand-off views; the commits after it change docs and records only).
`make signoff` with no variables builds it, run r22, with
eight threads (`NUM_CORES=8`, the Makefile's default), XOR2 and XNOR2 cells
in every module. Its record run ended in SIGNOFF PASS (30 items) and its
release run in SIGNOFF PASS (31 items); the project's own checks pass, each beside its
fault run, and `signoff/pending` is empty. Run r23 rebuilt the same commit
from a clean checkout and an empty build folder with `make signoff` and no
variables: SIGNOFF PASS (31 items), the project's own checks 19 of 19, the
same sign-off figures as r22 and the same view checksums, GDS and SPEF
aside (they carry dates). The runs were made on 2026-12-23. Their rule
check judged the reserved met4 tracks outside the macro outlines only; over
the whole outline the rule is missed (see Status).

Against Release 1.2 (run r21), from the same RTL, limits and bench:

| Figure | Release 1.2 (r21) | Release 1.3 (r22) | Source |
|---|---|---|---|
| Die area | 4,808,587 um2 (2,678.58 x 1,795.20 um) | 4,711,833 um2 (2,652.82 x 1,776.16 um), -2.0% | sign-off `die_area_um2` |
| Core area | 4,714,406 um2 (2,658.34 x 1,773.44 um) | 4,618,598 um2 (2,632.58 x 1,754.40 um), -2.0% | sign-off `core_area_um2` |
| Starting utilization | 45.56% | 46.01% | `scripts/utilization.tcl` |
| Synthesized cells (macros out) | 54,890 | 48,053, -12.5% | sign-off `synth_cells` |
| Placed cells (taps, fill and decap out) | 74,758 | 65,826, -11.9% | final database |
| Standard-cell area | 601,746 um2 | 559,268 um2, -7.1% | sign-off `cell_area_um2` |
| Routed wire length | 4,265,870 um | 3,826,110 um, -10.3% | sign-off `wire_length_um` |
| Full-load power, sign-off | 100.245 mW | 94.281 mW, -5.9% | sign-off `power_mw` |
| Full-load power, standard cells | 51.642 mW | 45.599 mW, -11.7% | `scripts/idle_power.sh` (workload on the final netlist) |
| Idle power, standard cells | 2.601 mW (5.04% of full load) | 2.236 mW (4.90%), -14.0% | `scripts/idle_power.sh` |
| Setup slack, slow corner | +0.062 ns | +0.472 ns | sign-off |
| Hold slack, fast corner | +0.015 ns | +0.058 ns | sign-off |
| Insertion delay (max, slow corner) | 3.901 ns | 3.551 ns | `scripts/clock_targets.tcl` |
| Skew (slow corner) | 0.685 ns | 0.655 ns | `scripts/clock_targets.tcl` |
| Port registers from the mean | -0.384 ns | +0.306 ns | `scripts/clock_targets.tcl` |

Sign-off's power and both power checks rest on the SRAMs' typical-only
view, so the macro share (19.268 mW at full load, 8.392 mW idle, the same
in both) is an estimate. The choice of netlist and the outline are recorded
in runs/outline_1_3.rst, the runs in runs/r22_release_1_3.rst.

The hand-off views of r22 are built by `make views` and `make handoff`.
Their checksums (sha256, from `build/flow/views/SHA256SUMS` of r22's build;
the two reports as built, as the headers in `handoff/` give them):

| View | sha256 |
|---|---|
| `sbd.gds` | `a8cbd8bd168a89207151217edfc86b361493c9eca4cf0555133e9f718377a3a6` |
| `sbd.lef` | `4fb4a01d50d94de4ecb713ee69d774d78d403a9e5ba80cb668489d4368b910e8` |
| `sbd_slow.lib` | `f69fdeca1481ff5de5459022f5430926efc285892af458913ca844600a07c666` |
| `sbd_typical.lib` | `231bd33b45fc597ba06b381f274228766ebe8cf8e8d9915c9a17eed16b5aceb3` |
| `sbd_fast.lib` | `90b055901b7252bf6dd8dd9146a8d0cab057e894286bac726e587e069fe28a78` |
| `sbd.v` | `29657e63fa6ad3dc066ac3d701b677aa5f7945ac4ba807e058eafc0f481260b9` |
| `sbd.spef` | `ae13f5a98d86b0bac5ed582a1e4f30de3cf69a558f1bae8f996203657df2497e` |
| `sbd_func.sdc` | `2a1b62f932d633e9e817ffe72e40f8a4f5cee306bc72f7605970409dfa25e9db` |
| `sbd_shift.sdc` | `1888b3d92bfc6d3d6859732b57f1d858ced8fdf1858ceb8e824e196faaf73fe6` |
| `rules.rpt` | `0e5091dbd37ad6a52595d1cdc5fc63863ae73b342bbcdafa6c9bf4c916f03adb` |
| `idle_power.rpt` | `d51e56a198ca296b976c0ac615088b99d1a0b7b09377b6542127cd82fae789d9` |

The GDS and SPEF carry dates, so their checksums are this build's. The
committed `handoff/rules.rpt` is run r24's, from the rule check over the
whole outline (sha256 of the report as built
`b6d0a8de4180694f1ec661bd3de8a0727d9d44047ca754fea93008b1a732ac42`); r24's
other views equal r22's above, GDS and SPEF aside.

## Release 1.2

Release 1.2 is run r21, commit 6a3321e (flow of commit bf93032; its release
run was made on commit e72b483, whose later commits change docs only). It
was built with eight threads, so it is rebuilt at that commit with `make
signoff NUM_CORES=8`: that commit's Makefile defaulted to four threads
(review row R55). That rebuild was not run again for Release 1.3; run r22a ran that commit's flow with `SYNTH_XOR_MODULES='*'` through placement only. `signoff run signoff/sbd.toml --release` on it ended in
SIGNOFF PASS (32 items passed; frozen and levels do not apply). That commit
keeps its own locked limits (die bound 4,810,000 um2) and outline; the
limits of Release 1.3 bound the die at 4,740,000 um2, which r21's die
(4,808,587 um2) exceeds. Nothing is open: `signoff/pending` is empty, and the
project's own checks pass, each beside its fault run. Release 1.1 was run
r16, with XOR2 cells in every module, whose one open item was starting
utilization (45.08%); Release 1.0 was run r15, which ended in SIGNOFF FAIL
on electrical.

Closed since r16: starting utilization (45.56%, XOR2 cells in the GF
multipliers only, with the third ECO round's far-load split, r21). Closed
since r15: slew and capacitance (long nets split in the last ECO round,
r16). Closed since r13: the clock trunks' layers (0 segments, trunks routed
first on met3 and met4, r14), antenna (0 nets, guide lift and a second ECO
round, r14), the macro abstract (sign-off reads the flow's LEF copy), the
rule check's `[[fault]]` (r14), and skew (0.667 ns, skew trim, r15). Closed
since r10: routing, DRC and LVS, setup and hold in both modes at every
corner, crossings, insertion delay.

The flow at this commit was not run with `SYNTH_XOR_MODULES=*`; r16 was
built by the flow of commit a8162ba, and the steps added since (runs r18 to
r21) were not run on its netlist.

The hand-off views of r21 are built by `make views` and `make handoff`.
Their checksums (sha256; the views from `build/flow/views/SHA256SUMS` of
r21's build, the two reports from the headers in `handoff/`):

| View | sha256 |
|---|---|
| `sbd.gds` | `8fcbf2c008b8a9174645a1806b84726633fbe7d357ecffca39809d4db15c0a0c` |
| `sbd.lef` | `f90201fcaa24f0e562e83baef93aaf1adad9e61f2d34af7db9111dbe7e3b4faa` |
| `sbd_slow.lib` | `6cf434af34c0396ed4b45c8cc0875b984f24d6dd1c63bda867999efae4bd9813` |
| `sbd_typical.lib` | `9a8008415d39f52c5f60df98edabc39c71d7f06944c50ca2f3afdc208f1f58bf` |
| `sbd_fast.lib` | `82f5914a4e3a7c73330ed017eafd8ad7a23227625bf674f8922dd155efdb2002` |
| `sbd.v` | `1b77e3b824aded2b512413303a88fed72ce4ff10cf4d66e113fe1f036caea906` |
| `sbd.spef` | `8f44632e17251d774cc2554ced25d4d5345534ccf99239ef02311f03eed16a2d` |
| `sbd_func.sdc` | `fee09e3b3510d929fa9b7c4176510e4e519952efcde0e81a2afc7f108e9ff22e` |
| `sbd_shift.sdc` | `9e6d1ce1927411aa846e193b1a3346823feaa5c77d1650f13e5865c3f5d77ed3` |
| `rules.rpt` | `2699e3b5a954b2394db6a7b9ae3a679271e8eb0d6f62a5e387bb8e13efa6863d` |
| `idle_power.rpt` | `0ba7b692f650d092d919ecad3f9c6591803935e4caba0dc6ea9221e84e7ee8fb` |

The LEF is byte for byte r16's. The GDS and SPEF carry dates, so their
checksums are this build's.

The test command is `.ci/run` (below).

## Test command

    .ci/run

This runs `make ci`: the model's self-check, a check that the committed
vectors match their generator, `signoff run signoff/sbd.toml --only
lock,design,bench,coverage,mutants`, the four-state reset simulation and its
fault run, the bench at 24, 26 and 34 BM multipliers, synthesis and the flow
through scan stitching, `signoff run --early` on the stitched database, the
scan shift simulation through all eight chains and its fault run, detailed
placement, and the floorplan and scan target check. It ends with a line
`N passed, M failed`.

`make signoff` builds the routed design, the GDS and the views, then runs
`signoff run signoff/sbd.toml` whole and the project's own checks (rule
counts, scan shift on the final netlist, four-state reset, clock targets,
starting utilization, idle power, met3 and met4 at the macros' pin edges,
the LEF against the GDS, the Liberty models against sign-off's port
slacks), each beside its fault run, with the command running in the
background. `SIGNOFF_RECORD=1 make signoff` also renews `runs/signoff.csv`,
and `SIGNOFF_RELEASE=1 make signoff` applies the release bars. The command
compares a release with the committed record, so the two go in separate
runs (the script refuses both at once).
The route stage (`make route`) routes the clock trunks first on met3 and
met4, every other net held (`build/flow/10_1_trunks.odb`), lifts to met4 any
trunk gate still over its met3 antenna ratio in a session of its own
(`10_2_lift.odb`), then routes the rest with the trunks held (`10_route.odb`). The ECO stage (`make eco`,
`11_eco.odb`, then `11_eco_3.odb`) repairs the routed design on extracted
parasitics and runs the antenna rounds, three times, each round on the
previous round's extraction; each round first gives every SRAM input pin
over the antenna ratio a `buf_4` beside the pin, and the last two also
split each net still near its slew or capacitance limit, at the driver or,
for a single load on a `buf_8` or larger, at the middle of its global
route; the third round also gives such a net with more than one load a
`buf_8` toward its farthest load, which takes the loads near it. The antenna stage (`make antenna`, `11_antenna.odb`) runs further
antenna rounds while a net is over the ratio and the rounds make progress.
The skew trim stage (`make trim`, `12_trim.odb`) speeds any register branch
later than the clock targets allow (4.0 ns of insertion, 0.7 ns of skew,
less 30 ps), then delays any port register branch more than 0.35 ns before
the registers' mean arrival by a slower delay cell above its leaf, then speeds any
macro clock branch later than the registers or that
bound less a further 40 ps, by swapping the delay cell above its leaf for a
faster one or taking out the balancing buffer above its gate or leaf; it
routes the trunk nets that it changes on met3 and met4 alone, the other
changed nets with the trunks held, and ends with a route of the whole
design with nothing held, ahead of `final.odb`.

## Hand-off views

`make views` writes them to `build/flow/views/` from the final database, each
Liberty model and SDC in an OpenROAD session of its own, with `SHA256SUMS`
beside them. `make handoff` copies the LEF, the models, the SDCs and the rule
and idle-power reports into `handoff/`, each under a header naming its
generator and commit (`scripts/handoff/stamp_views.py`). `make check-views`
checks the LEF against the GDS and the models against a finished sign-off
run, each beside its fault run, and sign-off's `rebuilt` item compares the
committed models with those just built.

| File | Contents |
|---|---|
| `sbd.gds` | layout, standard cells and macros merged |
| `sbd.lef` | abstract: exact signal pins (met2, met3) and supply pins (met5); li1 to met3 obstructed over the die; met4 obstructed except the keep-out of each reserved track (x = 0.46 + 3.68 j um) outside the macros |
| `sbd_slow.lib`, `sbd_typical.lib`, `sbd_fast.lib` | function-mode timing models on the kit's max, nominal and min RC rules; data inputs driven by `buf_2`, clock ports undriven; the header gives the boundary |
| `sbd.v` | netlist |
| `sbd.spef` | parasitics from the flow's typical extraction |
| `sbd_func.sdc`, `sbd_shift.sdc` | constraints of each mode as applied to the routed design |
| `rules.rpt`, `idle_power.rpt` | rule report (reserved met4 counted over the whole outline) and idle-power report of the final database |
| `SHA256SUMS` | checksums of every view |

## Tools

The project needs, as installed on the build machine:

* `signoff`, the sign-off command, which judges what the project builds;
* OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys with `read_slang`;
* Verilator 5, Python 3;
* the sky130A PDK in `$PDK_ROOT` with `sky130_fd_sc_hd` and the SRAM macros.

`sbd` is one flat level, so sign-off times it whole and no separate flat-timing
script is needed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking top-level bench |
| `model/` | bit-exact Python model and the vector generator |
| `tests/cases/` | vectors written by `model/gen_cases.py` |
| `tests/unit/` | unit benches of the larger units |
| `constraints/` | SDC of each mode |
| `flow/` | synthesis settings and the OpenROAD stages |
| `rules/` | manufacturability rules and their check |
| `scripts/` | bench runner, CI, the project's own checks, clock estimate |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | specification and notes |
| `runs/` | run table, run records, pictures |
