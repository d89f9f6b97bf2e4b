# ----------------------------------------------------------------------------
# flow.mk                  Layout paths, stamps and tool-neutral checks
# ----------------------------------------------------------------------------

TSU_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_BUILD  ?= $(TSU_ROOT)/build/flow
FLOW_CONFIG := $(TSU_ROOT)/flow/config.mk
DESIGN_JSON ?= $(TSU_ROOT)/design.json
FUNC_SDC    ?= $(TSU_ROOT)/constraints/tsu_func.sdc
THREADS     ?= 8
OPENROAD    ?= openroad

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
PDK_ROOT  ?= /opt/pdk
FLOW_HOME ?= /opt/orfs/flow
PDK       ?= sky130A
# The flow's platform files read these from the environment, so a build
# started with an empty environment needs them exported.
export PDK_ROOT FLOW_HOME PDK
KIT       := $(PDK_ROOT)/sky130A/libs.ref
SRAM_DIR  := $(KIT)/sky130_sram_macros
SRAMS     := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8

SLOW_LIB  := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TYP_LIB   := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
SRAM_LIBS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lib/$(sram)_TT_1p8V_25C.lib)
SRAM_LEFS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
TECH_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF  := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
# Extraction of the routed wires, in the ECO and the final report: the
# kit's worst-case rules, and the cut resistances of its nominal technology
# LEF, since the flow's technology LEF gives the cuts none (flow/extraction.tcl).
RCX_SLOW_RULES := $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre
CUT_LEF        := $(KIT)/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef

# The SRAM Liberty asks for 0.04 ns on address and mask pins, which no cell
# meets and which stops repair at the slow corner. The flow reads a copy
# without that limit, and the constraints bound those pins instead.
$(FLOW_BUILD)/lib/%_TT_1p8V_25C.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(dir $@)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

# The SRAM LEFs give no antenna values, so nets into the macros could break
# the rule in the GDS while the antenna check passes. The layout reads
# copies in which every input pin has a gate area, and the repair protects
# those nets.
SRAM_LAYOUT_LEFS := $(foreach sram,$(SRAMS),$(FLOW_BUILD)/lef/$(sram).lef)

$(FLOW_BUILD)/lef/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(dir $@)
	awk '{ print } /DIRECTION INPUT *;/ { print "      ANTENNAGATEAREA 0.06 ;" }' $< > $@

# The platform's technology LEF leaves out the kit's least hole areas of
# met3 to met5 (rules m3.7, m4.7 and m5.7 of its deck), which it gives for
# met1 and met2, so the router could close one net's wire round a smaller
# hole: the layouts of runs 026 to 028 kept one in met3 at (1207.40,
# 488.34) um. The layout reads a copy that adds them as MINENCLOSEDAREA.
LAYOUT_TECH_LEF := $(FLOW_BUILD)/lef/sky130_fd_sc_hd.tlef

$(LAYOUT_TECH_LEF): $(TECH_LEF)
	@mkdir -p $(dir $@)
	awk '/^LAYER met[345]/ { layer = $$2 } \
	     layer != "" && $$0 ~ "^END " layer { print "  MINENCLOSEDAREA " (layer == "met5" ? "0.14" : "0.2") " ;"; layer = "" } \
	     { print }' $< > $@
	test $$(grep -c MINENCLOSEDAREA $@) -eq 5

# The kit's stream-out technology names no layer for the fill that the flow
# adds, so its shapes land on datatype 28 of unrelated layer numbers, which
# neither DRC nor LVS reads. The GDS merge takes a copy that maps the fill
# of met1 to met5 onto each metal's own fill datatype.
STREAM_TECH := $(FLOW_BUILD)/platform/sky130hd.lyt

$(STREAM_TECH): $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
	@mkdir -p $(dir $@)
	sed -E "s/'met([1-5])\.drawing : ([0-9]+)\/20';/&'met\1.FILL : \2\/28';/g" $< > $@
	test $$(grep -o "'met[1-5]\.FILL : 6[89]/28'\|'met[1-5]\.FILL : 7[012]/28'" $@ | wc -l) -eq 5

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage runs again when the hash of its inputs and settings differs from
# the one stored at its last good run, or when its result is missing. Dates
# are not looked at, so a checkout or a copy reruns nothing.
# $(1) stage, $(2) input files, $(3) settings, $(4) result, $(5) command
STAMPS := $(FLOW_BUILD)/stamps

