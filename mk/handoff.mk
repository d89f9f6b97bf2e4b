# ----------------------------------------------------------------------------
# handoff.mk               Hand-off views, their read-back and faults
# ----------------------------------------------------------------------------

HANDOFF         := $(TSU_ROOT)/build/handoff
HANDOFF_STAMPS  := $(HANDOFF)/stamps
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CHECKS  := $(HANDOFF)/readback
HANDOFF_FAULTS  := $(HANDOFF)/faults
HANDOFF_SCRIPTS := $(TSU_ROOT)/scripts/handoff
HANDOFF_THREADS ?= 4
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)
STA             ?= sta
BLOCK           := tsu

# The views are staged on the final layout's stamp, with stamps of their
# own under build/handoff.
FINAL_STAMP := $(STAMPS)/gds

# ----------------------------------------------------------------------------
# Corners and modes
# ----------------------------------------------------------------------------

# Each timing corner has its cell library and the kit's extraction rules
# for its RC corner: slow with maximum RC, fast with minimum. The SRAMs
# have a typical view only, which serves all three. Both modes get views.
HANDOFF_CORNERS := ss tt ff
corner_pvt_ss   := ss_100C_1v60
corner_pvt_tt   := tt_025C_1v80
corner_pvt_ff   := ff_n40C_1v95
corner_rc_ss    := max
corner_rc_tt    := nom
corner_rc_ff    := min
mode_clocks_func  := core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3
mode_clocks_shift := scan_clk

# $(1) corner
corner_library = $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(corner_pvt_$(1)).lib
corner_rules   = $(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$(corner_rc_$(1)).calibre
corner_spef    = $(HANDOFF)/$(BLOCK)_$(1).spef
# $(1) mode, $(2) corner
liberty_name   = $(BLOCK)_$(1)_$(corner_pvt_$(2))
# $(1) mode
mode_sdc       = $(HANDOFF)/$(BLOCK)_$(1).sdc

HANDOFF_NETLIST        := $(HANDOFF)/$(BLOCK).v
HANDOFF_SUPPLY_NETLIST := $(HANDOFF)/$(BLOCK)_supply.v
HANDOFF_LEF            := $(HANDOFF)/$(BLOCK).lef
HANDOFF_GDS            := $(HANDOFF)/$(BLOCK).gds
HANDOFF_SPEFS          := $(foreach corner,$(HANDOFF_CORNERS),$(call corner_spef,$(corner)))
HANDOFF_CELL_LIBS       = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call corner_library,$(corner)))
HANDOFF_SPEF_FILES      = $(foreach corner,$(HANDOFF_CORNERS),$(corner)=$(call corner_spef,$(corner)))

# The chip reads the kit's SRAM LEFs, not the layout's copies with antenna
# areas
HANDOFF_CELL_LEFS := $(CELL_LEF) $(SRAM_LEFS)

.PHONY: handoff handoff-gds handoff-sdc handoff-readback handoff-faults

# ----------------------------------------------------------------------------
# All views, each read back
# ----------------------------------------------------------------------------
handoff: handoff-readback

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

# The flow draws the block's pins on datatype 16 only, where the top's wires
# can stop short of them. The hand-off GDS has them on datatype 20 as well.
handoff-gds: private STAMPS := $(HANDOFF_STAMPS)
handoff-gds: gds
	@mkdir -p $(HANDOFF)
	$(call staged,gds-pins,$(FINAL_STAMP) $(HANDOFF_SCRIPTS)/gds_pins.py,,$(HANDOFF_GDS),\
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/gds_pins.py --top $(BLOCK) \
	    $(ORFS_RESULT)/6_final.gds $(HANDOFF_GDS) > $(HANDOFF)/gds.log 2>&1)

# ----------------------------------------------------------------------------
# SDC of each mode
# ----------------------------------------------------------------------------

