# DRC coverage: sign-off's drc check samples windows of 10 um, so further
# draws are run on the final GDS of each level, each into a folder of its own,
# until more than half of each die has been checked.

DRC_WORK := build/drc
DRC_SLICE_SEEDS ?= 2 3 4
DRC_TOP_SEEDS ?= 2 3 4 5 6 7
DRC_CORES ?= 4

.PHONY: drc-seeds-slice drc-seeds-top drc-coverage

drc-seeds-slice:
	mkdir -p $(DRC_WORK)
	for seed in $(DRC_SLICE_SEEDS); do \
		signoff run signoff/spp_slice.toml --only drc --seed $$seed -j $(DRC_CORES) \
			--out $(DRC_WORK)/spp_slice_seed$$seed > $(DRC_WORK)/spp_slice_seed$$seed.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

drc-seeds-top:
	mkdir -p $(DRC_WORK)
	for seed in $(DRC_TOP_SEEDS); do \
		signoff run signoff/foglia_spp.toml --only drc --seed $$seed -j $(DRC_CORES) \
			--out $(DRC_WORK)/foglia_spp_seed$$seed > $(DRC_WORK)/foglia_spp_seed$$seed.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# Windows covered by the whole sign-off run and the further draws together
drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/spp_slice \
		$(foreach seed,$(DRC_SLICE_SEEDS),$(DRC_WORK)/spp_slice_seed$(seed)) --die 139.536 88.02
	$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/foglia_spp \
		$(foreach seed,$(DRC_TOP_SEEDS),$(DRC_WORK)/foglia_spp_seed$(seed)) --die 302.928 270.54

# One draw alone covers under half of the slice, which the count must refuse
.PHONY: drc-coverage-bad
drc-coverage-bad:
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/spp_slice --die 139.536 88.02
	@echo "drc-coverage: a single draw is refused"
