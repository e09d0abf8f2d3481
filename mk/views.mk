# Hand-off views of both levels, from the signed-off databases
# Needs tools/tools.mk for PNR and FLOW_HOME.

VIEWS_DIR := build/views
VIEWS_WORK := $(VIEWS_DIR)/work
VIEWS_LEVELS := spp_slice foglia_spp
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift capture
# Sign-off names its extractions after the kit's corners.
VIEWS_SPEF_CORNERS := SS TT FF

# The signed-off layouts: the routed slice, and the top after its hold ECO
VIEWS_SLICE_RESULTS ?= build/pnr/spp_slice/results/asap7/spp_slice/base
VIEWS_SLICE_ABSTRACT ?= build/pnr/spp_slice/abstract
VIEWS_TOP_RESULTS ?= build/pnr/foglia_spp/results/asap7/foglia_spp/eco
VIEWS_PARASITICS ?= build/signoff/LEVEL/parasitics

VIEWS_ENV = PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 VIEWS_VT="LVT SLVT"
VIEWS_SLICE_ENV = $(VIEWS_ENV) VIEWS_SRAMS=fakeram_256x64 VIEWS_BLOCK_LIBS=
VIEWS_TOP_ENV = $(VIEWS_ENV) VIEWS_SRAMS=fakeram_256x128 \
	VIEWS_BLOCK_LIBS=$(VIEWS_DIR)/spp_slice/spp_slice_CORNER.lib

# Sign-off's extraction of one level: $(call views_spef,LEVEL,CORNER)
views_spef = $(subst LEVEL,$(1)_$(GRADE),$(VIEWS_PARASITICS))/$(2).spef

# One tool session, its log kept in the work folder:
# $(call views_session,ENV,SCRIPT,LOG)
views_session = mkdir -p $(dir $(3)) && $(1) $(PNR) -exit -no_init $(2) > $(3) 2>&1 \
	|| { tail -n 20 $(3); exit 1; }

# Resolved constraints of every mode, one session a mode:
# $(call views_sdc,ENV,LEVEL,DATABASE,SDC)
views_sdc = for mode in $(VIEWS_MODES); do \
		$(call views_session,$(1) VIEWS_CORNER=slow VIEWS_MODE=$$mode VIEWS_DB=$(3) \
			VIEWS_SPEF=$(call views_spef,$(2),SS) VIEWS_SDC=$(4) \
			VIEWS_OUT=$(VIEWS_DIR)/$(2)/$(2)_$$mode.sdc, \
			scripts/views/mode_sdc.tcl,$(VIEWS_WORK)/$(2)/sdc_$$mode.log); \
	done

VIEWS_CHECK_ENV = VIEWS_LEVELS="$(VIEWS_LEVELS)" VIEWS_CORNERS="$(VIEWS_CORNERS)" \
	VIEWS_SPEF_CORNERS="$(VIEWS_SPEF_CORNERS)" VIEWS_MODES="$(VIEWS_MODES)" \
	VIEWS_BAND_LEVEL=spp_slice VIEWS_M6_BANDS=16 VIEWS_M6_BAND_TRACKS=28 VIEWS_M6_PITCH=0.064

.PHONY: views views-slice views-top views-check views-check-bad bump-table

views: views-slice views-top
	$(MAKE) views-check

# The slice's LEF and Liberty are those that its flow wrote for the top, with
# the M6 bands open.
views-slice:
	rm -rf $(VIEWS_DIR)/spp_slice
	mkdir -p $(VIEWS_DIR)/spp_slice
	cp $(VIEWS_SLICE_RESULTS)/6_final.gds $(VIEWS_DIR)/spp_slice/spp_slice.gds
	cp $(VIEWS_SLICE_RESULTS)/6_final.v $(VIEWS_DIR)/spp_slice/spp_slice.v
	cp $(VIEWS_SLICE_ABSTRACT)/spp_slice.lef $(VIEWS_DIR)/spp_slice/spp_slice.lef
	for corner in $(VIEWS_CORNERS); do \
		cp $(VIEWS_SLICE_ABSTRACT)/spp_slice_$$corner.lib $(VIEWS_DIR)/spp_slice/ || exit 1; \
	done
	for corner in $(VIEWS_SPEF_CORNERS); do \
		cp $(call views_spef,spp_slice,$$corner) $(VIEWS_DIR)/spp_slice/spp_slice_$$corner.spef || exit 1; \
	done
	$(call views_sdc,$(VIEWS_SLICE_ENV),spp_slice,$(VIEWS_SLICE_RESULTS)/6_final.odb,constraints/spp_slice.sdc)