# The committed constraints source a helper and compute the port budgets'
# reference from the clock tree. The timer reads them on the final netlist
# with all three corners and their parasitics, and writes them back with
# every value resolved; the copy must then hold no source, no path and no
# variable.
# $(1) mode
define standalone_sdc
	$(call staged,sdc-$(1),$(FINAL_STAMP) $(TSU_ROOT)/constraints/$(BLOCK)_$(1).sdc \
	  $(HANDOFF_SCRIPTS)/standalone_sdc.tcl $(HANDOFF_SCRIPTS)/sdc_standalone.py $(HANDOFF_NETLIST) $(HANDOFF_SPEFS),,\
	  $(call mode_sdc,$(1)),\
	  env CELL_LIBS="$(HANDOFF_CELL_LIBS)" MACRO_LIBS="$(SRAM_LIBS)" NETLIST_FILE=$(HANDOFF_NETLIST) \
	    BLOCK=$(BLOCK) SPEF_FILES="$(HANDOFF_SPEF_FILES)" \
	    SDC_SOURCE=$(TSU_ROOT)/constraints/$(BLOCK)_$(1).sdc SDC_FILE=$(HANDOFF_WORK)/$(BLOCK)_$(1).written.sdc \
	  $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit $(HANDOFF_SCRIPTS)/standalone_sdc.tcl \
	    > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 && \
	  python3 $(HANDOFF_SCRIPTS)/sdc_standalone.py --source-name constraints/$(BLOCK)_$(1).sdc --mode $(1) \
	    $(HANDOFF_WORK)/$(BLOCK)_$(1).written.sdc $(call mode_sdc,$(1)))
endef

handoff-sdc: private STAMPS := $(HANDOFF_STAMPS)
handoff-sdc: handoff-netlist handoff-spef
	@mkdir -p $(HANDOFF_WORK)
	$(call standalone_sdc,func)
	$(call standalone_sdc,shift)

# ----------------------------------------------------------------------------
# Read-back
# ----------------------------------------------------------------------------

# Each view is read by the tool that consumes it. A read-back fails on an
# error or warning line of its log, on a missing object, or when the
# session stops before its verdict.
# $(1) name, $(2) command, $(3) result folder, $(4) allowed warnings
readback_command = mkdir -p $(3) && status=0 && { $(2) > $(3)/$(1).log 2>&1 || status=$$?; } && \
                   python3 $(HANDOFF_SCRIPTS)/readback_judge.py --name $(1) --log $(3)/$(1).log \
                     --status $$status --result $(3)/$(1).txt $(4)

# Each corner reads the SRAMs' one typical view again, which the timer
# notes. The physical-only cells of the supply netlist have no timing view.
SRAM_AGAIN   := --allow 'STA-1140\] \S+/sky130_sram_\w+\.lib line 1, library \w+ already exists\.$$'
NO_TIMING    := --allow 'ORD-2011\] LEF master sky130_(fd|ef)_sc_hd__(fill|tap|decap|lpflow_decapkapwr)\w* has no liberty cell\.$$'
OPENROAD_VIEW = $(OPENROAD) -exit -no_splash -threads $(HANDOFF_THREADS)
STA_VIEW      = $(STA) -no_splash -threads $(HANDOFF_THREADS) -exit
PIN_LIST     := $(HANDOFF_CHECKS)/pins.txt

# $(1) LEF, $(2) pin list to write
readback_lef = env TECH_LEF=$(TECH_LEF) LEF_FILE=$(strip $(1)) BLOCK=$(BLOCK) PIN_LIST=$(strip $(2)) \
                 $(OPENROAD_VIEW) $(HANDOFF_SCRIPTS)/readback_lef.tcl

# $(1) name, $(2) netlist, $(3) CORNER=PATH parasitics, $(4) 1 for supply pins
readback_netlist = env CHECK_NAME=$(1) TECH_LEF=$(TECH_LEF) CELL_LEFS="$(HANDOFF_CELL_LEFS)" \
                     CELL_LIBS="$(HANDOFF_CELL_LIBS)" MACRO_LIBS="$(SRAM_LIBS)" NETLIST_FILE=$(strip $(2)) \
                     BLOCK=$(BLOCK) PIN_LIST=$(PIN_LIST) SUPPLY_PINS=$(strip $(4)) SPEF_FILES="$(strip $(3))" \
                     WORK_DIR=$(HANDOFF_WORK) $(OPENROAD_VIEW) $(HANDOFF_SCRIPTS)/readback_netlist.tcl

