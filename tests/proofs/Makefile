PROOF_WORK ?= /tmp/frome_tic_proofs

.PHONY: all second-place second-place-bad

all: second-place second-place-bad

# sby exits 0 only on PASS, so an undecided or failing proof stops make here.
second-place:
	mkdir -p $(PROOF_WORK)
	sby -f -d $(PROOF_WORK)/second_place second_place.sby prove

# With the load requests on a free pin the second place fills, so the proof must fail.
second-place-bad:
	mkdir -p $(PROOF_WORK)
	sby -f -d $(PROOF_WORK)/second_place_bad second_place.sby bad; test $$? -eq 2
