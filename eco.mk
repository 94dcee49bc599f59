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
SRAM_LEFS = $(sort $(wildcard $(KIT_LIBS)/sg13g2_sram/lef/RM_IHPSG13_*.lef))

.PHONY: eco-source eco-synth eco-diff eco-case-frozen

eco-source:
	$(STAGE) $(ECO_DIR) source $(ECO_DIR)/tests/cases/phase_bypass/host.hex $(ECO_PATCH) $(TOP_RTL) \
		tb/ftic_tb.sv model/ftic_model.py model/gen_cases.py $(ECO_CASES) flow/stage.sh -- \
		bash -c 'set -e; rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb $(ECO_DIR)/model $(ECO_DIR)/tests; \
			mkdir -p $(ECO_DIR)/tests; cp -r rtl tb model $(ECO_DIR)/; cp -r tests/cases $(ECO_DIR)/tests/; \
			patch -p1 -d $(ECO_DIR) -i $(CURDIR)/$(ECO_PATCH); \
			python3 $(ECO_DIR)/model/ftic_model.py --selftest; \
			python3 $(ECO_DIR)/model/gen_cases.py phase_bypass'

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
