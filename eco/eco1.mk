# ECO 1: PER-TABLE DISABLE ON THE ROUTED TOP
# Release 1.3's sources and layout stay as they are. The change is a patch
# that is applied to a copy of the project, whose RTL is synthesized with
# release 1.3's script. Its changed and new register cones are then taken
# into release 1.3's routed top by the stages below, each with its own
# database, and the copy is where the ECO's sign-off runs.

ECO1 = $(BUILD)/nikau_itp_eco1
ECO1_TREE = $(ECO1)/tree
ECO1_START = $(BUILD)/nikau_itp/eco/final.odb
ECO1_ENV = $(nikau_itp_BACKEND_ENV) ECO_SETUP_MARGIN=15 RESULTS=$(abspath $(ECO1)) REPORTS=$(abspath $(ECO1)/reports) ECO_DIR=$(CURDIR)/eco \
  START_DB=$(abspath $(ECO1_START)) CONES_TCL=$(abspath $(ECO1)/cones.tcl)

# PATCHED COPY
# Every file that git tracks, then the patch. The copy's build folder is
# this one, so that paths under build/ read the same from either root.
.PHONY: eco1-tree
eco1-tree:
	@rm -rf $(ECO1)/tree.new && mkdir -p $(ECO1)/tree.new $(ECO1_TREE) $(ECO1)/stamps $(ECO1)/logs $(ECO1)/reports
	git ls-files -z | xargs -0 cp -P --parents -t $(ECO1)/tree.new
	patch -s -p1 -d $(ECO1)/tree.new < eco/eco1.patch
	rsync -rlc --delete --exclude /build $(ECO1)/tree.new/ $(ECO1_TREE)/
	ln -sfn ../.. $(ECO1_TREE)/build
	rm -rf $(ECO1)/tree.new

# SYNTHESIS OF THE PATCHED RTL
$(ECO1)/stamps/synth.hash: FORCE eco1-tree $(TECH_FILES) $(BOX_FILES_nikau_itp)
	@cd $(ECO1_TREE) && $(STAMP) $(abspath $@) $(CURDIR)/tools/synth.tcl $(abspath $(TECH_FILES)) constraints/nikau_itp.sdc \
	  $(abspath $(BOX_FILES_nikau_itp)) -f rtl/nikau_itp.f -s '$(SYNTH_CMD)' -s '$(nikau_itp_ENV)'
$(ECO1)/synth.v: $(ECO1)/stamps/synth.hash
	cd $(ECO1_TREE) && env $(nikau_itp_ENV) RESULTS=$(abspath $(ECO1)) REPORTS=$(abspath $(ECO1)/reports) \
	  RTL_LIST=rtl/nikau_itp.f SDC_FILE=constraints/nikau_itp.sdc $(SYNTH_CMD) > $(abspath $(ECO1))/logs/synth.log 2>&1 || \
	  (tail -30 $(ECO1)/logs/synth.log; exit 1)
	$(PYTHON) flow/report_cells.py $(ECO1)/reports/synth_cells.txt > $(ECO1)/reports/synth_summary.txt
	cat $(ECO1)/reports/synth_summary.txt

# CONES OF THE CHANGE
# The old netlist is the routed top's own, so that every old net that the
# change reads is one that the database holds.
ECO1_LIBERTY = $$(sed -n 's/^LIBS_SS = //p' $(TECH)/tech.mk | sed 's/\([^ ]*\)/--liberty \1/g')
ECO1_LEFS = $$(sed -n 's/^CELL_LEFS = //p' $(TECH)/tech.mk | sed 's/\([^ ]*\)/--lef \1/g') --lef $(PARTITION_VIEWS)/itp_table.lef
$(ECO1)/stamps/cones.hash: FORCE $(ECO1)/synth.v $(BUILD)/nikau_itp/eco/final.odb
	@$(STAMP) $@ eco/cones.py scripts/netlist.py $(ECO1)/synth.v $(BUILD)/nikau_itp/eco/final.v $(TECH_FILES)