# $(1) name, $(2) Liberty, $(3) library name
readback_liberty = env CHECK_NAME=$(1) LIBERTY_FILE=$(strip $(2)) LIBRARY_NAME=$(strip $(3)) BLOCK=$(BLOCK) \
                     PIN_LIST=$(PIN_LIST) $(STA_VIEW) $(HANDOFF_SCRIPTS)/readback_liberty.tcl

# $(1) name, $(2) SDC, $(3) clocks
readback_sdc = env CHECK_NAME=$(1) LIB_FILES="$(SLOW_LIB) $(SRAM_LIBS)" NETLIST_FILE=$(HANDOFF_NETLIST) \
                 BLOCK=$(BLOCK) SDC_FILE=$(strip $(2)) CLOCKS="$(strip $(3))" \
                 $(STA_VIEW) $(HANDOFF_SCRIPTS)/readback_sdc.tcl

# $(1) GDS
readback_gds = klayout -b -r $(HANDOFF_SCRIPTS)/readback_gds.py -rd check=readback-gds -rd gds=$(strip $(1)) \
                 -rd lef=$(HANDOFF_LEF) -rd pins=$(PIN_LIST) -rd top=$(BLOCK)

# $(1) mode, $(2) corner
define readback_liberty_view
	$(call staged,readback-liberty-$(1)-$(2),$(PIN_LIST) $(HANDOFF)/$(call liberty_name,$(1),$(2)).lib \
	  $(HANDOFF_SCRIPTS)/readback_liberty.tcl,,$(HANDOFF_CHECKS)/readback-liberty-$(1)-$(2).txt,\
	  $(call readback_command,readback-liberty-$(1)-$(2),$(call readback_liberty,readback-liberty-$(1)-$(2),\
	    $(HANDOFF)/$(call liberty_name,$(1),$(2)).lib,$(call liberty_name,$(1),$(2))),$(HANDOFF_CHECKS)))
endef

# $(1) mode
define readback_sdc_view
	$(call staged,readback-sdc-$(1),$(PIN_LIST) $(call mode_sdc,$(1)) $(HANDOFF_NETLIST) \
	  $(HANDOFF_SCRIPTS)/readback_sdc.tcl,,$(HANDOFF_CHECKS)/readback-sdc-$(1).txt,\
	  $(call readback_command,readback-sdc-$(1),$(call readback_sdc,readback-sdc-$(1),$(call mode_sdc,$(1)),\
	    $(mode_clocks_$(1))),$(HANDOFF_CHECKS)))
endef

# The abstract's pins are the list against which the netlist, the Liberty
# views and the GDS are read, so the LEF goes first.
handoff-readback: private STAMPS := $(HANDOFF_STAMPS)
handoff-readback: handoff-gds handoff-lef handoff-netlist handoff-spef handoff-sdc handoff-liberty
	@mkdir -p $(HANDOFF_CHECKS) $(HANDOFF_WORK)
	$(call staged,readback-lef,$(HANDOFF_LEF) $(TECH_LEF) $(HANDOFF_SCRIPTS)/readback_lef.tcl,,$(PIN_LIST),\
	  rm -f $(PIN_LIST) && \
	  $(call readback_command,readback-lef,$(call readback_lef,$(HANDOFF_LEF),$(PIN_LIST)),$(HANDOFF_CHECKS)))
	$(call staged,readback-netlist,$(PIN_LIST) $(HANDOFF_NETLIST) $(HANDOFF_SPEFS) \
	  $(HANDOFF_SCRIPTS)/readback_netlist.tcl,,$(HANDOFF_CHECKS)/readback-netlist.txt,\
	  $(call readback_command,readback-netlist,$(call readback_netlist,readback-netlist,$(HANDOFF_NETLIST),\
	    $(HANDOFF_SPEF_FILES),0),$(HANDOFF_CHECKS),$(SRAM_AGAIN)))
	$(call staged,readback-supply-netlist,$(PIN_LIST) $(HANDOFF_SUPPLY_NETLIST) \
	  $(HANDOFF_SCRIPTS)/readback_netlist.tcl,,$(HANDOFF_CHECKS)/readback-supply-netlist.txt,\
	  $(call readback_command,readback-supply-netlist,$(call readback_netlist,readback-supply-netlist,\
	    $(HANDOFF_SUPPLY_NETLIST),,1),$(HANDOFF_CHECKS),$(SRAM_AGAIN) $(NO_TIMING)))
	$(call readback_liberty_view,func,ss)
	$(call readback_liberty_view,func,tt)
	$(call readback_liberty_view,func,ff)
	$(call readback_liberty_view,shift,ss)
	$(call readback_liberty_view,shift,tt)
	$(call readback_liberty_view,shift,ff)
	$(call readback_sdc_view,func)
	$(call readback_sdc_view,shift)
	$(call staged,readback-gds,$(PIN_LIST) $(HANDOFF_GDS) $(HANDOFF_LEF) $(HANDOFF_SCRIPTS)/readback_gds.py,,\
	  $(HANDOFF_CHECKS)/readback-gds.txt,\
	  $(call readback_command,readback-gds,$(call readback_gds,$(HANDOFF_GDS)),$(HANDOFF_CHECKS)))
	@head -qn1 $(HANDOFF_CHECKS)/readback-*.txt

