CHECKS_DIR = build/checks

# DATABASES
# The final databases once the flow has written them, the placed ones until
# then. No target here builds them.
CHECK_PHASE_DB ?= $(firstword $(wildcard build/ftic_phase/final.odb) build/ftic_phase/place.odb)
CHECK_TOP_DB ?= $(firstword $(wildcard build/frome_tic/final.odb) build/frome_tic/place.odb)

# Parasitics folders (such as build/signoff/ftic_phase/parasitics) or SPEF
# paths with {corner}. Left empty, parasitics are estimated from placement.
CHECK_PHASE_SPEF ?=
CHECK_TOP_SPEF ?=
FLAT_SPEF = $(if $(CHECK_PHASE_SPEF),--phase-spef '$(CHECK_PHASE_SPEF)') $(if $(CHECK_TOP_SPEF),--top-spef '$(CHECK_TOP_SPEF)')

.PHONY: check-scan-shift check-scan-shift-bad check-reset-x check-reset-x-bad flat-timing clock-tree-report \
	check-spares check-spares-bad check-survivors

# SCAN SHIFT
check-scan-shift:
	@status=0; \
	python3 scripts/scan_shift/scan_shift.py --level ftic_phase --db $(CHECK_PHASE_DB) \
		--out $(CHECKS_DIR)/scan_ftic_phase || status=1; \
	python3 scripts/scan_shift/scan_shift.py --level frome_tic --db $(CHECK_TOP_DB) --phase-db $(CHECK_PHASE_DB) \
		--out $(CHECKS_DIR)/scan_frome_tic || status=1; \
	exit $$status

# One scan data input of the partition is left open. Only the chain that it
# belongs to may fail.
check-scan-shift-bad:
	@python3 scripts/scan_shift/scan_shift.py --level ftic_phase --db $(CHECK_PHASE_DB) \
		--cut "$$(cat tests/cases/own_checks/scan_shift/cut)" --out $(CHECKS_DIR)/scan_ftic_phase_bad \
		&& { echo "a cut chain passed the scan shift check"; exit 1; }; \
	chain=$$(cut -d ' ' -f 1 tests/cases/own_checks/scan_shift/cut); \
	grep -qx "FAIL: chains $$chain broken" $(CHECKS_DIR)/scan_ftic_phase_bad/report.txt \
		|| { echo "the check did not fail on chain $$chain alone"; exit 1; }; \
	echo "scan shift check failed on chain $$chain as expected"

# SPARE CELLS
# After the top's metal-only ECO, SPARE_TOP_ARGS=--used counts the spares in
# use apart from those left.
SPARE_REPORT = openroad -no_init -python -exit scripts/spare_report/spare_report.py
SPARE_TOP_ARGS ?=

