# sbd: soft-decision BCH Chase front end

`sbd` is the soft-decision front end of a NAND controller's BCH decoder. It
takes codewords that failed hard decoding, reads each one five more times at
ascending read references, and turns the reads into 32 candidate
error-locator polynomials by the Chase method, for the Chien search that
follows it. The code is the (8528, 8192) binary BCH code with t = 24 over
GF(2^14). The block is one flat level on sky130hd with six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, clocked at 75 MHz.

![Routed layout, met1 to met5 (run r16)](runs/pictures/routed.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), what the chip must provide
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

Run r16 is built by the flow of commit a8162ba, from synthesis on a clean
build folder, and is **signed off**: its release run, `signoff run
signoff/sbd.toml --release`, ends in SIGNOFF PASS with 32 items passed
(frozen and levels do not apply). Against r15, the last ECO round now splits every net
that its repair leaves near its slew or capacitance limit with a `buf_8`
beside the driver (review row R44): the one net that failed sign-off's
electrical item in r14 and r15 (`u_slots/port1_data[163]`, 345 fF against
341.5 fF, on a 1,791 um route that `repair_design` had estimated at about
724 um) is split, and no pin misses a slew, capacitance or fanout limit at
any corner. Setup (+0.088 ns at the slow corner) and hold (+0.134 ns) are
met in both modes at every corner, within 4 ps of r15.

One target of the project's own checks stays open: starting utilization,
45.08% against 46% +- 0.5 at the frozen outline, from the XOR2 mapping,
which was kept for its slack and wirelength (runs r09, r17, r18, r19 and r20; it
stands in `signoff/pending`). Two runs took the mapping with XOR2 cells in
the GF multipliers only (`SYNTH_XOR_MODULES=sbd_gf_mult*`, 45.56%) through
the whole flow. r18 missed on trunk antennas, two heavy nets, a met4 hole
and skew (runs/r18_xor_in_multipliers.rst). r19 added a repair for each:
trunk gates lifted to met4, a split at the middle of a long net's route, an
antenna stage after the ECO and, in the skew trim, the register pass first
and balancing buffers above late gates taken out. Its antenna, DRC, LVS and
routing pass, with setup +0.073 ns and hold +0.015 ns, but its sign-off
record run ended in SIGNOFF FAIL on electrical (7 slew pins, worst 1.71 ns
on the SRAM address pin that the antenna stage loaded with diodes, and 1
capacitance pin) and on the rule check's fault item (17 trunk segments off
met3 and met4, on nets that the trim's bypass left to be routed with the
rest), and the clock target check fails on skew, 0.724 ns, set by a macro
pin (runs/r19_trunk_lift.rst). r20 (runs/r20_sram_pins_buffered.rst)
repaired each of those: SRAM input pins over the antenna ratio get a buffer
beside the pin in place of diodes, the trim's changed trunk nets are routed
on met3 and met4 alone, macro clock pins are held to the skew bound, and a
third ECO round takes a net that the second round's repair left. Its clock
targets (insertion 3.901 ns, skew 0.685 ns), rule counts (0, 0, 0),
antenna, LVS and routing pass, with setup +0.062 ns and hold +0.015 ns (fast corner), but
its sign-off record run failed on electrical: 3 slew pins at the slow
corner, worst 1.591 ns against 1.5 ns, on one `buf_16` net to a macro data
pin and a distant buffer, which the ECO's long-net split leaves because it
has two loads. So the default stays the full mapping and r16 stays the
design.

**RTL freeze** is declared at the RTL of commit 7038496. From here coverage (90% of
lines and branches) runs in CI, and every later RTL change names the report,
review row or failing test that needs it. No RTL changed since.

