# WHOLE SIGN-OFF
# Every level is built to GDS and its hand-off views, judged by the sign-off
# command, partition first, and then held to the project's own checks. Each
# step runs even when an earlier one failed, so that one run lists every
# miss, and the target fails at the end if any step failed. A level passes
# only on SIGNOFF PASS: OPEN, which leaves pending rows, is a miss here.

CHECKS = $(BUILD)/checks
SIGNOFF_LEVELS = itp_table nikau_itp
SIGNOFF_BUILDS = backend-itp_table backend-nikau_itp handoff-files
OWN_CHECKS = scan-itp_table scan-nikau_itp unknowns flat-timing port-budgets ir-split floorplan-itp_table \
  floorplan-nikau_itp outline-itp_table outline-nikau_itp withdrawn slvt views victim-proof spares-itp_table \
  spares-nikau_itp spare-reference

.PHONY: signoff
signoff:
	@failed=""; \
	for step in $(SIGNOFF_BUILDS) $(addprefix verdict-,$(SIGNOFF_LEVELS)) \
	  $(addprefix check-,$(OWN_CHECKS)); do \
	  echo "== $$step"; \
	  $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every level and check passed"

# SIGN-OFF OF EACH LEVEL
# SIGNOFF_FLAGS=--release makes the same runs the release runs.
SIGNOFF_FLAGS ?=
define verdict_rule
.PHONY: verdict-$(1)
verdict-$(1):
	@mkdir -p $(BUILD)/logs
	signoff run signoff/$(1).toml $(SIGNOFF_FLAGS) -j $(THREADS) --out $(BUILD)/signoff/$(1) > $(BUILD)/logs/signoff_$(1).log 2>&1; \
	  tail -n 1 $(BUILD)/logs/signoff_$(1).log; \
	  tail -n 1 $(BUILD)/logs/signoff_$(1).log | grep -q '^SIGNOFF PASS '
endef
$(foreach level,$(SIGNOFF_LEVELS),$(eval $(call verdict_rule,$(level))))

# SCAN SHIFT
.PHONY: check-scan-itp_table check-scan-nikau_itp
check-scan-itp_table:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py itp_table $(itp_table_HANDOFF)/final.v \
	  --models tb/models/fakeram7_128x64.sv --work $(CHECKS)/scan_itp_table --simulator "$(GATE_SIM_CMD)"

check-scan-nikau_itp:
	THREADS=$(THREADS) $(PYTHON) scripts/scan_shift.py nikau_itp $(nikau_itp_HANDOFF)/final.v $(itp_table_HANDOFF)/final.v \
	  --models tb/models/fakeram7_128x64.sv --work $(CHECKS)/scan_nikau_itp --simulator "$(GATE_SIM_CMD)"

# UNKNOWN CONTROL OUTPUTS
.PHONY: check-unknowns
check-unknowns:
	THREADS=$(THREADS) $(PYTHON) scripts/check_unknowns.py --simulator "$(SIM_CMD)" --log $(CHECKS)/unknowns/simulation.log

# FLAT TIMING
# A fifth session leaves scan_en free in shift mode and holds the top to the
# partition's sign-off budget for it, which the script reads from the
# partition's SDC.
.PHONY: check-flat-timing test-flat-timing-scan-en
FLAT_TIMING_ARGS = $(nikau_itp_HANDOFF)/final.v $(itp_table_HANDOFF)/final.v --top-spef $(nikau_itp_HANDOFF)/final.spef \
  --partition-spef $(itp_table_HANDOFF)/final.spef --sdc $(nikau_itp_SDC) --tech-tcl $(TECH)/tech.tcl \
  --pnr "$(PNR_CMD)" --threads $(THREADS)
check-flat-timing:
	$(PYTHON) scripts/flat_timing.py $(FLAT_TIMING_ARGS) --partition-sdc $(itp_table_SDC) --work $(CHECKS)/flat_timing

# The scan_en session alone on the partition's SDC, which must pass, and on
# copies of it with release 1.2's 600 ps budget and with no budget, which
# must fail.
test-flat-timing-scan-en:
	$(PYTHON) tests/flat_timing_scan_en_test.py $(FLAT_TIMING_ARGS) --partition-sdc $(itp_table_SDC) \
	  --work $(CHECKS)/flat_timing_scan_en_test