define staged
	@mkdir -p $(STAMPS)
	@hash=$$( { sha256sum $(sort $(2)) | cut -d' ' -f1; printf '%s\n' '$(3)'; } | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ -f $(STAMPS)/$(1) ] && [ "$$(cat $(STAMPS)/$(1))" = "$$hash" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(STAMPS)/$(1); \
	  echo "$(1): running"; \
	  $(5) && echo $$hash > $(STAMPS)/$(1); \
	fi
endef

# ----------------------------------------------------------------------------
# Checks on the placed design
# ----------------------------------------------------------------------------
PLACED_DEF := $(FLOW_BUILD)/tsu_placed.def
FINAL_DEF  := $(FLOW_BUILD)/tsu_final.def
FINAL_GDS  := $(FLOW_BUILD)/tsu_final.gds
CHECK_ENV   = FLOW_CONFIG=$(FLOW_CONFIG) FLOW_HOME=$(FLOW_HOME) PDK_ROOT=$(PDK_ROOT) \
              NETLIST_FILE=$(FLOW_BUILD)/synth/tsu.v

.PHONY: floorplan-check floorplan-case layout-picture
floorplan-check: placed-def
	env DEF_FILE=$(PLACED_DEF) $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_splash -threads $(THREADS) $(TSU_ROOT)/flow/check_floorplan.tcl

# The check must refuse a copy of the placed design with one bank turned.
floorplan-case: placed-def
	env $(CHECK_ENV) $(TSU_ROOT)/tests/cases/rotated_bank.sh $(PLACED_DEF) $(FLOW_BUILD)/cases

# The cells show only at 2.5 um a pixel or finer, so the picture is drawn
# at that scale and then scaled down to a small file.
LAYOUT_PICTURE ?= $(TSU_ROOT)/doc/images/tsu_placed.png
layout-picture: placed-def
	@mkdir -p $(dir $(LAYOUT_PICTURE))
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(FLOW_BUILD)/tsu_placed_full.png \
	  IMAGE_RESOLUTION=2.5 $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_splash $(TSU_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/picture.log 2>&1
	magick $(FLOW_BUILD)/tsu_placed_full.png -resize 640x -colors 32 $(LAYOUT_PICTURE)

# The routed picture shows the wires as well, at a coarser scale.
ROUTED_PICTURE ?= $(TSU_ROOT)/doc/images/tsu_routed.png
.PHONY: routed-picture
routed-picture: gds
	@mkdir -p $(dir $(ROUTED_PICTURE))
	env QT_QPA_PLATFORM=offscreen DEF_FILE=$(FINAL_DEF) IMAGE_FILE=$(FLOW_BUILD)/tsu_routed_full.png \
	  IMAGE_RESOLUTION=2.5 IMAGE_WIRES=1 $(CHECK_ENV) \
	  $(OPENROAD) -exit -no_splash $(TSU_ROOT)/flow/picture.tcl > $(FLOW_BUILD)/routed_picture.log 2>&1
	magick $(FLOW_BUILD)/tsu_routed_full.png -resize 640x -colors 32 $(ROUTED_PICTURE)

# The global router's congestion report drawn over the macros (at most the
# 20,000 worst gcells that the report lists).
CONGESTION_PICTURE ?= $(TSU_ROOT)/doc/images/tsu_congestion.png
.PHONY: congestion-picture
congestion-picture: gds
	@mkdir -p $(dir $(CONGESTION_PICTURE))
	python3 $(TSU_ROOT)/scripts/analysis/congestion_map.py --lef $(SRAM_LAYOUT_LEFS) --scale 4.5 \
	  $(ORFS_WORK)/reports/sky130hd/tsu/base/congestion.rpt $(FINAL_DEF) $(FLOW_BUILD)/tsu_congestion_full.png
	magick $(FLOW_BUILD)/tsu_congestion_full.png -colors 32 $(CONGESTION_PICTURE)

# ----------------------------------------------------------------------------
# Flow gate
# ----------------------------------------------------------------------------
GATE_BUILD     := $(TSU_ROOT)/build/gate
GATE_FLOW      ?= $(FLOW_BUILD)/orfs
GATE_DEF       ?= $(FINAL_DEF)
GATE_SYNTH_LOG ?= $(FLOW_BUILD)/synth.log
GATE_PENDING   ?= $(TSU_ROOT)/signoff/pending
FAST_LIB       := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib

# $(1) folder of the layout figures, $(2) result file
gate_judge = python3 $(TSU_ROOT)/scripts/flow_gate.py --flow $(GATE_FLOW) \
               --synthesis-log $(GATE_SYNTH_LOG) --layout $(1) \
               --patterns $(TSU_ROOT)/tools/flow_gate_patterns.txt \
               --pending $(GATE_PENDING) --result $(2)

.PHONY: flow-gate flow-gate-case
flow-gate: gds
	$(call gate_layout,$(GATE_DEF),$(GATE_BUILD)/layout)
	$(call gate_judge,$(GATE_BUILD)/layout,$(GATE_BUILD)/flow_gate.txt)

# The gate must refuse a copy of the final layout with bank 0 off the die.
GATE_CASE := $(GATE_BUILD)/macro_off_die
flow-gate-case: gds
	@mkdir -p $(GATE_CASE)
	python3 $(TSU_ROOT)/tests/cases/macro_off_die.py $(GATE_DEF) $(GATE_CASE)/macro_off_die.def
	$(call gate_layout,$(GATE_CASE)/macro_off_die.def,$(GATE_CASE))
	@if $(call gate_judge,$(GATE_CASE),$(GATE_CASE)/flow_gate.txt) > /dev/null; then \
	  echo "flow-gate-case: the gate passed a macro off the die"; exit 1; fi
	@grep -q '^flow-macros  *FAIL  *[0-9]* macros, 1 outside' $(GATE_CASE)/flow_gate.txt || { \
	  echo "flow-gate-case: the gate failed, but not on the macro"; \
	  cat $(GATE_CASE)/flow_gate.txt; exit 1; }
	@grep -q '^FLOW GATE FAIL$$' $(GATE_CASE)/flow_gate.txt
	@echo "flow-gate-case: refused as it should be"