# ----------------------------------------------------------------------------
# Faults, each of which must make its read-back fail
# ----------------------------------------------------------------------------
DAMAGE        := python3 $(TSU_ROOT)/tests/cases/damaged_views.py
FAULT_LIBRARY := $(call liberty_name,func,ss)

# $(1) name, $(2) command
define expect_refusal
	@rm -f $(HANDOFF_FAULTS)/$(1).txt
	-@$(call readback_command,$(1),$(2),$(HANDOFF_FAULTS),$(3))
	@if head -1 $(HANDOFF_FAULTS)/$(1).txt | grep -q ': PASS'; then \
	  echo "handoff-faults: $(1) passed a damaged view"; exit 1; fi
	@echo "handoff-faults: $(1) refused the damaged view as it should"
endef

handoff-faults: handoff-readback
	@mkdir -p $(HANDOFF_FAULTS)
	$(DAMAGE) lef $(HANDOFF_LEF) $(HANDOFF_FAULTS)/$(BLOCK).lef
	$(call expect_refusal,readback-lef,$(call readback_lef,$(HANDOFF_FAULTS)/$(BLOCK).lef,$(HANDOFF_FAULTS)/pins.txt))
	$(DAMAGE) liberty $(HANDOFF)/$(FAULT_LIBRARY).lib $(HANDOFF_FAULTS)/$(FAULT_LIBRARY).lib
	$(call expect_refusal,readback-liberty-func-ss,$(call readback_liberty,readback-liberty-func-ss,\
	  $(HANDOFF_FAULTS)/$(FAULT_LIBRARY).lib,$(FAULT_LIBRARY)))
	$(DAMAGE) sdc $(call mode_sdc,func) $(HANDOFF_FAULTS)/$(BLOCK)_func.sdc
	$(call expect_refusal,readback-sdc-func,$(call readback_sdc,readback-sdc-func,\
	  $(HANDOFF_FAULTS)/$(BLOCK)_func.sdc,$(mode_clocks_func)))
	$(DAMAGE) gds $(HANDOFF_GDS) $(HANDOFF_FAULTS)/$(BLOCK).gds
	$(call expect_refusal,readback-gds,$(call readback_gds,$(HANDOFF_FAULTS)/$(BLOCK).gds))
	$(DAMAGE) netlist $(HANDOFF_NETLIST) $(HANDOFF_FAULTS)/$(BLOCK).v
	$(call expect_refusal,readback-netlist,$(call readback_netlist,readback-netlist,\
	  $(HANDOFF_FAULTS)/$(BLOCK).v,ss=$(call corner_spef,ss),0),$(SRAM_AGAIN))
	$(DAMAGE) spef $(call corner_spef,ss) $(HANDOFF_FAULTS)/$(BLOCK)_ss.spef
	$(call expect_refusal,readback-spef,$(call readback_netlist,readback-spef,\
	  $(HANDOFF_NETLIST),ss=$(HANDOFF_FAULTS)/$(BLOCK)_ss.spef,0),$(SRAM_AGAIN))
	@echo "handoff-faults: every damaged view refused"

include $(TSU_ROOT)/tools/handoff.mk
