# SETUP SLACK BY PIPELINE EDGE AND AROUND SPARE GROUPS
# A layout without spares can be timed around centres given in
# SPARE_CENTRES_<level> as "name x y" triples in um.
.PHONY: edge-slack-itp_table edge-slack-nikau_itp
EDGE_SLACK_ROOT ?= $(BUILD)
SPARE_RADIUS ?= 25
SPARE_CENTRES_itp_table ?=
SPARE_CENTRES_nikau_itp ?=
EDGE_SLACK_INPUTS_itp_table = $(BUILD)/itp_table/eco/final.odb $(BUILD)/itp_table/eco/final.spef $(itp_table_SDC)
EDGE_SLACK_INPUTS_nikau_itp = $(BUILD)/nikau_itp/eco/final.odb $(BUILD)/nikau_itp/eco/final.spef $(nikau_itp_SDC) \
  $(nikau_itp_BOX_LIBS)

define edge_slack_rule
edge-slack-$(1):
	@for file in $$(EDGE_SLACK_INPUTS_$(1)) $(TECH)/tech.tcl; do \
	  test -f $$$$file || { echo "edge-slack-$(1): $$$$file is missing"; exit 1; }; \
	done
	@mkdir -p $(EDGE_SLACK_ROOT)/$(1)/reports $(EDGE_SLACK_ROOT)/$(1)/logs
	env $$($(1)_ENV) CORNER=SS SDC_MODE=func SPARE_RADIUS=$(SPARE_RADIUS) SPARE_CENTRES="$$(SPARE_CENTRES_$(1))" \
	  EDGE_SLACK_RAW=$(abspath $(EDGE_SLACK_ROOT)/$(1)/reports/edge_slack.raw) \
	  $$(PNR_CMD) flow/signoff/edge_slack.tcl > $(EDGE_SLACK_ROOT)/$(1)/logs/edge_slack.log 2>&1 || \
	  (tail -20 $(EDGE_SLACK_ROOT)/$(1)/logs/edge_slack.log; exit 1)
	$(PYTHON) flow/check_log.py $(EDGE_SLACK_ROOT)/$(1)/logs/edge_slack.log
	$(PYTHON) scripts/edge_slack.py $(EDGE_SLACK_ROOT)/$(1)/reports/edge_slack.raw --edges flow/signoff/pipeline_edges.txt \
	  --out $(EDGE_SLACK_ROOT)/$(1)/reports/edge_slack.txt
endef
$(eval $(call edge_slack_rule,itp_table))
$(eval $(call edge_slack_rule,nikau_itp))