# PORT ARRIVALS
# What the top delivers at each partition input, against the partition's
# clock reference (doc/plan.rst, Partition input budgets). Its table goes to
# doc/generated/ under the name of the run and the commit built. The check
# holds every timed pin to the partition's minimum input delays. The test
# reads the raw files again and fails on four bad copies of them, and on a
# copy of the partition's SDC whose lookup-history budget the top does not
# deliver.
.PHONY: port-arrivals check-port-budgets test-port-arrivals
PORT_ARRIVALS_ARGS = $(nikau_itp_HANDOFF)/final.v $(itp_table_HANDOFF)/final.v --top-spef $(nikau_itp_HANDOFF)/final.spef \
  --partition-spef $(itp_table_HANDOFF)/final.spef --sdc $(nikau_itp_SDC) --tech-tcl $(TECH)/tech.tcl
port-arrivals:
	$(PYTHON) scripts/port_arrivals.py $(PORT_ARRIVALS_ARGS) --pnr "$(PNR_CMD)" --threads $(THREADS) \
	  --work $(CHECKS)/port_arrivals --out doc/generated/port_arrivals.rst --run $(RUN) --commit "$(RUN_COMMIT)"

check-port-budgets:
	$(PYTHON) scripts/port_arrivals.py $(PORT_ARRIVALS_ARGS) --pnr "$(PNR_CMD)" --threads $(THREADS) \
	  --work $(CHECKS)/port_budgets --budgets $(itp_table_SDC)

# The partition's delay cells, on port paths by interface group and inside.
.PHONY: port-delay-cells
port-delay-cells:
	$(PYTHON) scripts/port_delay_cells.py $(itp_table_HANDOFF)/final.v

test-port-arrivals:
	$(PYTHON) tests/port_arrivals_test.py $(PORT_ARRIVALS_ARGS) --budgets $(itp_table_SDC) --raw $(CHECKS)/port_arrivals \
	  --work $(CHECKS)/port_arrivals_test

# STATIC DROP SHARES
.PHONY: check-ir-split
check-ir-split:
	$(PYTHON) scripts/check_ir_split.py --partition $(BUILD)/signoff/itp_table/report.json \
	  --top $(BUILD)/signoff/nikau_itp/report.json

# FLOORPLAN, WITHDRAWN MACRO AND SLVT
.PHONY: check-floorplan-itp_table check-floorplan-nikau_itp check-withdrawn check-slvt
check-floorplan-itp_table:
	$(PYTHON) scripts/check_floorplan.py itp_table $(itp_table_HANDOFF)/final.def --synth $(BUILD)/itp_table/synth.v --legal

# The utilization item on copies of the partition's DEF whose core is one row
# pair short or two pairs tall, each of which must fail.
.PHONY: test-check-floorplan
test-check-floorplan:
	$(PYTHON) tests/check_floorplan_test.py $(itp_table_HANDOFF)/final.def --synth $(BUILD)/itp_table/synth.v \
	  --work $(BUILD)/checks/floorplan_test

check-floorplan-nikau_itp:
	$(PYTHON) scripts/check_floorplan.py nikau_itp $(nikau_itp_HANDOFF)/final.def --synth $(BUILD)/nikau_itp/synth.v \
	  --lef $(PARTITION_VIEWS)/itp_table.lef --legal

# Nothing of a level's GDS may reach past its die.
.PHONY: check-outline-itp_table check-outline-nikau_itp
check-outline-itp_table:
	$(PYTHON_EXE) scripts/check_outline.py itp_table $(HANDOFF)/itp_table/itp_table.gds $(itp_table_HANDOFF)/final.def

check-outline-nikau_itp:
	$(PYTHON_EXE) scripts/check_outline.py nikau_itp $(HANDOFF)/nikau_itp/nikau_itp.gds $(nikau_itp_HANDOFF)/final.def

check-withdrawn:
	$(PYTHON) scripts/check_withdrawn.py --reader "$(PNR_CMD)" $(BUILD)/itp_table $(BUILD)/nikau_itp

check-slvt:
	$(PYTHON) scripts/check_slvt.py $(itp_table_HANDOFF)/final.v $(nikau_itp_HANDOFF)/final.v

# PROPERTY PROOF OF THE REFILL VICTIM
.PHONY: check-victim-proof
check-victim-proof: prove-victim
