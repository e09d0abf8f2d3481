# IR drop maps of both levels at 1.25 times the sign-off run's power
# Static drop is linear in the load, so the sign-off run's drop is scaled.
# The maps end at each level's share of the 3% budget at that power.

IR_SCALE ?= 1.25
IR_OUT ?= build/ir
IR_SLICE_RUN ?= build/signoff/$(SLICE_SIGNOFF)/ir
IR_TOP_RUN ?= build/signoff/$(TOP_SIGNOFF)/ir
IR_TOP_DEF ?= build/pnr/foglia_spp/results/asap7/foglia_spp/eco/6_final.def

.PHONY: ir-maps ir-maps-bad

ir-maps:
	mkdir -p $(IR_OUT)
	$(PYTHON) scripts/ir_map.py $(IR_SLICE_RUN) --scale $(IR_SCALE) --limit 0.75 --out $(IR_OUT)/ir_slice.png
	$(PYTHON) scripts/ir_map.py $(IR_TOP_RUN) --scale $(IR_SCALE) --limit 2.25 --out $(IR_OUT)/ir_top.png
	$(PYTHON) scripts/ir_combined.py --top-ir $(IR_TOP_RUN) --slice-ir $(IR_SLICE_RUN) --def $(IR_TOP_DEF) \
		--scale $(IR_SCALE) --limit 3.0 --out $(IR_OUT)/ir_combined.rst

# The combined check must fail when the load is pushed far enough
ir-maps-bad:
	mkdir -p $(IR_OUT)
	! $(PYTHON) scripts/ir_combined.py --top-ir $(IR_TOP_RUN) --slice-ir $(IR_SLICE_RUN) --def $(IR_TOP_DEF) \
		--scale 4.0 --limit 3.0 --out $(IR_OUT)/ir_combined_bad.rst
	@echo "ir-maps: a fourfold load is refused"