check-spares:
	@status=0; \
	for run in ftic_phase=$(CHECK_PHASE_DB) frome_tic=$(CHECK_TOP_DB); do \
		level=$${run%%=*}; out=$(CHECKS_DIR)/spares_$$level; mkdir -p $$out; \
		$(SPARE_REPORT) --level $$level --db $${run#*=} --out $$out $$(test $$level = frome_tic && echo $(SPARE_TOP_ARGS)) \
			> $$out/log.txt 2>&1 || status=1; \
		cat $$out/report.txt 2>/dev/null || { echo "FAIL: no spare report of $$level (see $$out/log.txt)"; status=1; }; \
	done; \
	exit $$status

# A copy of the partition loses one spare cluster. The check must fail on the
# missing cluster, and on nothing but that and the reach of the spares.
check-spares-bad:
	@out=$(CHECKS_DIR)/spares_bad; mkdir -p $$out; \
	cluster=$$(cat tests/cases/own_checks/spares/cluster); \
	openroad -no_init -python -exit tests/cases/own_checks/spares/make_bad.py $(CHECK_PHASE_DB) $$cluster \
		$$out/ftic_phase.odb > $$out/make_bad.log 2>&1 \
		|| { echo "no copy without spare cluster $$cluster (see $$out/make_bad.log)"; exit 1; }; \
	$(SPARE_REPORT) --level ftic_phase --db $$out/ftic_phase.odb --out $$out > $$out/log.txt 2>&1 \
		&& { echo "a partition without spare cluster $$cluster passed the spare check"; exit 1; }; \
	grep -q "^SPARE CHECK FAILED" $$out/report.txt 2>/dev/null \
		|| { echo "the spare check did not finish (see $$out/log.txt)"; exit 1; }; \
	grep -q "^FAIL clusters: $$cluster missing," $$out/report.txt \
		|| { echo "the spare check did not report cluster $$cluster missing"; exit 1; }; \
	grep "^FAIL" $$out/report.txt | grep -v "^FAIL clusters: \|^FAIL distance/" \
		&& { echo "the spare check failed on more than the missing cluster"; exit 1; }; \
	grep "^FAIL" $$out/report.txt; \
	echo "spare check failed on the missing cluster $$cluster as expected"

# FOUR-STATE RESET
RESET_X_DESIGN ?= designs/frome_tic.json

check-reset-x:
	@python3 scripts/reset_xcheck/reset_xcheck.py --design $(RESET_X_DESIGN) --out $(CHECKS_DIR)/reset_x

# out_valid loses its reset in a copy of the combiner.
check-reset-x-bad:
	@python3 scripts/reset_xcheck/reset_xcheck.py --patch tests/cases/own_checks/reset_x/out_valid_no_reset.patch \
		--out $(CHECKS_DIR)/reset_x_bad && { echo "a register without reset passed the reset check"; exit 1; }; \
	grep -q "ns: out_valid first unknown" $(CHECKS_DIR)/reset_x_bad/report.txt \
		|| { echo "the check did not report out_valid unknown"; exit 1; }; \
	echo "reset check failed on out_valid as expected"

# FLAT TIMING AND CLOCK TREE
flat-timing:
	@python3 scripts/flat_timing.py --phase-db $(CHECK_PHASE_DB) --top-db $(CHECK_TOP_DB) $(FLAT_SPEF) \
		--out $(CHECKS_DIR)/flat

clock-tree-report:
	@python3 scripts/flat_timing.py --clock-tree --phase-db $(CHECK_PHASE_DB) --top-db $(CHECK_TOP_DB) $(FLAT_SPEF) \
		--out $(CHECKS_DIR)/clock_tree

# The partition's slow SPEF loses the nets listed in dropped_nets, three inside
# the partition and one at its edge, so each is missing in all four copies. Both
# the flat timing and the clock tree report must fail on exactly those drivers.
FLAT_BAD = tests/cases/own_checks/flat_timing

.PHONY: flat-timing-bad
flat-timing-bad:
	@test -n '$(CHECK_PHASE_SPEF)' -a -n '$(CHECK_TOP_SPEF)' || { echo "flat-timing-bad needs CHECK_PHASE_SPEF and CHECK_TOP_SPEF"; exit 1; }; \
	out=$(CHECKS_DIR)/flat_bad; mkdir -p $$out; \
	spef='$(CHECK_PHASE_SPEF)'; test -d "$$spef" && spef="$$spef/{corner}.spef"; \
	awk -v nets="$$(cat $(FLAT_BAD)/dropped_nets)" ' \
		BEGIN { wanted = split(nets, list); for (i = 1; i <= wanted; i++) names[list[i]] = 1 } \
		/^\*NAME_MAP/ { map = 1; print; next } \
		/^$$/ { map = 0 } \
		map && ($$2 in names) { dropped[$$1] = 1 } \
		/^\*D_NET/ { skip = ($$2 in dropped); removed += skip } \
		!skip { print } \
		/^\*END/ { skip = 0 } \
		END { if (removed != wanted) { print "dropped " removed " of " wanted " nets" > "/dev/stderr"; exit 1 } }' \
		"$$(echo "$$spef" | sed 's/{corner}/slow/')" > $$out/ftic_phase_slow.spef \
		|| { echo "the bad SPEF was not made"; exit 1; }; \
	for kind in flat clock_tree; do \
		python3 scripts/flat_timing.py $$(test $$kind = clock_tree && echo --clock-tree) --modes func --corners slow \
			--phase-db $(CHECK_PHASE_DB) --top-db $(CHECK_TOP_DB) \
			--phase-spef $$out/ftic_phase_{corner}.spef --top-spef '$(CHECK_TOP_SPEF)' --out $$out/$$kind \
			> $$out/$$kind.txt 2>&1 && { echo "$$kind passed on a SPEF without the nets of $(FLAT_BAD)/dropped_nets"; exit 1; }; \
	done; \
	while read -r failure; do \
		grep -h "^FAIL $$failure, nets " $$out/flat.txt $$out/clock_tree.txt \
			|| { echo "no failure '$$failure'"; exit 1; }; \
	done < $(FLAT_BAD)/expected_failures; \
	echo "flat timing and clock tree report failed on the dropped nets as expected"

# STRICT ANTENNAS
# Sign-off's antenna check sees a partition only as its abstract. The kit's
# deck, made stricter at run time, judges the top's GDS with the partitions in
# it, in about ten minutes.
CHECK_TOP_GDS ?= build/frome_tic/final.gds

.PHONY: check-antenna-strict check-antenna-strict-bad
check-antenna-strict:
	@python3 scripts/antenna_strict/antenna_strict.py --gds $(CHECK_TOP_GDS) --top frome_tic \
		--db $(CHECK_TOP_DB) --block-db ftic_phase=$(CHECK_PHASE_DB) --out $(CHECKS_DIR)/antenna_strict

# Inverter inputs on long Metal2 wires, drawn at run time. Six have no diode
# below the layer that joins their driver and must fail, among them three that
# the kit's deck passes. One with a diode passes and one at a ratio of 210 stands.
check-antenna-strict-bad:
	@mkdir -p $(CHECKS_DIR)/antenna_strict_bad; \
	klayout -b -r tests/cases/own_checks/antenna_strict/make_bad.py \
		-rd output=$(abspath $(CHECKS_DIR)/antenna_strict_bad/antenna_bad.gds) >/dev/null || exit 1; \
	python3 scripts/antenna_strict/antenna_strict.py --gds $(CHECKS_DIR)/antenna_strict_bad/antenna_bad.gds \
		--top antenna_bad --out $(CHECKS_DIR)/antenna_strict_bad \
		&& { echo "unprotected gates passed the strict antenna check"; exit 1; }; \
	grep -v '^deck\|^strict' $(CHECKS_DIR)/antenna_strict_bad/report.txt \
		| diff - tests/cases/own_checks/antenna_strict/expected \
		|| { echo "the strict antenna check did not fail on exactly the six unprotected inputs"; exit 1; }; \
	echo "strict antenna check failed on the six unprotected inputs as expected"

# SURVIVING MUTANTS
# Directed runs of the survivors that no test at the ports can see, and the
# proof for mutant 28, each with its bad input.
check-survivors:
	@python3 tests/survivors/directed.py -j 4 --work $(CHECKS_DIR)/survivors
	@mkdir -p $(CHECKS_DIR); python3 tests/survivors/directed.py bad -j 4 --work $(CHECKS_DIR)/survivors_bad \
		> $(CHECKS_DIR)/survivors_bad.txt 2>&1 && { echo "directed runs passed a mutant that changes the outputs"; exit 1; }; \
	grep -q "^FAIL bad" $(CHECKS_DIR)/survivors_bad.txt && grep -q "outputs differ" $(CHECKS_DIR)/survivors_bad.txt \
		|| { echo "directed runs did not fail on the outputs of the bad mutant"; exit 1; }; \
	echo "directed runs failed on the bad mutant's outputs as expected"
	@$(MAKE) --no-print-directory -C tests/proofs all PROOF_WORK=$(CURDIR)/$(CHECKS_DIR)/proofs
