# PARTITION BACK END
# Clock tree, routing, fill, GDS and timing views of itp_table, from its
# placed database on. Each stage keeps the stamp scheme of the Makefile.

# At the trial global route a placement density of 0.62 left a third of the
# overflow that 0.57 did (runs/itp_table-route-1.rst).
itp_table_DENSITY = 0.62

# The tree meets the typical corner's clock slew limit of 60 ps at the slow
# corner and keeps the port registers within 30 ps of the mean arrival; the
# leaves that drive the input clock gates are sized for edges of at most
# 45 ps there. Hold keeps 10 ps for flat timing at the top, and 6 ps on port
# paths, which reads about 5.5 ps at sign-off. The ECO aims for 15 ps of
# setup, since the flow's slack reads a few ps below sign-off's on the port
# paths and above it on the outputs (runs/itp_table-margins-1.rst).
itp_table_BACKEND_ENV = $(itp_table_ENV) TOOLS_DIR=$(CURDIR)/tools CLOCK_SLEW=60 CLOCK_SKEW=30 HOLD_MARGIN=10 \
  PORT_HOLD_MARGIN=6 ECO_SETUP_MARGIN=15 INPUT_GATE_SLEW=45

# $(1) stage, $(2) the previous stage's database, $(3) this stage's database
define backend_rule
$(BUILD)/itp_table/stamps/$(1).hash: FORCE $(2)
	@$(STAMP) $$@ flow/itp_table/$(1).tcl flow/itp_table/session.tcl tools/clock_tree.tcl tools/routed_repair.tcl $$(wildcard flow/common/*.tcl) $(2) \
	  $(itp_table_SDC) -s '$$(PNR_CMD)' -s '$$(itp_table_BACKEND_ENV)'
$(3): $(BUILD)/itp_table/stamps/$(1).hash
	env $$(itp_table_BACKEND_ENV) $$(PNR_CMD) flow/itp_table/$(1).tcl > $(BUILD)/itp_table/logs/$(1).log 2>&1 || \
	  (tail -40 $(BUILD)/itp_table/logs/$(1).log; exit 1)
	$(PYTHON) flow/check_log.py $(BUILD)/itp_table/logs/$(1).log
.PHONY: $(1)-itp_table
$(1)-itp_table: $(3)
endef

$(eval $(call backend_rule,cts,$(BUILD)/itp_table/5_place.odb,$(BUILD)/itp_table/7_cts.odb))
$(eval $(call backend_rule,route,$(BUILD)/itp_table/7_cts.odb,$(BUILD)/itp_table/8_route.odb))
$(eval $(call backend_rule,finish,$(BUILD)/itp_table/8_route.odb,$(BUILD)/itp_table/final.odb))
$(BUILD)/itp_table/final.def $(BUILD)/itp_table/final.v $(BUILD)/itp_table/final.spef: $(BUILD)/itp_table/final.odb

# ECO ON THE ROUTED PARTITION
# A port buffer at each output that a flop drives straight, and a routed
# repair round for setup margin. Its outputs in eco/ are the partition's
# hand-off.
itp_table_HANDOFF = $(BUILD)/itp_table/eco
$(BUILD)/itp_table/stamps/eco.hash: FORCE $(BUILD)/itp_table/final.odb
	@$(STAMP) $@ flow/itp_table/eco.tcl flow/itp_table/session.tcl tools/routed_repair.tcl $(wildcard flow/common/*.tcl) \
	  $(BUILD)/itp_table/final.odb $(itp_table_SDC) -s '$(PNR_CMD)' -s '$(itp_table_BACKEND_ENV)'
$(itp_table_HANDOFF)/final.odb: $(BUILD)/itp_table/stamps/eco.hash
	env $(itp_table_BACKEND_ENV) $(PNR_CMD) flow/itp_table/eco.tcl > $(BUILD)/itp_table/logs/eco.log 2>&1 || \
	  (tail -40 $(BUILD)/itp_table/logs/eco.log; exit 1)
	$(PYTHON) flow/check_log.py $(BUILD)/itp_table/logs/eco.log
$(itp_table_HANDOFF)/final.def $(itp_table_HANDOFF)/final.v $(itp_table_HANDOFF)/final.spef: $(itp_table_HANDOFF)/final.odb
.PHONY: eco-itp_table
eco-itp_table: $(itp_table_HANDOFF)/final.odb

# GDS
$(BUILD)/itp_table/stamps/gds.hash: FORCE $(itp_table_HANDOFF)/final.odb
	@$(STAMP) $@ tools/gds.tcl $(itp_table_HANDOFF)/final.odb -s '$(PNR_CMD)' -s '$(itp_table_ENV)'
$(itp_table_HANDOFF)/final.gds: $(BUILD)/itp_table/stamps/gds.hash
	env $(itp_table_ENV) RESULTS=$(abspath $(itp_table_HANDOFF)) $(PNR_CMD) tools/gds.tcl > $(BUILD)/itp_table/logs/gds.log 2>&1 || \
	  (tail -20 $(BUILD)/itp_table/logs/gds.log; exit 1)
	$(PYTHON) flow/check_log.py $(BUILD)/itp_table/logs/gds.log
.PHONY: gds-itp_table
gds-itp_table: $(itp_table_HANDOFF)/final.gds

# VIEWS
# The Makefile's views rule writes the LEF and one Liberty file a corner,
# from the hand-off database.

# PICTURE
$(BUILD)/itp_table/reports/final.png: $(itp_table_HANDOFF)/final.odb
	env $(itp_table_ENV) PICTURE_DEF=$(abspath $(itp_table_HANDOFF)/final.def) PICTURE_PNG=$(abspath $@) \
	  PICTURE_RESOLUTION=0.1 $(PICTURE_CMD) flow/picture.tcl > $(BUILD)/itp_table/logs/final_picture.log 2>&1 || \
	  (tail -20 $(BUILD)/itp_table/logs/final_picture.log; exit 1)

# The small picture that the run records and the README show is committed.
.PHONY: layout-picture-itp_table
layout-picture-itp_table: $(itp_table_HANDOFF)/final.odb
	env $(itp_table_ENV) PICTURE_DEF=$(abspath $(itp_table_HANDOFF)/final.def) PICTURE_PNG=$(CURDIR)/runs/itp_table-layout.png \
	  PICTURE_RESOLUTION=0.3 $(PICTURE_CMD) flow/picture.tcl > $(BUILD)/itp_table/logs/layout_picture.log 2>&1 || \
	  (tail -20 $(BUILD)/itp_table/logs/layout_picture.log; exit 1)

# WHOLE PARTITION AND ITS SIGN-OFF
.PHONY: backend-itp_table signoff-itp_table
backend-itp_table: $(itp_table_HANDOFF)/final.gds $(PARTITION_VIEWS)/itp_table.lef $(BUILD)/itp_table/reports/final.png

signoff-itp_table: backend-itp_table
	signoff run signoff/itp_table.toml -j $(THREADS) --out $(BUILD)/signoff/itp_table
