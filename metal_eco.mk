# METAL-ONLY ECO
# A variant of the partition's last stages in a folder of its own. The folder
# ends in the level's name, so that the flow's scripts find its settings.
# Builds nothing upstream: build/ftic_phase must hold final.odb, its SPEF and
# final.gds.
METAL_ECO_DIR = build/metal_eco/ftic_phase
METAL_ECO_CHANGE ?= flow/ftic_phase/metal_eco_change.tcl
METAL_ECO_INPUTS = $(PHASE_DIR)/final.odb $(PHASE_DIR)/final_slow.spef $(PHASE_DIR)/final_fast.spef $(PHASE_SDC)

.PHONY: metal-eco-phase metal-eco-timing-phase metal-eco-layers-phase

metal-eco-phase:
	LEVEL_DIR=$(METAL_ECO_DIR) START_DIR=$(PHASE_DIR) SDC_FILE=$(PHASE_SDC) CHANGE_FILE=$(METAL_ECO_CHANGE) \
	$(STAGE) $(METAL_ECO_DIR) eco $(METAL_ECO_DIR)/eco.odb $(METAL_ECO_INPUTS) $(METAL_ECO_CHANGE) \
		flow/metal_eco.tcl flow/ftic_phase/settings.tcl $(COMMON) -- \
		$(OPENROAD) flow/metal_eco.tcl
	LEVEL_DIR=$(METAL_ECO_DIR) \
	$(STAGE) $(METAL_ECO_DIR) final $(METAL_ECO_DIR)/final.odb $(METAL_ECO_DIR)/eco.stamp \
		flow/final.tcl flow/ftic_phase/settings.tcl $(COMMON) -- \
		$(OPENROAD) flow/final.tcl
	LEVEL_DIR=$(METAL_ECO_DIR) STAGE_NAME=final \
	$(STAGE) $(METAL_ECO_DIR) final_spef $(METAL_ECO_DIR)/final_slow.spef $(METAL_ECO_DIR)/final.stamp \
		flow/extract.tcl $(COMMON) -- \
		$(OPENROAD) flow/extract.tcl
	$(STAGE) $(METAL_ECO_DIR) gds $(METAL_ECO_DIR)/final.gds $(METAL_ECO_DIR)/final_spef.stamp \
		flow/stream_gds.py flow/stage.sh -- \
		klayout -zz -rd def_file=$(METAL_ECO_DIR)/final.def -rd gds_file=$(METAL_ECO_DIR)/final.gds -rd design=ftic_phase \
			-rd extra_lefs= -rd extra_gds= -r flow/stream_gds.py
	$(MAKE) --no-print-directory metal-eco-timing-phase
	$(MAKE) --no-print-directory metal-eco-layers-phase

# Slack at the changed pins before and after, then every mode and corner as
# the main flow reports them.
metal-eco-timing-phase:
	@status=0; \
	LEVEL_DIR=$(METAL_ECO_DIR) SDC_FILE=$(PHASE_SDC) \
	$(STAGE) $(METAL_ECO_DIR) eco_timing $(METAL_ECO_DIR)/reports/metal_eco_timing.txt $(METAL_ECO_DIR)/final_spef.stamp \
		$(PHASE_SDC) flow/metal_eco_timing.tcl flow/ftic_phase/settings.tcl $(COMMON) -- \
		$(OPENROAD) flow/metal_eco_timing.tcl || status=1; \
	cat $(METAL_ECO_DIR)/reports/metal_eco_timing.txt; \
	for mode in func mbist; do \
		for corner in $(TIMING_CORNERS); do \
			sdc=constraints/ftic_phase.$$mode.sdc; \
			report=$(METAL_ECO_DIR)/reports/final_$${mode}_$$corner.rpt; \
			LEVEL_DIR=$(METAL_ECO_DIR) STAGE_NAME=final SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner \
			$(STAGE) $(METAL_ECO_DIR) timing_final_$${mode}_$$corner $$report $(METAL_ECO_DIR)/final_spef.stamp $$sdc \
				flow/report_timing.tcl flow/ftic_phase/settings.tcl $(COMMON) -- \
				$(OPENROAD) flow/report_timing.tcl || status=1; \
			head -n 1 $$report; \
		done; \
	done; \
	exit $$status

# Which layers the ECO changed; a base layer that differs fails it.
metal-eco-layers-phase:
	$(STAGE) $(METAL_ECO_DIR) gds_layers $(METAL_ECO_DIR)/reports/gds_layers.txt $(PHASE_DIR)/final.gds \
		$(METAL_ECO_DIR)/gds.stamp flow/gds_layers.py flow/stage.sh -- \
		klayout -zz -rd first=$(PHASE_DIR)/final.gds -rd second=$(METAL_ECO_DIR)/final.gds \
			-rd report=$(METAL_ECO_DIR)/reports/gds_layers.txt -r flow/gds_layers.py
	@tail -n 3 $(METAL_ECO_DIR)/reports/gds_layers.txt
