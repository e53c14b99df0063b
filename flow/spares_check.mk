# SPARE CELLS
# Each level's spare groups in its final layout: counts, share of the level's
# own logic, reach from the rows, tie nets and scan connections. The listing
# of every spare gate and flop with its tie cells is the query that the spare
# record quotes.
SPARES = $(CHECKS)/spares
SPARE_LEF_OPTIONS = $(CELL_LEF_OPTIONS) $$(sed -n 's/^MEMORY_LEFS = //p' $(TECH)/tech.mk | sed 's/\([^ ]*\)/--lef \1/g')
.PHONY: check-spares-itp_table check-spares-nikau_itp test-check-spares test-check-spares-case
check-spares-itp_table:
	@mkdir -p $(SPARES)
	$(PYTHON) scripts/check_spares.py itp_table $(itp_table_HANDOFF)/final.def --synth $(BUILD)/itp_table/synth.v \
	  $(SPARE_LEF_OPTIONS) --list $(SPARES)/itp_table.csv

check-spares-nikau_itp:
	@mkdir -p $(SPARES)
	$(PYTHON) scripts/check_spares.py nikau_itp $(nikau_itp_HANDOFF)/final.def --synth $(BUILD)/nikau_itp/synth.v \
	  $(SPARE_LEF_OPTIONS) --lef $(PARTITION_VIEWS)/itp_table.lef --list $(SPARES)/nikau_itp.csv

# The hand-made case and both final DEFs must pass, and five damaged copies
# of each must fail: a tie cell removed, two inputs on one tie net, a group
# deleted, two spares in three deleted and a flop's clock pin cut.
test-check-spares-case:
	$(PYTHON) tests/check_spares_test.py tests/cases/spares/itp_table.def --synth tests/cases/spares/synth.v \
	  --lef tests/cases/spares/cells.lef --work $(SPARES)/test_case

test-check-spares: test-check-spares-case
	$(PYTHON) tests/check_spares_test.py $(itp_table_HANDOFF)/final.def --synth $(BUILD)/itp_table/synth.v \
	  $(SPARE_LEF_OPTIONS) --work $(SPARES)/test_itp_table
	$(PYTHON) tests/check_spares_test.py $(nikau_itp_HANDOFF)/final.def --synth $(BUILD)/nikau_itp/synth.v \
	  $(SPARE_LEF_OPTIONS) --lef $(PARTITION_VIEWS)/itp_table.lef --work $(SPARES)/test_nikau_itp
