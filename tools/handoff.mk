# ----------------------------------------------------------------------------
# handoff.mk               Abstract and timing views of the routed block
# ----------------------------------------------------------------------------

HANDOFF         := $(TSU_ROOT)/build/handoff
HANDOFF_STAMPS  := $(HANDOFF)/stamps
HANDOFF_SCRIPTS := $(TSU_ROOT)/scripts/handoff
HANDOFF_SDC     := $(HANDOFF)/tsu_timing.sdc

# The views are staged on the final layout's stamp, with stamps of their
# own under build/handoff.
FINAL_STAMP := $(STAMPS)/gds

.PHONY: handoff-lef handoff-liberty

# ----------------------------------------------------------------------------
# LEF abstract
# ----------------------------------------------------------------------------
handoff-lef: private STAMPS := $(HANDOFF_STAMPS)
handoff-lef: gds
	@mkdir -p $(HANDOFF)
	$(call staged,lef,$(FINAL_STAMP) $(HANDOFF_SCRIPTS)/abstract.tcl,,$(HANDOFF)/tsu.lef,\
	  env DATABASE=$(ORFS_RESULT)/6_final.odb LEF_FILE=$(HANDOFF)/tsu.lef \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(HANDOFF_SCRIPTS)/abstract.tcl \
	  > $(HANDOFF)/lef.log 2>&1)

# ----------------------------------------------------------------------------
# Liberty views
# ----------------------------------------------------------------------------

# Each corner is written in a session of its own, with only that corner's
# libraries loaded, because a session with several corners gives every view
# the slow clock-to-output, which hides hold misses at the top. The SRAMs have a
# typical view only, which serves all three.
# $(1) corner
define timing_view
	$(call staged,liberty-$(1),$(FINAL_STAMP) $(HANDOFF_SDC) $(HANDOFF_SCRIPTS)/timing_model.tcl \
	  $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS),,$(HANDOFF)/tsu_$(1).lib,\
	  env DATABASE=$(ORFS_RESULT)/6_final.odb SDC_FILE=$(HANDOFF_SDC) \
	    SPEF_FILE=$(ORFS_RESULT)/6_final.spef LIBRARY_NAME=tsu_$(1) LIBERTY_FILE=$(HANDOFF)/tsu_$(1).lib \
	    LIB_FILES="$(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$(1).lib $(SRAM_LIBS)" \
	  $(LAYPNR) -exit -no_splash -threads $(THREADS) $(HANDOFF_SCRIPTS)/timing_model.tcl \
	  > $(HANDOFF)/liberty_$(1).log 2>&1)
endef

# The router's written SDC names the slow library in its set_driving_cell
# lines, and a timing model would count the clock port's driver into every
# arc. The views are written from a copy without them.
handoff-liberty: private STAMPS := $(HANDOFF_STAMPS)
handoff-liberty: gds $(SRAM_LIBS)
	@mkdir -p $(HANDOFF)
	python3 $(HANDOFF_SCRIPTS)/strip_driving_cells.py $(ORFS_RESULT)/6_final.sdc $(HANDOFF_SDC)
	$(call timing_view,ss_100C_1v60)
	$(call timing_view,tt_025C_1v80)
	$(call timing_view,ff_n40C_1v95)