# The top's LEF and Liberty are written from its ECO database with the
# slice's views, one corner a session.
views-top: views-slice
	rm -rf $(VIEWS_DIR)/foglia_spp
	mkdir -p $(VIEWS_DIR)/foglia_spp
	cp $(VIEWS_TOP_RESULTS)/6_final.gds $(VIEWS_DIR)/foglia_spp/foglia_spp.gds
	cp $(VIEWS_TOP_RESULTS)/6_final.v $(VIEWS_DIR)/foglia_spp/foglia_spp.v
	for corner in $(VIEWS_CORNERS); do \
		$(call views_session,$(VIEWS_TOP_ENV) VIEWS_CORNER=$$corner VIEWS_DB=$(VIEWS_TOP_RESULTS)/6_final.odb \
			VIEWS_SDC=constraints/foglia_spp.sdc VIEWS_OUT=$(VIEWS_DIR)/foglia_spp \
			VIEWS_WORK=$(VIEWS_WORK)/foglia_spp,scripts/views/top_views.tcl,$(VIEWS_WORK)/foglia_spp/views_$$corner.log); \
	done
	for corner in $(VIEWS_SPEF_CORNERS); do \
		cp $(call views_spef,foglia_spp,$$corner) $(VIEWS_DIR)/foglia_spp/foglia_spp_$$corner.spef || exit 1; \
	done
	$(call views_sdc,$(VIEWS_TOP_ENV),foglia_spp,$(VIEWS_TOP_RESULTS)/6_final.odb,constraints/foglia_spp.sdc)

views-check:
	$(VIEWS_CHECK_ENV) tclsh scripts/views/check_views.tcl $(VIEWS_DIR)

# The check must refuse a missing Liberty view, an empty netlist, a slow view
# standing in for the typical one and a slice LEF with its M6 bands closed.
VIEWS_BAD := $(VIEWS_WORK)/bad

views-check-bad:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp -r $(addprefix $(VIEWS_DIR)/,$(VIEWS_LEVELS)) $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/foglia_spp/foglia_spp_fast.lib
	: > $(VIEWS_BAD)/spp_slice/spp_slice.v
	cp $(VIEWS_BAD)/foglia_spp/foglia_spp_slow.lib $(VIEWS_BAD)/foglia_spp/foglia_spp_typ.lib
	cp $(VIEWS_SLICE_ABSTRACT)/spp_slice_closed.lef $(VIEWS_BAD)/spp_slice/spp_slice.lef
	! $(VIEWS_CHECK_ENV) tclsh scripts/views/check_views.tcl $(VIEWS_BAD) > $(VIEWS_BAD)/check.log
	cat $(VIEWS_BAD)/check.log
	grep -q '^FAIL missing .*/foglia_spp_fast.lib' $(VIEWS_BAD)/check.log
	grep -q '^FAIL empty .*/spp_slice.v' $(VIEWS_BAD)/check.log
	grep -q '^FAIL .*foglia_spp_slow.lib and .*foglia_spp_typ.lib are the same view' $(VIEWS_BAD)/check.log
	grep -q '^FAIL .*spp_slice.lef leaves 0 M6 bands' $(VIEWS_BAD)/check.log
	@echo "views: the spoiled views were refused"

# Bump table from the top's floorplan, compared with the committed copy. A
# table that differs for a good reason is copied over doc/bumps.rst.
BUMP_DB ?= build/pnr/foglia_spp/results/asap7/foglia_spp/base/2_floorplan.odb
BUMP_SOURCE ?= top_route_10
BUMP_TABLE := $(VIEWS_WORK)/bumps.rst

bump-table:
	mkdir -p $(dir $(BUMP_TABLE))
	BUMP_DB=$(BUMP_DB) BUMP_TABLE=$(BUMP_TABLE) BUMP_SOURCE="$(BUMP_SOURCE)" \
		$(PNR) -exit -no_init scripts/bump_table.tcl > $(BUMP_TABLE:.rst=.log) 2>&1 \
		|| { tail -n 20 $(BUMP_TABLE:.rst=.log); exit 1; }
	grep '^bump table' $(BUMP_TABLE:.rst=.log)
	diff doc/bumps.rst $(BUMP_TABLE)
