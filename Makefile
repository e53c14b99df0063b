include tools/tools.mk

BUILD ?= build
PYTHON ?= python3
TECH ?= build/tech
TECH_FILES = $(TECH)/tech.mk $(TECH)/tech.tcl
STAMP = $(PYTHON) flow/stamp.py

itp_table_RTL ?= rtl/itp_table.f
itp_table_SDC ?= constraints/itp_table.sdc
nikau_itp_RTL ?= rtl/nikau_itp.f
nikau_itp_SDC ?= constraints/nikau_itp.sdc

.PHONY: FORCE tech
FORCE:

# TECHNOLOGY
tech: $(TECH_FILES)
$(TECH_FILES) &: flow/tech/setup.py
	$(PYTHON) flow/tech/setup.py --out $(TECH)

# SETTINGS PER LEVEL
COMMON_ENV = FLOW_DIR=$(CURDIR)/flow TECH_TCL=$(abspath $(TECH)/tech.tcl) THREADS=$(THREADS) VT_FLAVOURS="R L"

# SLVT cells are read from the clock tree on, but kept from repair: the
# partition's ECO places them by hand on the input clock gates' enables.
itp_table_ENV = $(COMMON_ENV) DESIGN=itp_table RESULTS=$(abspath $(BUILD)/itp_table) \
  REPORTS=$(abspath $(BUILD)/itp_table/reports) SDC_FILE=$(abspath $(itp_table_SDC)) \
  RTL_LIST=$(abspath $(itp_table_RTL)) MACROS=fakeram7_128x64 BLACK_BOXES= BOX_LIBS= BOX_LEFS= \
  ROUTING_LAYERS=M2-M6 CLOCK_LAYERS=M4-M6 SCAN_CHAINS=4 PLACE_DENSITY=$(itp_table_DENSITY) ECO_FLAVOURS=SL
itp_table_DENSITY ?= 0.57

# The top reads the partition as a black box, with the slow view and the
# abstract of the routed partition. The abstract's obstructions cover its
# pins, which the router counts as shorts at every pin, so the top reads a
# copy that is open from each pin to the block's edge.
PARTITION_VIEWS = $(BUILD)/itp_table/views
nikau_itp_BOX_LIBS = $(PARTITION_VIEWS)/itp_table_SS.lib
nikau_itp_BOX_LEFS = $(BUILD)/nikau_itp/itp_table_access.lef
$(BUILD)/nikau_itp/itp_table_access.lef: $(PARTITION_VIEWS)/itp_table.lef flow/nikau_itp/pin_access.py $(TECH_FILES)
	@mkdir -p $(dir $@)
	$(PYTHON) flow/nikau_itp/pin_access.py $< $$(sed -n 's/^TECH_LEF = //p' $(TECH)/tech.mk) $@
nikau_itp_ENV = $(COMMON_ENV) DESIGN=nikau_itp RESULTS=$(abspath $(BUILD)/nikau_itp) \
  REPORTS=$(abspath $(BUILD)/nikau_itp/reports) SDC_FILE=$(abspath $(nikau_itp_SDC)) \
  RTL_LIST=$(abspath $(nikau_itp_RTL)) MACROS= BLACK_BOXES=itp_table \
  BOX_LIBS="$(abspath $(nikau_itp_BOX_LIBS))" BOX_LEFS="$(abspath $(nikau_itp_BOX_LEFS))" \
  ROUTING_LAYERS=M2-M7 CLOCK_LAYERS=M4-M7 SCAN_CHAINS=17 PLACE_DENSITY=$(nikau_itp_DENSITY)
nikau_itp_DENSITY ?= 0.6
BOX_FILES_nikau_itp = $(nikau_itp_BOX_LIBS) $(nikau_itp_BOX_LEFS)

