# sbd: soft-decision BCH Chase front end

`sbd` is the soft-decision front end of a NAND controller's BCH decoder. It
takes codewords that failed hard decoding, reads each one five more times at
ascending read references, and turns the reads into 32 candidate
error-locator polynomials by the Chase method, for the Chien search that
follows it. The code is the (8528, 8192) binary BCH code with t = 24 over
GF(2^14). The block is one flat level on sky130hd with six
`sky130_sram_2kbyte_1rw1r_32x512_8` macros, clocked at 75 MHz.

![Routed layout, met1 to met5 (run r13)](runs/pictures/routed.png)

The design is specified in [doc/spec.rst](doc/spec.rst), its ports and
registers in [doc/interface.rst](doc/interface.rst), what the chip must provide
in [doc/integration.rst](doc/integration.rst), and the review of the plan in
[doc/design_review.rst](doc/design_review.rst). Runs are recorded in
[runs/](runs/).

## Status

The design is **not signed off**. Run r13 is built by the flow of commit
bf405b7: the six macros turned R90 in three columns of two, with the rows
placed so that no macro edge overflows global routing, the flow's copy of
the macro LEF taking the obstructions along the met4 pin edges from the
kit's GDS, a clock stage that builds the core clock's upper tree itself,
antenna repair on the global routes, and the ECO stage in the chain. Against
r10, routing, DRC and LVS are clean again, setup (+0.002 ns at the slow
corner) and hold (+0.073 ns) are met in both modes at every corner, the
crossing check passes, insertion delay is 3.915 ns against 4.0 ns, antenna
nets fell from 133 to 11, and slew misses from 223 pins to 14.