Targets against what has been measured. Run r16 is the design that the flow
of commit a8162ba builds. A figure without extracted parasitics is an
estimate, and so is every figure that rests on the SRAMs' typical-only view.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 13.333 ns, setup slack >= 0 | +0.088 ns (function mode), sign-off, extracted | r16 | met |
| Hold, every corner | >= 0 | +0.134 ns worst (fast corner), both modes | r16 sign-off | met |
| Codeword interval | <= 2,700 cycles | 2,670 cycles | bench run `workload` | met on RTL |
| Chase time, 32 patterns | <= 2,700 cycles | 2,406 cycles at 24 multipliers | bench run `workload` | met on RTL |
| BM cycles per pattern | <= 82 | 75 (24), 64 (26), 61 (34) | model `--schedule`, bench at 24/26/34 | met |
| Bench on the final netlist | passes | passes (24 of 24 items) | r16 sign-off `gatesim` | met |
| Cells | about 37,000 planned; ceiling 74,000 | 48,053 synthesized with the XOR2 mapping | r09 to r16 | planned size corrected to about 60,000 |
| Starting utilization, aspect | 46%, about 3:2 | 45.08%, core 2,658.34 x 1,773.44 um (frozen), aspect 1.499; 45.56% with XOR2 in the multipliers only (r17 to r20), whose routed designs r18, r19 and r20 fail sign-off | r16, `scripts/utilization.tcl` | missed by 0.92 points |
| Insertion delay, core, macros included | <= 4.0 ns | 3.887 ns max, 3.553 ns mean (slow, typical extraction); 1.556 ns (fast) | r16, `scripts/clock_targets.tcl` | met |
| Skew, core; port registers | <= 0.7 ns; within 0.4 ns of mean | 0.667 ns; -0.271 ns (slow, typical extraction); sign-off's clock checks pass | r16 | met |
| Clock-pin slew at typical | <= 150 ps (sign-off) | 129.6 ps worst | r16 sign-off | met |
| Router violations | 0 | 0 (sign-off's router check) | r16 | met |
| DRC, LVS | clean | clean, macros as black boxes; met3 and met4 at the macros' pin edges clean on the merged GDS (`scripts/check_macro_edges.py`) | r16 sign-off | met |
| Antenna | no net over the ratio | 0 nets | r16 sign-off | met |
| Slew, capacitance at ss | within limits | no pin over a limit at any corner; r15's 14 slew pins and 1 capacitance pin on `u_slots/port1_data[163]` are gone with the long-net split | r16 sign-off | met |
| Static IR drop | <= 3% per rail | 0.05% (0.94 mV on VDD, 0.92 mV on VSS), ideal supplies at the met5 pins; the macros' power is an estimate | r16 sign-off | met as an estimate |
| Idle power | <= 15% of full load | 5.04% (2.418 mW against 47.974 mW of standard cells), gate-level workload on the final netlist with the flow's typical extraction; no glitch power | r16, `scripts/idle_power.sh` | met |
| Rule counts | 0 each | reserved met4 0 outside the macros, padding 0, clock layers 0 (0 pin stubs on 792 trunk nets); sign-off's `[[fault]]` with the planted wire fails the check | r16, `scripts/check_rules.sh` | met |
| Scan | 8 chains balanced to one flop | 922 to 923 shift cycles on each of 8 chains of the final netlist, every SCE on `scan_en` | r16, `scripts/scan_shift.py` | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | sign-off function checks | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.2% of branches | r16 sign-off | met |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS under `--release` (32 passed; frozen and levels not applicable) | r16 | met |

### Known weaknesses

These were found while the checks were written or run, and stand until fixed:

* Mutants 22, 101 and 106 survive (the slot `waiting` flag, rank `count[9]`, SRAM `p0_we`). None changes an RTL port in function mode, under either reset, or with `test_mode` and `scan_en` (review row R36 gives the argument for each), but each changes what a scan capture from a scanned-in state loads, which the RTL bench cannot reach, so none is equivalent.
* The register handshake's settle counter is tested with `hclk` at 6.9, 20 and 61.7 ns. With no settle cycles the bench fails only at 6.9 ns, which is outside the AHB port budgets, and with two it fails at 4.5 ns.
* The four-state reset check simulates the RTL after Yosys `proc`, not the RTL itself, because Icarus cannot read it; its multiplexers give X where an `if` would not.
* The scan shift check simulates with unit delays (`UNIT_DELAY=#1`), since zero delay raced between clock branches of different depth.
* The clock target check measures skew as the spread of late arrivals; STA's late-maximum minus early-minimum is larger (2.39 against 1.86 ns on the r05 tree).
* The idle power figure counts no glitch power.
* Unit benches reach into the design by hierarchical names.
* The ECO stage repairs on its own extraction (the kit's max RC rules at the slow corner), in three rounds, each on the previous round's extraction. `repair_design` buffers on a Steiner estimate of the wire, so the last two rounds split each net still near its slew or capacitance limit with a `buf_8` (review row R44): at the driver, or at the middle of its global route where a `buf_8` or larger drives one load. They leave a net driven by a `buf_8` or larger with more than one load, a macro or the clock tree, and move no load: in run r20 one such net, `u_slots/net13662` (a `buf_16` to a macro data pin and a buffer beside the next macro column, with two diodes), failed sign-off at 1.591 ns of slew. A buffer that the last round inserts is judged on its Steiner estimate only, until sign-off (R53: one such net from the second round failed r20's first record run). The count line says "split at the driver" for every split net, wherever the buffer went. Two earlier trials on r13's routed database are not in the stage: taking the diodes out ahead of the antenna repair crashed it (signal 11), and an electrical round on global-route parasitics after the antenna rounds stopped on RSZ-0074.
* The antenna repair does not touch a net that already has a diode (GRT-0243). The ECO lifts such a net's guides on and below its highest violated met1 or met2 layer two layers up instead (review rows R41, R47). An SRAM input pin over the ratio gets a `buf_4` beside it instead of diodes (R50, `flow/macro_antenna.tcl`; run r20: 11 pins in the first ECO round); that buffer adds a cell delay to an SRAM address or data path, which the ECO round's repair sees, but one placed by the antenna stage after the ECO is timed only at sign-off (none in r20). The antenna stage stops with an error when a round makes no progress, and a net that needs more than its six rounds is left for sign-off to report; its diodes get no slew or capacitance repair after them (none placed in r20; in r19 an SRAM address pin reached 1.71 ns).
* Setup at the slow corner is met by 88 ps (r16), on one path through a GF multiplier into the delta reduction.
* The layout uses the flow's copy of the SRAM LEF, whose obstructions along the met4 pin edges come from the kit's GDS, and sign-off reads that copy as the macro's LEF. Sign-off's DRC treats the macros as black boxes, so `scripts/check_macro_edges.py` (in `make signoff`, with a planted-square fault run) checks met3 and met4 width and spacing within 3 um of those edges on the merged GDS; it covers no other layer.
* The clock trunks run from the pin straight to their groups, up to about 2 mm of met3 and met4. Their wire delay does not scale with the corner, so hold at the fast corner depends on the hold repair. Skew is met only after the skew trim stage (r16: one delay cell swapped ahead of a macro's clock leaf, 0.667 ns; r20: 0.805 ns before it, 0.685 ns after). The stage speeds late register branches first, then macro branches, by swapping the delay cell above a leaf or, where there is none, by taking out the balancing buffer next to the gate or the macro's leaf (r20: 66 delay cells swapped, 4 buffers taken out). It cannot delay an early branch, and a late branch with neither stays as it is (r20: 16 `u_bm/out_sigma` registers at up to 3.901 ns, inside the limit). No repair runs after the swaps, so their effect on hold is judged only at sign-off.
* The route stages hold the routed trunks as fixed wires, which the router spaces other nets from less strictly: r14's sign-off found three met3 spacing markers there. A last route with nothing held clears them, and could move a trunk wire off met3 and met4, which the rule check would then count (0 in r16).
* The trunk stage repairs the clock trunks' antennas in three rounds; a trunk gate still over its met3 ratio is then lifted to met4 in a session of its own (review row R46; run r19: three gates, 0 left). The lift takes only met3 violations at a trunk gate; any other trunk violation left after the rounds is reported and left for sign-off.
* The trim routes the trunk nets that its bypass changes on met3 and met4 alone with every other net held, and that route leaves spacing markers against held trunks (r20: 8 on met3) to the final route, which holds nothing; the final route could move a trunk segment off met3 and met4, which the rule check would count (0 in r20). With every trunk net free instead, the trunk route did not converge in a trial (R51).
* The CI floorplan check (`scripts/check_floorplan.tcl`) holds starting utilization to 46% +- 1, not the specification's 0.5, since the design is at 45.08%; `scripts/utilization.tcl` in `make signoff` judges the 0.5.
* With XOR2 cells in the GF multipliers only (run r20), the `scan_en` net, buffered for slew alone, settles in 24.29 ns at the slow corner (16.72 ns in r16, doc/integration.rst); the tester waits for it with the clocks stopped.
* Global-route hold repair runs on placement parasitics with a 0.2 ns margin and placed 3,425 hold buffers in r13; r14 to r16 have the same global routes.
* The search for the clock trunk nets is written twice, in `flow/global_route.tcl` and in `rules/clock_trunks.tcl` (shared by the rule check and the route stages), and the walk over a routed wire's shapes four times (`flow/route_held.tcl`, `flow/views.tcl`, `rules/check_rules.tcl`, `scripts/handoff/integration_figures.tcl`); the reserved-track test is written twice. `flow/global_route.tcl` keeps its copy so that the stages up to `9_grt` stay those of r13. The antenna repair step (padding, `repair_antennas`, diode moves, placement check) is written three times, in `flow/detail_route.tcl`, `flow/eco.tcl` and `flow/antenna_rounds.tcl`, and the hold of every net but the trunks twice in `flow/route_held.tcl` (`route_trunks`, `lift_trunks`); they stay so, since a shared procedure in a file that the earlier stages read would rebuild their stages. `flow/macro_antenna.tcl` has a `driver_of` procedure that `flow/skew_trim.tcl` also writes (`driver_inst`).

## Release 1.1

The flow of commit a8162ba builds the released design (run r16), and
`signoff run signoff/sbd.toml --release` on it ends in SIGNOFF PASS, 32
items passed (frozen and levels do not apply). Release 1.0 was run r15, which ended in
SIGNOFF FAIL on electrical. One target of the project's own checks stays
open, with its figure and attempts in `signoff/pending` and the run records:

| Item | Figure | Attempts |
|---|---|---|
| Starting utilization | 45.08% against 46% +- 0.5 at the frozen outline | no XOR2 cells: 45.97% but -0.311 ns placed slack (r09); XOR2 in the GF multipliers only: 45.56% but 12.7% more placed wire and -0.383 ns placed slack (r17a); XOR2 outside the multipliers only: 45.49% (r17b); XOR2 in the GF multipliers only through the whole flow: 45.56%, but 0.807 ns skew and 4.030 ns insertion before the skew trim, and three clock-trunk antenna violations (r18); the same with the trunk gates lifted, an antenna stage and buffers above late gates taken out: 45.56%, but 7 slew pins and 1 capacitance pin, 17 trunk segments off met3 and met4, and 0.724 ns skew (r19); the same with SRAM pins buffered, the trim's trunk nets routed alone, macro pins held to the skew bound and a third ECO round: 45.56%, clock targets and rule counts met, but 3 slew pins on one `buf_16` net, worst 1.591 ns (r20) |

The flow at this commit was not run with the default mapping
(`SYNTH_XOR_MODULES=*`). Synthesis with it writes r16's netlist byte for
byte (run in a folder of its own at commit 2bb8511, whose synthesis inputs
are this commit's). Against the flow of commit a8162ba, some steps added
since act only on what r16 does not have: the trunk lift (r16's trunk stage
ends at 0 violations), the antenna stage (its ECO ends at 0 nets), and the
skew trim's register pass, bypass and trunk route (on r16's ECO database no
register is over the bound: 3.220 to 3.887 ns against 3.890 ns). Others may
change it: the last ECO rounds split a net driven by a `buf_8` or larger
with one load at the middle of its route (r16 left one `buf_16` net); the
guide lift also moves the guides below a violated met2; each ECO round
buffers an SRAM input pin over the antenna ratio (r16's route stage left
antenna nets, and whether any was at a macro pin was not read); a third ECO
round runs (R53); and the trim's macro pass now holds macro pins to the
registers' bound less 40 ps, where r16's one late macro pin was held to the
latest register. Whether a clean rebuild at this commit gives r16 again is
not known.

Closed since r15: slew and capacitance (long nets split in the last ECO
round, r16). Closed since r13: the clock trunks' layers (0 segments, trunks
routed first on met3 and met4, r14), antenna (0 nets, guide lift and a
second ECO round, r14), the macro abstract (sign-off reads the flow's LEF
copy), the rule check's `[[fault]]` (r14), and skew (0.667 ns, skew trim,
r15). Closed since r10: routing, DRC and LVS, setup and hold in both modes
at every corner, crossings, insertion delay.

The hand-off views of r16 are built by `make views` and `make handoff`. Their
checksums (sha256; the views from `build/flow/views/SHA256SUMS` of the
clean build below, the two reports from the headers in `handoff/`):

| View | sha256 |
|---|---|
| `sbd.gds` | `0d417046969de46f5d53c43c7ebe40482a5f32d79abf06db908a68341c4aa6f0` |
| `sbd.lef` | `f90201fcaa24f0e562e83baef93aaf1adad9e61f2d34af7db9111dbe7e3b4faa` |
| `sbd_slow.lib` | `2b69ca96228adc3679a09e862ca7c7b849aa46e908e29be9df1cde778cbad1d8` |
| `sbd_typical.lib` | `8efa74ee6a2e47f64842cb5a93b6d7d6afbee8c8832c88441bf52185f5e20a77` |
| `sbd_fast.lib` | `7b8545cdd981a2a94b9a642e0bf153dd8a14edfd6462b0d2e24c960a043b3e38` |
| `sbd.v` | `6c0478880090a4f85c6124f3baa6e3df82d59fa71701b8ffbd33797d9675b147` |
| `sbd.spef` | `ae256d041e10d390151e496112409b892d6f4c0b3c20c52c96796d6f9c7ce69a` |
| `sbd_func.sdc` | `ba20dff2bd7406ef238261cf711d02c95b19dea384cf091e4d3f5bde4916428c` |
| `sbd_shift.sdc` | `b1fadc3c2f67a8dbce3a991a038c1a92e6aee97b5800eaf43822ec7900d58d05` |
| `rules.rpt` | `bc41be44fb22dedf4c5a852a3a0b29cd64792a94cdf53276e910f98d4f785d52` |
| `idle_power.rpt` | `bb3356d7e2665f00bcda9efeff40298167bd56ee3c620a0126a577b92c1502a2` |

The test command is `.ci/run` (below).

An empty build folder with the flow of commit a8162ba ran `make signoff
NUM_CORES=8` on 2026-12-21, starting at 12:54 UTC. It rebuilt the design
from synthesis to the views by 15:15 UTC. Its LEF and three Liberty views
have the checksums that the committed views in `handoff/` carry from the
build that first made r16, and the route, both ECO rounds and the skew trim
logged the same marker, antenna, repair and split counts. The GDS and SPEF
carry dates, so their checksums above are this build's. Its sign-off run
ended in SIGNOFF ERROR, since the command takes `--record` and `--release`
only in separate runs; the record run and the release run followed on the
same database (runs/r16_long_net_split.rst).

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
route. The antenna stage (`make antenna`, `11_antenna.odb`) runs further
antenna rounds while a net is over the ratio and the rounds make progress.
The skew trim stage (`make trim`, `12_trim.odb`) speeds any register branch
later than the clock targets allow (4.0 ns of insertion, 0.7 ns of skew,
less 30 ps), then any macro clock branch later than the registers or that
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
| `rules.rpt`, `idle_power.rpt` | rule report and idle-power report of the final database |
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