# STAGES
# A stage runs again when the content of its inputs changes: its stamp file
# holds their hash and is rewritten only on a change.
define synth_rule
$(BUILD)/$(1)/stamps/synth.hash: FORCE $(TECH_FILES) $$(BOX_FILES_$(1))
	@mkdir -p $(BUILD)/$(1)/stamps $(BUILD)/$(1)/reports $(BUILD)/$(1)/logs
	@$(STAMP) $$@ tools/synth.tcl $(TECH_FILES) $($(1)_SDC) $$(BOX_FILES_$(1)) -f $($(1)_RTL) -s '$$(SYNTH_CMD)' -s '$$($(1)_ENV)'
$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth.hash
	cd $(CURDIR) && env $$($(1)_ENV) $$(SYNTH_CMD) > $(BUILD)/$(1)/logs/synth.log 2>&1 || (tail -30 $(BUILD)/$(1)/logs/synth.log; exit 1)
	grep -h "FLOW-040" $(BUILD)/$(1)/logs/synth.log
	$(PYTHON) flow/report_cells.py $(BUILD)/$(1)/reports/synth_cells.txt > $(BUILD)/$(1)/reports/synth_summary.txt
	cat $(BUILD)/$(1)/reports/synth_summary.txt
.PHONY: synth-$(1)
synth-$(1): $(BUILD)/$(1)/synth.v
endef

