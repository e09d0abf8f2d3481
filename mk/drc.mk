# DRC coverage: sign-off's drc check samples windows of 10 um, so further
# draws are run on the final GDS of each level, each into a folder of its own,
# until more than half of each die has been checked.

DRC_WORK := build/drc
DRC_SLICE_SEEDS ?= 2 3 4
DRC_TOP_SEEDS ?= 2 3 4 5 6 7
DRC_CORES ?= 4
# The configurations whose own whole runs are the base draws
DRC_SLICE ?= $(SLICE_SIGNOFF)
DRC_TOP ?= $(TOP_SIGNOFF)

.PHONY: drc-seeds-slice drc-seeds-top drc-coverage

drc-seeds-slice:
	mkdir -p $(DRC_WORK)
	for seed in $(DRC_SLICE_SEEDS); do \
		signoff run signoff/$(DRC_SLICE).toml --only drc --seed $$seed -j $(DRC_CORES) \
			--out $(DRC_WORK)/$(DRC_SLICE)_seed$$seed > $(DRC_WORK)/$(DRC_SLICE)_seed$$seed.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

drc-seeds-top:
	mkdir -p $(DRC_WORK)
	for seed in $(DRC_TOP_SEEDS); do \
		signoff run signoff/$(DRC_TOP).toml --only drc --seed $$seed -j $(DRC_CORES) \
			--out $(DRC_WORK)/$(DRC_TOP)_seed$$seed > $(DRC_WORK)/$(DRC_TOP)_seed$$seed.log 2>&1 & \
	done; \
	status=0; for job in $$(jobs -p); do wait $$job || status=1; done; exit $$status

# Windows covered by the whole sign-off run and the further draws together
drc-coverage:
	$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/$(DRC_SLICE) \
		$(foreach seed,$(DRC_SLICE_SEEDS),$(DRC_WORK)/$(DRC_SLICE)_seed$(seed)) --die 139.536 88.02
	$(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/$(DRC_TOP) \
		$(foreach seed,$(DRC_TOP_SEEDS),$(DRC_WORK)/$(DRC_TOP)_seed$(seed)) --die 302.928 270.54

# One draw alone covers under half of the slice, which the count must refuse
.PHONY: drc-coverage-bad
drc-coverage-bad:
	! $(KLAYOUT_PYTHON) scripts/drc_windows.py build/signoff/$(DRC_SLICE) --die 139.536 88.02
	@echo "drc-coverage: a single draw is refused"