$(ECO1)/cones.tcl: $(ECO1)/stamps/cones.hash
	$(PYTHON) eco/cones.py $(BUILD)/nikau_itp/eco/final.v $(ECO1)/synth.v $(ECO1_LEFS) $(ECO1_LIBERTY) \
	  --inserted scan_out --out $(ECO1)/cones.json --tcl $@ | tee $(ECO1)/reports/cones.txt

# STAGES ON THE ROUTED TOP
# $(1) stage, $(2) the previous stage's result, $(3) this stage's database
define eco1_stage_rule
$(ECO1)/stamps/$(1).hash: FORCE $(2)
	@$(STAMP) $$@ eco/$(1).tcl eco/session.tcl flow/nikau_itp/session.tcl tools/top_timing.tcl tools/routed_repair.tcl \
	  $$(wildcard flow/common/*.tcl) $(2) $(nikau_itp_VIEWS) $(nikau_itp_SDC) -s '$$(PNR_CMD)' -s '$$(ECO1_ENV)'
$(3): $(ECO1)/stamps/$(1).hash
	env $$(ECO1_ENV) $$(PNR_CMD) eco/$(1).tcl > $(ECO1)/logs/$(1).log 2>&1 || (tail -40 $(ECO1)/logs/$(1).log; exit 1)
	$(PYTHON) flow/check_log.py $(ECO1)/logs/$(1).log
.PHONY: eco1-$(1)
eco1-$(1): $(3)
endef
$(eval $(call eco1_stage_rule,import,$(ECO1)/cones.tcl $(ECO1_START),$(ECO1)/1_import.odb))
$(eval $(call eco1_stage_rule,place,$(ECO1)/1_import.odb,$(ECO1)/2_place.odb))
$(eval $(call eco1_stage_rule,route,$(ECO1)/2_place.odb,$(ECO1)/3_route.odb))
$(eval $(call eco1_stage_rule,repair,$(ECO1)/3_route.odb,$(ECO1)/4_repair.odb))
$(eval $(call eco1_stage_rule,finish,$(ECO1)/4_repair.odb,$(ECO1)/eco/final.odb))
$(ECO1)/eco/final.def $(ECO1)/eco/final.v $(ECO1)/eco/final.spef: $(ECO1)/eco/final.odb
$(eval $(call top_gds_rule,$(ECO1)/eco))

.PHONY: backend-nikau_itp_eco1
backend-nikau_itp_eco1: $(ECO1)/eco/final.gds

# FROZEN LIST
# The names that the ECO's [frozen] table lets differ from its start, from
# the lists that its stages keep; committed under eco/.
.PHONY: eco1-frozen
eco1-frozen: $(ECO1)/eco/final.odb
	$(PYTHON) eco/frozen_list.py $(ECO1) --start build/nikau_itp/eco/final.def --out eco/nikau_itp_eco1_frozen.toml

# VIEWS
# One corner a session, each with the partition's view of that corner, as
# for release 1.3's top.
ECO1_VIEW_DIR = $(ECO1)/views
$(ECO1)/stamps/views.hash: FORCE $(ECO1)/eco/final.odb $(nikau_itp_VIEWS) $(PARTITION_VIEWS)/itp_table_TT.lib
	@$(STAMP) $@ flow/nikau_itp/views.tcl flow/common/libraries.tcl flow/common/timing.tcl $(ECO1)/eco/final.odb \
	  $(ECO1)/eco/final.spef $(nikau_itp_VIEWS) $(PARTITION_VIEWS)/itp_table_TT.lib $(nikau_itp_SDC) -s '$(PNR_CMD)' -s '$(ECO1_ENV)'
$(ECO1_VIEW_DIR)/nikau_itp_SS.lib $(ECO1_VIEW_DIR)/nikau_itp_TT.lib $(ECO1_VIEW_DIR)/nikau_itp_FF.lib: $(ECO1_VIEW_DIR)/nikau_itp.lef
$(ECO1_VIEW_DIR)/nikau_itp.lef: $(ECO1)/stamps/views.hash
	for corner in $(HANDOFF_CORNERS); do \
	  env $(ECO1_ENV) CORNER=$$corner BOX_LIBS="$(subst CORNER,$$corner,$(nikau_itp_CORNER_LIBS))" \
	    $(PNR_CMD) flow/nikau_itp/views.tcl > $(ECO1)/logs/views_$$corner.log 2>&1 || \
	    { tail -20 $(ECO1)/logs/views_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/check_log.py $(ECO1)/logs/views_$$corner.log || exit 1; \
	done

# HAND-OFF
# The ECO'd top's views go to a folder of their own, under the top's name.
ECO1_HANDOFF = $(HANDOFF)/eco1/nikau_itp
$(ECO1)/stamps/handoff_spef.hash: FORCE $(ECO1)/eco/final.odb
	@$(STAMP) $@ flow/handoff/spef.tcl flow/common/libraries.tcl $(ECO1)/eco/final.odb -s '$(PNR_CMD)' -s '$(ECO1_ENV)'
$(ECO1_HANDOFF)/nikau_itp_FF.spef: $(ECO1_HANDOFF)/nikau_itp_SS.spef
$(ECO1_HANDOFF)/nikau_itp_SS.spef: $(ECO1)/stamps/handoff_spef.hash
	@mkdir -p $(ECO1_HANDOFF)
	for corner in SS FF; do \
	  env $(ECO1_ENV) CORNER=$$corner BOX_LIBS="$(subst CORNER,$$corner,$(nikau_itp_CORNER_LIBS))" \
	    HANDOFF_DIR=$(abspath $(ECO1_HANDOFF)) $(PNR_CMD) flow/handoff/spef.tcl > $(ECO1)/logs/handoff_spef_$$corner.log 2>&1 || \
	    { tail -20 $(ECO1)/logs/handoff_spef_$$corner.log; exit 1; }; \
	  $(PYTHON) flow/check_log.py $(ECO1)/logs/handoff_spef_$$corner.log || exit 1; \
	done
$(ECO1)/stamps/handoff_sdc.hash: FORCE $(ECO1)/eco/final.odb
	@$(STAMP) $@ flow/handoff/mode_sdc.tcl flow/common/libraries.tcl $(ECO1)/eco/final.odb $(ECO1)/eco/final.spef \
	  $(BOX_FILES_nikau_itp) $(nikau_itp_SDC) -s '$(PNR_CMD)' -s '$(ECO1_ENV)'
$(ECO1_HANDOFF)/nikau_itp_shift.sdc: $(ECO1_HANDOFF)/nikau_itp_func.sdc
$(ECO1_HANDOFF)/nikau_itp_func.sdc: $(ECO1)/stamps/handoff_sdc.hash
	@mkdir -p $(ECO1_HANDOFF)
	for mode in $(HANDOFF_MODES); do \
	  env $(ECO1_ENV) SDC_MODE=$$mode HANDOFF_DIR=$(abspath $(ECO1_HANDOFF)) $(PNR_CMD) flow/handoff/mode_sdc.tcl \
	    > $(ECO1)/logs/handoff_sdc_$$mode.log 2>&1 || { tail -20 $(ECO1)/logs/handoff_sdc_$$mode.log; exit 1; }; \
	  $(PYTHON) flow/check_log.py $(ECO1)/logs/handoff_sdc_$$mode.log || exit 1; \
	done
$(ECO1_HANDOFF)/nikau_itp.gds: $(ECO1)/eco/final.gds
	@mkdir -p $(ECO1_HANDOFF)
	cp $< $@
$(ECO1_HANDOFF)/nikau_itp.v: $(ECO1)/eco/final.v
	@mkdir -p $(ECO1_HANDOFF)
	cp $< $@
$(ECO1_HANDOFF)/nikau_itp.lef: $(ECO1_VIEW_DIR)/nikau_itp.lef
	@mkdir -p $(ECO1_HANDOFF)
	{ echo '# Generated by make handoff from the routed nikau_itp of ECO 1, and committed by make eco1-views-commit.'; \
	  sed '1{/generated-by/d}' $<; } > $@
$(ECO1_HANDOFF)/nikau_itp_%.lib: $(ECO1_VIEW_DIR)/nikau_itp_%.lib
	@mkdir -p $(ECO1_HANDOFF)
	{ echo '/* Generated by make handoff from the routed nikau_itp of ECO 1, and committed by make eco1-views-commit. */'; \
	  sed '1{/generated-by/d}' $<; } > $@
ECO1_HANDOFF_FILES = $(ECO1_HANDOFF)/nikau_itp.gds $(ECO1_HANDOFF)/nikau_itp.lef \
  $(foreach corner,$(HANDOFF_CORNERS),$(ECO1_HANDOFF)/nikau_itp_$(corner).lib) $(ECO1_HANDOFF)/nikau_itp.v \
  $(ECO1_HANDOFF)/nikau_itp_SS.spef $(ECO1_HANDOFF)/nikau_itp_FF.spef \
  $(foreach mode,$(HANDOFF_MODES),$(ECO1_HANDOFF)/nikau_itp_$(mode).sdc)
$(ECO1_HANDOFF)/files.txt: $(ECO1_HANDOFF_FILES) flow/file_list.py
	$(PYTHON) flow/file_list.py $(ECO1_HANDOFF)

.PHONY: handoff-eco1 check-views-eco1 eco1-views-commit
handoff-eco1: $(ECO1_HANDOFF)/files.txt

check-views-eco1: handoff-eco1
	$(PYTHON) scripts/check_views.py --reader "$(PNR_CMD)" --tech-tcl $(TECH)/tech.tcl --macro fakeram7_128x64 \
	  --work $(BUILD)/checks/views_eco1 $(HANDOFF)/itp_table $(ECO1_HANDOFF)

eco1-views-commit: handoff-eco1
	mkdir -p eco/views && cp $(ECO1_HANDOFF)/nikau_itp.lef $(ECO1_HANDOFF)/nikau_itp_*.lib eco/views/

# SIGN-OFF OF THE ECO
# The command runs in the patched copy, whose design file and bench are the
# patched ones.
.PHONY: verdict-nikau_itp_eco1
verdict-nikau_itp_eco1: eco1-tree
	@mkdir -p $(BUILD)/logs
	cd $(ECO1_TREE) && signoff run signoff/nikau_itp_eco1.toml $(SIGNOFF_FLAGS) -j $(THREADS) \
	  --out build/signoff/nikau_itp_eco1 > $(abspath $(BUILD))/logs/signoff_nikau_itp_eco1.log 2>&1; \
	  tail -n 1 $(abspath $(BUILD))/logs/signoff_nikau_itp_eco1.log; \
	  tail -n 1 $(abspath $(BUILD))/logs/signoff_nikau_itp_eco1.log | grep -q '^SIGNOFF PASS '

# OWN CHECKS ON THE ECO'D TOP
.PHONY: check-scan-eco1 check-flat-timing-eco1 check-port-budgets-eco1 check-ir-split-eco1 check-outline-eco1 \
  check-slvt-eco1 check-unknowns-eco1 check-withdrawn-eco1
check-scan-eco1:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py nikau_itp $(ECO1)/eco/final.v $(itp_table_HANDOFF)/final.v \
	  --models tb/models/fakeram7_128x64.sv --work $(CHECKS)/scan_eco1 --simulator "$(GATE_SIM_CMD)"

ECO1_FLAT_ARGS = $(ECO1)/eco/final.v $(itp_table_HANDOFF)/final.v --top-spef $(ECO1)/eco/final.spef \
  --partition-spef $(itp_table_HANDOFF)/final.spef --sdc $(nikau_itp_SDC) --tech-tcl $(TECH)/tech.tcl
check-flat-timing-eco1:
	$(PYTHON) scripts/flat_timing.py $(ECO1_FLAT_ARGS) --pnr "$(PNR_CMD)" --threads $(THREADS) \
	  --partition-sdc $(itp_table_SDC) --work $(CHECKS)/flat_timing_eco1

check-port-budgets-eco1:
	$(PYTHON) scripts/port_arrivals.py $(ECO1_FLAT_ARGS) --pnr "$(PNR_CMD)" --threads $(THREADS) \
	  --work $(CHECKS)/port_budgets_eco1 --budgets $(itp_table_SDC)

check-ir-split-eco1:
	$(PYTHON) scripts/check_ir_split.py --partition $(BUILD)/signoff/itp_table/report.json \
	  --top $(BUILD)/signoff/nikau_itp_eco1/report.json

check-outline-eco1:
	$(PYTHON_EXE) scripts/check_outline.py nikau_itp $(ECO1_HANDOFF)/nikau_itp.gds $(ECO1)/eco/final.def

check-slvt-eco1:
	$(PYTHON) scripts/check_slvt.py $(itp_table_HANDOFF)/final.v $(ECO1)/eco/final.v

check-withdrawn-eco1:
	$(PYTHON) scripts/check_withdrawn.py --reader "$(PNR_CMD)" --skip tree $(BUILD)/itp_table $(ECO1)

# The four-state run of the patched RTL, in the patched copy.
check-unknowns-eco1: eco1-tree
	cd $(ECO1_TREE) && THREADS=$(THREADS) $(PYTHON) scripts/check_unknowns.py --simulator "$(SIM_CMD)" \
	  --log $(abspath $(CHECKS))/unknowns_eco1/simulation.log

ECO1_OWN_CHECKS = scan-eco1 flat-timing-eco1 port-budgets-eco1 ir-split-eco1 outline-eco1 slvt-eco1 withdrawn-eco1 \
  unknowns-eco1 views-eco1

# The partition is signed off in the patched copy as well, under a folder
# of its own, since the levels check compares the RTL files of the run.
.PHONY: verdict-itp_table_eco1
verdict-itp_table_eco1: eco1-tree
	@mkdir -p $(BUILD)/logs
	cd $(ECO1_TREE) && signoff run signoff/itp_table.toml $(SIGNOFF_FLAGS) -j $(THREADS) \
	  --out build/signoff/itp_table_eco1 > $(abspath $(BUILD))/logs/signoff_itp_table_eco1.log 2>&1; \
	  tail -n 1 $(abspath $(BUILD))/logs/signoff_itp_table_eco1.log; \
	  tail -n 1 $(abspath $(BUILD))/logs/signoff_itp_table_eco1.log | grep -q '^SIGNOFF PASS '

# MAKE SIGNOFF
ECO_BUILDS += backend-nikau_itp_eco1 handoff-eco1
ECO_LEVELS += itp_table_eco1 nikau_itp_eco1
ECO_OWN_CHECKS += $(ECO1_OWN_CHECKS)

# make handoff builds release 1.4's hand-off beside release 1.3's.
handoff: handoff-eco1

# PICTURES
# The change on the whole top and on its main region, for the run record.
.PHONY: eco1-pictures
eco1-pictures: $(ECO1)/eco/final.odb
	$(PYTHON_EXE) eco/picture.py $(ECO1)/eco/final.def $(ECO1) runs/nikau_itp-eco1-cells.png $(CELL_LEF_OPTIONS) \
	  $(addprefix --lef ,$(nikau_itp_BOX_LEFS)) --pixels 900
	$(PYTHON_EXE) eco/picture.py $(ECO1)/eco/final.def $(ECO1) runs/nikau_itp-eco1-region.png $(CELL_LEF_OPTIONS) \
	  $(addprefix --lef ,$(nikau_itp_BOX_LEFS)) --pixels 800 --area 130 40 220 130

# MUTANTS IN THE CHANGED MODULES
# The sign-off's draw over the whole design drew none of the new lines, so a
# second draw keeps every unchanged module free of mutants.
.PHONY: eco1-mutants-focus
eco1-mutants-focus: eco1-tree
	cd $(ECO1_TREE) && signoff run eco/mutants_focus.toml --only mutants -j $(THREADS) --out build/signoff/nikau_itp_eco1_focus
