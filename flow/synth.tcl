# Synthesis of sbd: the ORFS sequence, with fine-grained clock gates added ahead of flop mapping

source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Coarse synthesis, units kept as modules
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args

# Inferred memories must stay small, since every large store is a macro
json -o $::env(RESULTS_DIR)/mem.json
exec -- $::env(PYTHON_EXE) $::env(SCRIPTS_DIR)/mem_dump.py \
  --max-bits $::env(SYNTH_MEMORY_MAX_BITS) $::env(RESULTS_DIR)/mem.json

# Fine mapping
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
renames -wire
opt -purge
techmap -map $::env(LATCH_MAP_FILE)

# Fine-grained clock gates
# SCE is tied low here and moved to scan_en by the scan step.
clockgate -pos $::env(CLOCK_GATE_CELL) GATE:CLK:GCLK -tie_lo SCE \
  -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Flops and logic
dfflibmap {*}$lib_args {*}$lib_dont_use_args
opt
setundef -zero
# With SYNTH_KEEP_XOR, two-input XOR and XNOR gates in the modules that
# SYNTH_XOR_MODULES selects (a Yosys selection of modules, * for all) become
# XOR2 and XNOR2 cells ahead of ABC, which would otherwise map them into NAND2
# trees. A generic ABC pass over those modules first folds inverters into
# XNOR gates.
if {[info exists ::env(SYNTH_KEEP_XOR)] && $::env(SYNTH_KEEP_XOR)} {
  select -set xor_modules {*}$::env(SYNTH_XOR_MODULES)
  select -assert-any @xor_modules
  abc -g AND,NAND,OR,NOR,XOR,XNOR,ANDNOT,ORNOT @xor_modules
  opt_clean
  techmap -map $::env(PROJECT_ROOT)/flow/xor_map.v @xor_modules t:\$_XOR_ t:\$_XNOR_ %u %i
}
abc {*}$abc_args
splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports and netlist
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
