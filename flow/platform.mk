# Run-time copies of the kit views that the flow changes

SRAM := sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_KIT := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SC_LIB_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
PLATFORM_COPY := $(FLOW_DIR)/platform

SLOW_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib
FAST_LIB := $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib
SRAM_LEF := $(PLATFORM_COPY)/$(SRAM).lef
SRAM_LIB := $(PLATFORM_COPY)/$(SRAM)_TT_1p8V_25C.lib

# The macro's 0.04 ns limit on its address and mask pins is below anything a cell drives.
# The copy drops it, so those pins fall back to the view's default limit.
$(SRAM_LIB): $(STAMPS)/platform.hash
	mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib > $@
	test $$(grep -c 'max_transition *: *0\.04' $@) -eq 0
	test $$(grep -c 'max_transition' $@) -eq 1

$(STAMPS)/platform.hash: HASH_INPUTS = flow/platform.mk flow/sram_lef.py $(SRAM_KIT)/lib/$(SRAM)_TT_1p8V_25C.lib \
	$(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/gds/$(SRAM).gds

# The macro's LEF states no gate area on its inputs, so the antenna check
# would not see the nets that end on them, and its met3 and met4 obstructions
# along the met4 pin edges are far wider than the metal of its GDS. The copy
# gives each input 0.06 um2 of gate and takes the obstructions in that band
# from the GDS (flow/sram_lef.py).
$(SRAM_LEF): $(STAMPS)/platform.hash
	mkdir -p $(@D)
	$(PYTHON_EXE) flow/sram_lef.py $(SRAM_KIT)/lef/$(SRAM).lef $(SRAM_KIT)/gds/$(SRAM).gds $@
