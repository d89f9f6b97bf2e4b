# ----------------------------------------------------------------------------
# handoff.mk               Abstract, netlist, parasitics and timing views
# ----------------------------------------------------------------------------

# The router's database is read only by the router, so every view that
# comes from it is written here. Paths, corners and the read-back are in
# mk/handoff.mk.

LAYPNR_VIEW = $(LAYPNR) -exit -no_splash -threads $(HANDOFF_THREADS)

.PHONY: handoff-lef handoff-netlist handoff-spef handoff-liberty

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------

# laypnr blocks each used layer over the whole die, pins included. The
# obstructions are then cut back from the pins, so that the top's grid can
# lie on the met5 supply straps.
handoff-lef: private STAMPS := $(HANDOFF_STAMPS)
handoff-lef: gds
	@mkdir -p $(HANDOFF_WORK)
	$(call staged,lef,$(FINAL_STAMP) $(TECH_LEF) $(HANDOFF_SCRIPTS)/abstract.tcl \
	  $(HANDOFF_SCRIPTS)/abstract_obstructions.py,,$(HANDOFF_LEF),\
	  env DATABASE=$(ORFS_RESULT)/6_final.odb LEF_FILE=$(HANDOFF_WORK)/$(BLOCK).abstract.lef \
	    $(LAYPNR_VIEW) $(HANDOFF_SCRIPTS)/abstract.tcl > $(HANDOFF_WORK)/lef.log 2>&1 && \
	  $(HANDOFF_PYTHON) $(HANDOFF_SCRIPTS)/abstract_obstructions.py --tech-lef $(TECH_LEF) \
	    $(HANDOFF_WORK)/$(BLOCK).abstract.lef $(HANDOFF_LEF) >> $(HANDOFF_WORK)/lef.log 2>&1)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
handoff-netlist: private STAMPS := $(HANDOFF_STAMPS)
handoff-netlist: gds
	@mkdir -p $(HANDOFF_WORK)
	$(call staged,netlist,$(FINAL_STAMP) $(HANDOFF_SCRIPTS)/netlist.tcl,,$(HANDOFF_SUPPLY_NETLIST),\
	  env DATABASE=$(ORFS_RESULT)/6_final.odb NETLIST_FILE=$(HANDOFF_NETLIST) \
	    SUPPLY_NETLIST_FILE=$(HANDOFF_SUPPLY_NETLIST) \
	  $(LAYPNR_VIEW) $(HANDOFF_SCRIPTS)/netlist.tcl > $(HANDOFF_WORK)/netlist.log 2>&1)

# ----------------------------------------------------------------------------
# Parasitics at each corner
# ----------------------------------------------------------------------------

# The flow extracts once, with the kit's worst-case rules. The hand-off
# extracts each corner with the kit's rules for its RC corner and the cut
# resistances of flow/extraction.tcl, and keeps the result where the
# unclosed route leaves shorts, as the final report does.
# $(1) corner
define corner_extraction
	$(call staged,spef-$(1),$(FINAL_STAMP) $(call corner_rules,$(1)) $(HANDOFF_SCRIPTS)/extract.tcl \
	  $(TSU_ROOT)/tools/final_extract.tcl $(HOOKS)/extraction.tcl,$(CUT_LEF),$(call corner_spef,$(1)),\
	  env DATABASE=$(ORFS_RESULT)/6_final.odb RULES_FILE=$(call corner_rules,$(1)) \
	    EXTRACT_HOOK=$(TSU_ROOT)/tools/final_extract.tcl SPEF_FILE=$(call corner_spef,$(1)) \
	    TSU_ROOT=$(TSU_ROOT) CUT_LEF=$(CUT_LEF) \
	  $(LAYPNR_VIEW) $(HANDOFF_SCRIPTS)/extract.tcl > $(HANDOFF_WORK)/spef_$(1).log 2>&1)
endef

handoff-spef: private STAMPS := $(HANDOFF_STAMPS)
handoff-spef: gds
	@mkdir -p $(HANDOFF_WORK)
	$(call corner_extraction,ss)
	$(call corner_extraction,tt)
	$(call corner_extraction,ff)

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# Each view is written in a session of its own, with only its corner's
# libraries and parasitics loaded, because a session with several corners
# gives every view the slow clock-to-output, which hides hold misses at the
# top. The SDC is the mode's hand-off copy without its driving cells, which
# a timing model would count into every arc; the top sets its own drivers.
# $(1) mode, $(2) corner
define timing_view
	$(call staged,liberty-$(1)-$(2),$(FINAL_STAMP) $(call mode_sdc,$(1)) $(call corner_spef,$(2)) \
	  $(HANDOFF_SCRIPTS)/timing_model.tcl $(HANDOFF_SCRIPTS)/strip_driving_cells.py \
	  $(call corner_library,$(2)) $(SRAM_LIBS),,$(HANDOFF)/$(call liberty_name,$(1),$(2)).lib,\
	  python3 $(HANDOFF_SCRIPTS)/strip_driving_cells.py $(call mode_sdc,$(1)) \
	    $(HANDOFF_WORK)/$(BLOCK)_$(1)_$(2).timing.sdc > $(HANDOFF_WORK)/liberty_$(1)_$(2).log 2>&1 && \
	  env DATABASE=$(ORFS_RESULT)/6_final.odb SDC_FILE=$(HANDOFF_WORK)/$(BLOCK)_$(1)_$(2).timing.sdc \
	    SPEF_FILE=$(call corner_spef,$(2)) LIBRARY_NAME=$(call liberty_name,$(1),$(2)) \
	    LIBERTY_FILE=$(HANDOFF)/$(call liberty_name,$(1),$(2)).lib \
	    LIB_FILES="$(call corner_library,$(2)) $(SRAM_LIBS)" \
	  $(LAYPNR_VIEW) $(HANDOFF_SCRIPTS)/timing_model.tcl >> $(HANDOFF_WORK)/liberty_$(1)_$(2).log 2>&1)
endef

handoff-liberty: private STAMPS := $(HANDOFF_STAMPS)
handoff-liberty: handoff-sdc handoff-spef $(SRAM_LIBS)
	@mkdir -p $(HANDOFF_WORK)
	$(call timing_view,func,ss)
	$(call timing_view,func,tt)
	$(call timing_view,func,ff)
	$(call timing_view,shift,ss)
	$(call timing_view,shift,tt)
	$(call timing_view,shift,ff)