What stays open: 11 antenna nets, slew on 14 pins and capacitance on 2 at
the slow corner (one net's diodes), the `macros` item (the layout was made
with the LEF copy, not the kit's LEF), skew 8 ps over its 0.7 ns limit, the
clock trunks' layers (1,699 segments on met1 and met2), starting utilization
(45.08% against 46%), and the sign-off `[[fault]]` that the clock-layer
count hides. Every open item stands in `signoff/pending`.

**RTL freeze** is declared at the RTL of commit 7038496. From here coverage (90% of
lines and branches) runs in CI, and every later RTL change names the report,
review row or failing test that needs it. No RTL changed since.

Targets against what has been measured. Run r13 is the design that the flow
of commit bf405b7 builds. A figure without extracted parasitics is an
estimate, and so is every figure that rests on the SRAMs' typical-only view.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock at ss, 1.60 V, 100 C, 5% OCV | 13.333 ns, setup slack >= 0 | +0.002 ns (function mode), sign-off, extracted | r13 | met |
| Hold, every corner | >= 0 | +0.073 ns worst (fast corner), both modes | r13 sign-off | met |
| Codeword interval | <= 2,700 cycles | 2,670 cycles | bench run `workload` | met on RTL |
| Chase time, 32 patterns | <= 2,700 cycles | 2,406 cycles at 24 multipliers | bench run `workload` | met on RTL |
| BM cycles per pattern | <= 82 | 75 (24), 64 (26), 61 (34) | model `--schedule`, bench at 24/26/34 | met |
| Bench on the final netlist | passes | passes (24 of 24 items) | r13 sign-off `gatesim` | met |
| Cells | about 37,000 planned; ceiling 74,000 | 48,053 synthesized with the XOR2 mapping | r09 to r13 | planned size corrected to about 60,000 |
| Starting utilization, aspect | 46%, about 3:2 | 45.08%, core 2,658.34 x 1,773.44 um (frozen), aspect 1.499 | r13, `scripts/utilization.tcl` | missed by 0.92 points |
| Insertion delay, core, macros included | <= 4.0 ns | 3.915 ns max, 3.579 ns mean (slow, typical extraction); 1.670 ns (fast) | r13, `scripts/clock_targets.tcl` | met |
| Skew, core; port registers | <= 0.7 ns; within 0.4 ns of mean | 0.708 ns; -0.295 ns (slow, typical extraction); sign-off's clock checks pass | r13 | skew missed by 8 ps |
| Clock-pin slew at typical | <= 150 ps (sign-off) | within the limit on every pin | r13 sign-off | met |
| Router violations | 0 | 0 | r13 | met |
| DRC, LVS | clean | clean, macros as black boxes; met3 and met4 at the macros' pin edges clean on the merged GDS (`scripts/check_macro_edges.py`) | r13 sign-off | met |
| Antenna | no net over the ratio | 11 nets | r13 | open |
| Slew, capacitance at ss | within limits | 14 slew and 2 capacitance pins, worst `u_slots/wire14974` 154.1 fF against 81.49 fF | r13 sign-off | open |
| Static IR drop | <= 3% per rail | 0.05% (0.92 mV on VDD, 0.90 mV on VSS), ideal supplies at the met5 pins; the macros' power is an estimate | r13 sign-off | met as an estimate |
| Idle power | <= 15% of full load | 5.10% (2.442 mW against 47.894 mW of standard cells), gate-level workload on the final netlist with the flow's typical extraction; no glitch power | r13, `scripts/idle_power.sh` | met |
| Rule counts | 0 each | reserved met4 0 outside the macros, padding 0, clock layers 1,699 segments off met3 and met4 | r13, `scripts/check_rules.sh` | open (clock layers) |
| Scan | 8 chains balanced to one flop | 922 to 923 shift cycles on each of 8 chains of the final netlist, every SCE on `scan_en` | r13, `scripts/scan_shift.py` | met |
| Mutants | 85% of 30, 70% of 20 | 29 of 30, 18 of 20 | sign-off function checks | met |
| Coverage | 90% of lines and branches | passes | r13 sign-off | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL under `--release` (28 passed; macros, antenna, electrical and faults failed); every miss is listed in `signoff/pending` | r13 | open |

### Known weaknesses

These were found while the checks were written or run, and stand until fixed:

* Mutants 22, 101 and 106 survive (the slot `waiting` flag, rank `count[9]`, SRAM `p0_we`). None changes an RTL port in function mode, under either reset, or with `test_mode` and `scan_en` (review row R36 gives the argument for each), but each changes what a scan capture from a scanned-in state loads, which the RTL bench cannot reach, so none is equivalent.
* The register handshake's settle counter is tested with `hclk` at 6.9, 20 and 61.7 ns. With no settle cycles the bench fails only at 6.9 ns, which is outside the AHB port budgets, and with two it fails at 4.5 ns.
* The four-state reset check simulates the RTL after Yosys `proc`, not the RTL itself, because Icarus cannot read it; its multiplexers give X where an `if` would not.
* The scan shift check simulates with unit delays (`UNIT_DELAY=#1`), since zero delay raced between clock branches of different depth.
* The clock target check measures skew as the spread of late arrivals; STA's late-maximum minus early-minimum is larger (2.39 against 1.86 ns on the r05 tree).
* The idle power figure counts no glitch power.
* Unit benches reach into the design by hierarchical names.
* The ECO stage's first run (r08) made setup worse after its reroute; in r13 it met setup and hold, but its antenna rounds loaded a net that its repair had just buffered (the 14 slew and 2 capacitance pins). Two trials on a copy of r13's routed database did not serve, so the stage stays in its r13 form: taking the diodes of nets still over out ahead of the antenna repair crashed the repair (signal 11 on a removed diode), and an electrical round after the antenna rounds stopped because global-route parasitics no longer matched the rerouted nets (RSZ-0074).
* The antenna repair does not touch a net that already has a diode (GRT-0243), which is why 11 nets stay over the ratio.
* Setup at the slow corner is met by 2 ps, so any change to the routed design can break it.
* The rule check fails on the clean design (clock layers), so sign-off's `[[fault]]` with the planted wire cannot show that the check catches it; the clock-layer fault run shows the count rising by one instead.
* The layout uses the flow's copy of the SRAM LEF, whose obstructions along the met4 pin edges come from the kit's GDS. Sign-off's DRC treats the macros as black boxes, so `scripts/check_macro_edges.py` (in `make signoff`, with a planted-square fault run) checks met3 and met4 width and spacing within 3 um of those edges on the merged GDS; it covers no other layer.
* The clock trunks run from the pin straight to their groups, up to about 2 mm of met3 and met4. Their wire delay does not scale with the corner, so hold at the fast corner depends on the ECO's hold repair (202 buffers in r13), and skew is 8 ps over its limit.
* Global-route hold repair runs on placement parasitics with a 0.2 ns margin and placed 3,425 hold buffers in r13.
* The search for the clock trunk nets is written three times (`flow/global_route.tcl`, `rules/check_rules.tcl`, `scripts/handoff/integration_figures.tcl`), and the reserved-track test twice; they should share one procedure in `rules/sbd_rules.tcl`.

## Release 1.0

Release 1.0 is **not signed off**. The flow of commit bf405b7 builds the
released design (run r13), and `signoff run signoff/sbd.toml --release` on it
ends in SIGNOFF FAIL: 28 items passed, and macros, antenna, electrical and
faults failed, each an open item (frozen and levels do not apply). These
items stay open, each with its figure and attempts in `signoff/pending` and
the run records:

| Item | Figure | Attempts |
|---|---|---|
| Antenna | 11 nets, all already carrying diodes | rounds after routing (r08); one round after routing (r10); repair on the guides with congestion allowed, one round in the route stage and three in the ECO stage (r13); diodes taken out ahead of the repair (crashed the repair, not kept) |
| Slew and capacitance at ss | 14 and 2 pins on one net loaded with diodes | capture flops at the macro pins (r10); repair 20% inside the limits at global route and after hold repair, ECO repair (r13); an ECO electrical round after the antenna rounds (stopped on RSZ-0074, not kept) |
| Macro abstract (`macros`) | layout made with the LEF copy whose obstructions along the met4 pin edges come from the GDS | pins reached through the kit's abstract at R0 (r08) and R90 (r10), via places placed by column offset (r11) |
| Clock layers | 1,699 segments on met1 and met2 | trunk reroute on met3 and met4 (r08, r10), pin-stub allowance (r10) |
| Skew | 0.708 ns against 0.7 ns | flow-built root (r08), own leaf level and clock-route balancing (r10), own upper tree (r13) |
| Rule check `[[fault]]` | cannot be judged while the clock-layer count is not zero | clock-layer fault run added (r10) |
| Starting utilization | 45.08% against 46% | XOR2 mapping at the frozen outline (r09) |

Closed since r10: routing (0 markers), DRC and LVS, setup and hold in both
modes at every corner, crossings, insertion delay (3.915 ns).

The hand-off views of r13 are built by `make views` and `make handoff`. Their
checksums (sha256, from `build/flow/views/SHA256SUMS`):

| View | sha256 |
|---|---|
| `sbd.gds` | `5fb874e7a6005174578193f75276bc1f783def9d1f2a28b87b1a97e83c00f8c9` |
| `sbd.lef` | `f90201fcaa24f0e562e83baef93aaf1adad9e61f2d34af7db9111dbe7e3b4faa` |
| `sbd_slow.lib` | `23b741d863786077471e9a82d8593fde4b28714b07f863a5770baed050f72ee5` |
| `sbd_typical.lib` | `1dcfc7600e0947bfa6f0e7b968e45118f1eed02ab51e9db064295f697aeae1da` |
| `sbd_fast.lib` | `3df190dd41f694a24858ba7f6023a7e85e5f92e3339469e563c6a75ab7e5ef5a` |
| `sbd.v` | `b762dcec1c911ad681f59e140c202002e2c2f0a92a680c56ca1857f4bcb35474` |
| `sbd.spef` | `8f4838cdcf16ebd7caa2cda2dc7c4c2eef3c21d90945410e650c4673a143ef49` |
| `sbd_func.sdc` | `90d339f2ca2bcfe40b5f23ceae22c97b0314fe509c1f6eef69fa5820ebc8759e` |
| `sbd_shift.sdc` | `147205b9e4947de9d4077f2effbf2d64c232ac7b9db358875ca085eaf0ee7ac4` |
| `rules.rpt` | `1a49b94ed442976b235b06ab88229ff98001d63f813af604f15e9dc500efd241` |
| `idle_power.rpt` | `a0290890d104891f7255d050ad63a45592f25151203598136a3d9b83307718ad` |

The test command is `.ci/run` (below).

A clean checkout of commit bf405b7 with an empty build folder ran `make
signoff NUM_CORES=8` on 2026-12-21, starting at 02:30 UTC. It rebuilt the
design from synthesis: its LEF, netlist and Liberty views have the checksums
above, its GDS holds the same layout and its SPEF the same parasitics (only
their creation dates differ), and its sign-off figures are those of this
section (setup +0.002 ns, hold +0.073 ns, 11 antenna nets, 14 slew and 2
capacitance pins, DRC and LVS clean). The run ended at 04:20 UTC. At that
commit `signoff/pending`, the committed models in `handoff/` and
`runs/signoff.csv` were still r10's, so that run's verdict also named the
r10 rows that no longer fail, the `rebuilt` comparison and the `record`
comparison with r10's figures; all three were renewed in the commits that
follow.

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
background. `SIGNOFF_RECORD=1 make signoff` also renews `runs/signoff.csv`.
The ECO stage (`make eco`, `build/flow/11_eco.odb`) repairs the routed
design on extracted parasitics and runs the antenna rounds ahead of
`final.odb`.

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
