# PER-PHASE BYPASS ECO
# The frozen RTL, model and bench stay as they are. The change is a patch that
# is applied to copies in build/eco/phase_bypass, where the model also writes
# the new bench case. The copies are synthesised as the top is, and the
# netlist is compared with the frozen synthesis.
ECO_DIR = build/eco/phase_bypass
ECO_PATCH = eco/phase_bypass.patch
ECO_DESIGN = designs/frome_tic.phase_bypass.json
ECO_CASES = $(sort $(wildcard tests/cases/*/*.hex))
KIT_LIBS = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SRAM_LEFS = $(foreach master,RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist,$(KIT_LIBS)/sg13g2_sram/lef/$(master).lef)

.PHONY: eco-source eco-synth eco-diff eco-case-frozen

eco-source:
	$(STAGE) $(ECO_DIR) source $(ECO_DIR)/tests/cases/phase_bypass/host.hex $(ECO_PATCH) $(TOP_RTL) \
		tb/ftic_tb.sv model/ftic_model.py model/gen_cases.py $(ECO_CASES) flow/stage.sh -- \
		bash -c 'set -e; rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests; \
			mkdir -p $(ECO_DIR)/tests; cp -r rtl tb model $(ECO_DIR)/; cp -r tests/cases $(ECO_DIR)/tests/; \
			patch -p1 -d $(ECO_DIR) -i $(CURDIR)/$(ECO_PATCH); \
			python3 $(ECO_DIR)/model/ftic_model.py --selftest; \
			python3 $(ECO_DIR)/model/gen_cases.py phase_bypass regs'

eco-synth: eco-source
	LEVEL_DIR=$(ECO_DIR) RTL_FILES="$(call design_files,$(ECO_DESIGN))" ABC_DELAY_PS=$(ABC_DELAY_PS) \
	$(STAGE) $(ECO_DIR) synth $(ECO_DIR)/synth.v $(ECO_DIR)/source.stamp $(ECO_DESIGN) \
		flow/frome_tic/synth.tcl flow/abc.script flow/stage.sh -- \
		yosys -c flow/frome_tic/synth.tcl

# The registers and pins whose function the patch changes, against the list
# in eco/phase_bypass.changes.
eco-diff: eco-synth synth-top abstract-phase
	$(STAGE) $(ECO_DIR) logic_diff $(ECO_DIR)/reports/logic_diff.txt $(ECO_DIR)/synth.stamp $(TOP_DIR)/synth.stamp \
		eco/phase_bypass.changes scripts/eco/logic_diff.py flow/stage.sh -- \
		bash -c 'python3 scripts/eco/logic_diff.py --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
			--lef $(PHASE_DIR)/ftic_phase.lef $(addprefix --lef ,$(SRAM_LEFS)) \
			--gold $(TOP_DIR)/synth.v --gate $(ECO_DIR)/synth.v --expect eco/phase_bypass.changes \
			> $(ECO_DIR)/reports/logic_diff.txt; status=$$?; cat $(ECO_DIR)/reports/logic_diff.txt; exit $$status'

# METAL-ONLY ECO OF THE TOP
# The release top's final database, with the change file on its spares, through
# the flow's own final, extraction and GDS stages in a folder of its own.
METAL_ECO_TOP_DIR = build/metal_eco/frome_tic
METAL_ECO_TOP_CHANGE ?= flow/frome_tic/metal_eco_change.tcl
# The south band is full on Metal3, where a long run cut from its driver
# until a higher layer joins them puts the gate over the antenna ratio. The
# rerouted nets therefore take their long runs on Metal5, and a net still
# over the ratio is routed once more with Metal3 and Metal4 closed to it.
METAL_ECO_TOP_LAYERS = Metal3 0.9
# The seven new registers stay out of the scan chains. With their scan muxes
# the change needs eleven muxes where the spares near the register file hold
# four, and every layout tried left nets over the antenna ratio.
METAL_ECO_TOP_SCAN = 0
METAL_ECO_TOP_ANTENNA_LAYERS = Metal3 0.99 Metal4 0.99
METAL_ECO_TOP_INPUTS = $(TOP_DIR)/final.odb $(TOP_DIR)/final_slow.spef $(TOP_DIR)/final_fast.spef $(TOP_SDC) \
	$(PHASE_DIR)/abstract_slow.stamp $(PHASE_DIR)/abstract_fast.stamp

.PHONY: metal-eco-top metal-eco-timing-top metal-eco-layers-top metal-eco-verify-top

metal-eco-top: eco-diff gds-top
	LEVEL_DIR=$(METAL_ECO_TOP_DIR) START_DIR=$(TOP_DIR) PHASE_DIR=$(PHASE_DIR) SDC_FILE=$(TOP_SDC) \
	CHANGE_FILE=$(METAL_ECO_TOP_CHANGE) \
	$(STAGE) $(METAL_ECO_TOP_DIR) eco $(METAL_ECO_TOP_DIR)/eco.odb $(METAL_ECO_TOP_INPUTS) $(METAL_ECO_TOP_CHANGE) \
		flow/metal_eco.tcl flow/frome_tic/settings.tcl $(COMMON) -- \
		env ECO_SCAN=$(METAL_ECO_TOP_SCAN) ECO_LAYER_ADJUSTMENTS="$(METAL_ECO_TOP_LAYERS)" \
		ECO_ANTENNA_ADJUSTMENTS="$(METAL_ECO_TOP_ANTENNA_LAYERS)" \
		$(OPENROAD) flow/metal_eco.tcl
	LEVEL_DIR=$(METAL_ECO_TOP_DIR) \
	$(STAGE) $(METAL_ECO_TOP_DIR) final $(METAL_ECO_TOP_DIR)/final.odb $(METAL_ECO_TOP_DIR)/eco.stamp \
		flow/final.tcl flow/frome_tic/settings.tcl $(COMMON) -- \
		$(OPENROAD) flow/final.tcl
	LEVEL_DIR=$(METAL_ECO_TOP_DIR) STAGE_NAME=final \
	$(STAGE) $(METAL_ECO_TOP_DIR) final_spef $(METAL_ECO_TOP_DIR)/final_slow.spef $(METAL_ECO_TOP_DIR)/final.stamp \
		flow/extract.tcl $(COMMON) -- \
		$(OPENROAD) flow/extract.tcl
	$(STAGE) $(METAL_ECO_TOP_DIR) gds $(METAL_ECO_TOP_DIR)/final.gds $(METAL_ECO_TOP_DIR)/final_spef.stamp $(PHASE_DIR)/gds.stamp \
		flow/stream_gds.py flow/stage.sh -- \
		klayout -zz -rd def_file=$(METAL_ECO_TOP_DIR)/final.def -rd gds_file=$(METAL_ECO_TOP_DIR)/final.gds -rd design=frome_tic \
			-rd extra_lefs=$(PHASE_DIR)/ftic_phase.lef -rd extra_gds=$(PHASE_DIR)/final.gds -r flow/stream_gds.py
	$(MAKE) --no-print-directory metal-eco-verify-top
	$(MAKE) --no-print-directory metal-eco-timing-top
	$(MAKE) --no-print-directory metal-eco-layers-top

# The ECO's netlist against the patched synthesis, with scan held off and the
# spare flops named as the change file printed them. Any difference fails.
metal-eco-verify-top:
	@python3 scripts/eco/logic_diff.py --liberty $(KIT_LIBS)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
		--lef $(PHASE_DIR)/ftic_phase.lef $(addprefix --lef ,$(SRAM_LEFS)) --hold scan_en=0 --hold test_mode=0 \
		--ignore 'spare_*_flop*' --ignore 'scan_in*' --ignore 'scan_out*' --ignore 'u_phase*/scan_in*' \
		$$(awk '{ print "--map " $$1 "=" $$2 }' $(METAL_ECO_TOP_DIR)/reports/metal_eco_registers.txt) --gold $(ECO_DIR)/synth.v --gate $(METAL_ECO_TOP_DIR)/final.v \
		--expect /dev/null > $(METAL_ECO_TOP_DIR)/reports/logic_diff.txt; \
	status=$$?; tail -n 5 $(METAL_ECO_TOP_DIR)/reports/logic_diff.txt; exit $$status

metal-eco-timing-top:
	@status=0; \
	LEVEL_DIR=$(METAL_ECO_TOP_DIR) PHASE_DIR=$(PHASE_DIR) SDC_FILE=$(TOP_SDC) \
	$(STAGE) $(METAL_ECO_TOP_DIR) eco_timing $(METAL_ECO_TOP_DIR)/reports/metal_eco_timing.txt $(METAL_ECO_TOP_DIR)/final_spef.stamp \
		$(TOP_SDC) flow/metal_eco_timing.tcl flow/frome_tic/settings.tcl $(COMMON) -- \
		$(OPENROAD) flow/metal_eco_timing.tcl || status=1; \
	cat $(METAL_ECO_TOP_DIR)/reports/metal_eco_timing.txt; \
	for mode in func mbist; do \
		for corner in $(TIMING_CORNERS); do \
			sdc=constraints/frome_tic.$$mode.sdc; \
			report=$(METAL_ECO_TOP_DIR)/reports/final_$${mode}_$$corner.rpt; \
			LEVEL_DIR=$(METAL_ECO_TOP_DIR) PHASE_DIR=$(PHASE_DIR) STAGE_NAME=final SDC_FILE=$$sdc MODE=$$mode CORNER=$$corner \
			$(STAGE) $(METAL_ECO_TOP_DIR) timing_final_$${mode}_$$corner $$report $(METAL_ECO_TOP_DIR)/final_spef.stamp \
				$(PHASE_DIR)/abstract_$$corner.stamp $$sdc flow/report_timing.tcl flow/frome_tic/settings.tcl $(COMMON) -- \
				$(OPENROAD) flow/report_timing.tcl || status=1; \
			head -n 1 $$report; \
		done; \
	done; \
	exit $$status

# Which layers the ECO changed; a base layer that differs fails it.
metal-eco-layers-top:
	$(STAGE) $(METAL_ECO_TOP_DIR) gds_layers $(METAL_ECO_TOP_DIR)/reports/gds_layers.txt $(TOP_DIR)/final.gds \
		$(METAL_ECO_TOP_DIR)/gds.stamp flow/gds_layers.py flow/stage.sh -- \
		klayout -zz -rd first=$(TOP_DIR)/final.gds -rd second=$(METAL_ECO_TOP_DIR)/final.gds \
			-rd report=$(METAL_ECO_TOP_DIR)/reports/gds_layers.txt -r flow/gds_layers.py
	@tail -n 3 $(METAL_ECO_TOP_DIR)/reports/gds_layers.txt

# OWN CHECKS ON THE ECO'D TOP
# The same scripts as on the release, with the ECO's database, GDS, SPEF and
# design file in a folder of their own.
ECO_CHECK_VARS = CHECKS_DIR=build/checks/phase_bypass CHECK_TOP_DB=$(METAL_ECO_TOP_DIR)/final.odb \
	CHECK_TOP_GDS=$(METAL_ECO_TOP_DIR)/final.gds CHECK_PHASE_SPEF='build/ftic_phase/final_{corner}.spef' \
	CHECK_TOP_SPEF='$(METAL_ECO_TOP_DIR)/final_{corner}.spef' RESET_X_DESIGN=$(ECO_DESIGN) SPARE_TOP_ARGS=--used

.PHONY: eco-checks-top
eco-checks-top:
	@$(MAKE) -k --no-print-directory -f checks.mk $(ECO_CHECK_VARS) check-scan-shift check-reset-x \
		check-antenna-strict check-spares flat-timing clock-tree-report

# FUNCTION OF THE PATCHED RTL
# The ECO's bench, coverage and mutants, and the four-state reset check on the
# patched copies, in CI as for the frozen design.
.PHONY: eco-function
eco-function: eco-source
	$(SIGNOFF) signoff/frome_tic.phase_bypass.toml --only lock,design,bench,coverage,mutants \
		--out build/signoff/ci_frome_tic_phase_bypass
	@$(MAKE) --no-print-directory -f checks.mk check-reset-x CHECKS_DIR=build/checks/phase_bypass RESET_X_DESIGN=$(ECO_DESIGN)

# The top after the ECO, with every cell that the change rewired framed.
.PHONY: image-eco
image-eco:
	@sed -n 's/^cells with new inputs: //p' $(METAL_ECO_TOP_DIR)/reports/metal_eco.txt | tr ',' '\n' | sed 's/^ *//' \
		| grep -v '^antenna_\|^u_phase' > $(METAL_ECO_TOP_DIR)/reports/marked_cells.txt
	klayout -zz -rd def_file=$(METAL_ECO_TOP_DIR)/final.def -rd png_file=runs/frome_tic_eco.png -rd width=1600 \
		-rd extra_lefs=$(PHASE_DIR)/ftic_phase.lef -rd heat=none -rd marked=$(METAL_ECO_TOP_DIR)/reports/marked_cells.txt \
		-r flow/layout_image.py