# $(1) level, $(2) stage, $(3) the previous stage's result, $(4) this stage's result
define stage_rule
$(BUILD)/$(1)/stamps/$(2).hash: FORCE $(3)
	@$(STAMP) $$@ flow/$(1)/$(2).tcl $$(wildcard flow/common/*.tcl flow/scan/*.tcl) $(3) $($(1)_SDC) -s '$$(PNR_CMD)' -s '$$($(1)_ENV)'
$(4): $(BUILD)/$(1)/stamps/$(2).hash
	env $$($(1)_ENV) $$(PNR_CMD) flow/$(1)/$(2).tcl > $(BUILD)/$(1)/logs/$(2).log 2>&1 || (tail -40 $(BUILD)/$(1)/logs/$(2).log; exit 1)
	$(PYTHON) flow/check_log.py $(BUILD)/$(1)/logs/$(2).log
.PHONY: $(2)-$(1)
$(2)-$(1): $(4)
endef

$(eval $(call synth_rule,itp_table))
$(eval $(call synth_rule,nikau_itp))
$(eval $(call stage_rule,itp_table,floorplan,$(BUILD)/itp_table/synth.v,$(BUILD)/itp_table/1_floorplan.odb))
$(eval $(call stage_rule,itp_table,pdn,$(BUILD)/itp_table/1_floorplan.odb,$(BUILD)/itp_table/2_pdn.odb))
$(eval $(call stage_rule,itp_table,scan,$(BUILD)/itp_table/2_pdn.odb,$(BUILD)/itp_table/3_scan.odb))
$(eval $(call stage_rule,itp_table,gplace,$(BUILD)/itp_table/3_scan.odb,$(BUILD)/itp_table/4_global_place.odb))
$(eval $(call stage_rule,itp_table,place,$(BUILD)/itp_table/4_global_place.odb,$(BUILD)/itp_table/5_place.odb))
$(eval $(call stage_rule,itp_table,groute,$(BUILD)/itp_table/5_place.odb,$(BUILD)/itp_table/6_global_route.odb))
$(eval $(call stage_rule,nikau_itp,floorplan,$(BUILD)/nikau_itp/synth.v,$(BUILD)/nikau_itp/1_floorplan.odb))
$(eval $(call stage_rule,nikau_itp,pdn,$(BUILD)/nikau_itp/1_floorplan.odb,$(BUILD)/nikau_itp/2_pdn.odb))
$(eval $(call stage_rule,nikau_itp,scan,$(BUILD)/nikau_itp/2_pdn.odb,$(BUILD)/nikau_itp/3_scan.odb))
$(eval $(call stage_rule,nikau_itp,gplace,$(BUILD)/nikau_itp/3_scan.odb,$(BUILD)/nikau_itp/4_global_place.odb))
$(eval $(call stage_rule,nikau_itp,place,$(BUILD)/nikau_itp/4_global_place.odb,$(BUILD)/nikau_itp/5_place.odb))
$(eval $(call stage_rule,nikau_itp,groute,$(BUILD)/nikau_itp/5_place.odb,$(BUILD)/nikau_itp/6_global_route.odb))

# PARTITION VIEWS
$(BUILD)/itp_table/stamps/views.hash: FORCE $(BUILD)/itp_table/eco/final.odb
	@$(STAMP) $@ flow/itp_table/views.tcl flow/common/libraries.tcl flow/common/timing.tcl $(BUILD)/itp_table/eco/final.odb \
	  $(BUILD)/itp_table/eco/final.spef $(itp_table_SDC) -s '$(PNR_CMD)' -s '$(itp_table_ENV)'
$(PARTITION_VIEWS)/itp_table_SS.lib: $(PARTITION_VIEWS)/itp_table.lef
$(PARTITION_VIEWS)/itp_table.lef: $(BUILD)/itp_table/stamps/views.hash
	for corner in SS TT FF; do \
	  env $(itp_table_ENV) CORNER=$$corner $(PNR_CMD) flow/itp_table/views.tcl > $(BUILD)/itp_table/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(BUILD)/itp_table/logs/views_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/check_log.py $(BUILD)/itp_table/logs/views_$$corner.log || exit 1; \
	done
.PHONY: views-itp_table
views-itp_table: $(PARTITION_VIEWS)/itp_table.lef

# PICTURES AND OVERFLOW
# $(1) level, $(2) resolution of the layout picture in um a pixel
define picture_rule
$(BUILD)/$(1)/reports/place.png: $(BUILD)/$(1)/5_place.odb
	env $$($(1)_ENV) PICTURE_DEF=$(abspath $(BUILD)/$(1)/5_place.def) PICTURE_PNG=$(abspath $$@) PICTURE_RESOLUTION=$(2) \
	  $$(PICTURE_CMD) flow/picture.tcl > $(BUILD)/$(1)/logs/picture.log 2>&1 || (tail -20 $(BUILD)/$(1)/logs/picture.log; exit 1)
$(BUILD)/$(1)/reports/groute_overflow.txt: $(BUILD)/$(1)/6_global_route.odb
	$(PYTHON) flow/overflow.py $(BUILD)/$(1)/reports/groute_congestion.rpt $(BUILD)/$(1)/reports/groute_regions.txt > $$@
	cat $$@
$(BUILD)/$(1)/reports/groute_congestion.png: $(BUILD)/$(1)/6_global_route.odb
	$(PYTHON) flow/congestion_map.py $(BUILD)/$(1)/reports/groute_congestion.rpt $(BUILD)/$(1)/reports/groute_regions.txt \
	  $(BUILD)/$(1)/6_global_route.def $$@ 4
.PHONY: picture-$(1) overflow-$(1)
picture-$(1): $(BUILD)/$(1)/reports/place.png $(BUILD)/$(1)/reports/groute_congestion.png
overflow-$(1): $(BUILD)/$(1)/reports/groute_overflow.txt
endef

$(eval $(call picture_rule,itp_table,0.1))
$(eval $(call picture_rule,nikau_itp,0.25))

# The top's placement by cell class, committed for the run records.
CELL_LEF_OPTIONS = $$(sed -n 's/^CELL_LEFS = //p' $(TECH)/tech.mk | sed 's/\([^ ]*\)/--lef \1/g')
.PHONY: placement-picture-nikau_itp
placement-picture-nikau_itp: $(BUILD)/nikau_itp/eco/final.odb
	$(PYTHON_EXE) flow/placement_picture.py $(BUILD)/nikau_itp/eco/final.def runs/nikau_itp-placement.png \
	  $(CELL_LEF_OPTIONS) $(addprefix --lef ,$(nikau_itp_BOX_LEFS))

# PIN MAPS
# The pin positions that the chip team places against, from each level's
# hand-off DEF, committed under doc/.
.PHONY: pin-map
pin-map: $(BUILD)/nikau_itp/eco/final.odb $(BUILD)/itp_table/eco/final.odb
	$(PYTHON) scripts/pin_map.py $(BUILD)/nikau_itp/eco/final.def doc/pins_nikau_itp.csv --target pin-map
	$(PYTHON) scripts/pin_map.py $(BUILD)/itp_table/eco/final.def doc/pins_itp_table.csv --target pin-map

# INTEGRATION FIGURES
# The tables of doc/integration.rst that a build gives, written to
# doc/generated/ under the name of the run and the commit it was built from.
RUN ?= local
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
FIGURES_WORK ?= $(BUILD)/checks/integration_figures
.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_figures.py --build $(BUILD) --run $(RUN) --commit "$(RUN_COMMIT)" --tech-tcl $(TECH)/tech.tcl \
	  --sdc $(nikau_itp_SDC) --pnr "$(PNR_CMD)" --threads $(THREADS) --work $(FIGURES_WORK) --out doc/generated

# CONTINUOUS INTEGRATION
# The partition through global placement, held to its constraints, macros and
# supplies, then the stitched netlist proved against the RTL.
.PHONY: ci ci-flow ci-equivalence
ci:
	bash scripts/ci.sh

ci-flow: $(BUILD)/itp_table/4_global_place.odb
	$(PYTHON) flow/ci_checks.py $(BUILD)/itp_table floorplan pdn scan gplace
	$(MAKE) ci-equivalence

ci-equivalence: $(BUILD)/itp_table/equivalence/result.txt

$(BUILD)/itp_table/equivalence/result.txt: $(BUILD)/itp_table/4_global_place.odb
	$(EQUIVALENCE_JOB) --design itp_table --netlist $(BUILD)/itp_table/4_global_place.v --rtl-list $(itp_table_RTL) \
	  --stages $(BUILD)/itp_table/synth_stages --tech-tcl $(TECH)/tech.tcl --work $(BUILD)/itp_table/equivalence \
	  --clock core_clk --constant scan_en=0 --remove-port scan_out --threads $(THREADS) --wall 600 \
	  > $(BUILD)/itp_table/logs/equivalence.log 2>&1 || (tail -20 $(BUILD)/itp_table/logs/equivalence.log; exit 1)
	$(EQUIVALENCE_VERDICT) $(BUILD)/itp_table/logs/equivalence.log | tee $@

# PROPERTY PROOFS
# The refill victim's check of an empty register 2 is redundant in every
# state that reset reaches (control mutant 103 of the top's mutant run): a
# bank job under the table's merge grant, and a table job that proves that
# grant. The test runs each job on an RTL copy with one line changed, where
# it must fail.
PROOFS = $(BUILD)/proofs
.PHONY: prove-victim test-prove-victim
prove-victim:
	$(PYTHON) scripts/prove_victim.py bank --work $(PROOFS)/bank
	$(PYTHON) scripts/prove_victim.py table --work $(PROOFS)/table

test-prove-victim:
	$(PYTHON) scripts/prove_victim.py bank --work $(PROOFS)/bank_order --expect fail \
	  --substitute tests/cases/victim_proof/bank_order.txt
	$(PYTHON) scripts/prove_victim.py table --work $(PROOFS)/table_grant --expect fail \
	  --substitute tests/cases/victim_proof/table_grant.txt

include flow/backend.mk
include flow/signoff.mk
include flow/top_backend.mk
include flow/handoff.mk
include flow/spares_check.mk
include flow/spares_reference.mk
include flow/spares_slack.mk
include flow/spares_picture.mk
