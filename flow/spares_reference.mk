# SPARES FOR THE REFERENCE CHANGE
# The reference change is mapped onto the top's spare gate types and given the
# spare groups within 50 um of each of its sites. The test passes on a top
# with enough spares and must fail on a copy whose retire group is too small.
SPARE_REFERENCE_ARGS = --liberty $$(sed -n 's/^LIBS_SS = //p' $(TECH)/tech.mk) \
  --reference runs/spares/reference_change.json --reach 50

.PHONY: check-spare-reference test-spare-reference
check-spare-reference:
	@mkdir -p $(BUILD)/nikau_itp/reports
	$(PYTHON) scripts/spare_reference.py $(BUILD)/nikau_itp/eco/final.def $(SPARE_REFERENCE_ARGS) \
	  --out $(BUILD)/nikau_itp/reports/spare_reference.rst --work $(BUILD)/checks/spare_reference

test-spare-reference:
	@mkdir -p $(BUILD)/checks
	$(PYTHON) scripts/spare_reference.py tests/cases/spare_reference/enough.def $(SPARE_REFERENCE_ARGS) \
	  --work $(BUILD)/checks/spare_reference_enough
	@if $(PYTHON) scripts/spare_reference.py tests/cases/spare_reference/short.def $(SPARE_REFERENCE_ARGS) \
	  --work $(BUILD)/checks/spare_reference_short > $(BUILD)/checks/spare_reference_short.log; then \
	  cat $(BUILD)/checks/spare_reference_short.log; echo "test-spare-reference: short.def passed"; exit 1; fi; \
	  cat $(BUILD)/checks/spare_reference_short.log; \
	  grep -q '^spare_reference: FAIL: [0-9]* spare cells short' $(BUILD)/checks/spare_reference_short.log
