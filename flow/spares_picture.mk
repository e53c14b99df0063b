# SPARE CELL PICTURES
# Each level's final placement with its spare gates, flops and tie cells
# enlarged over the other cells, and every group named.
.PHONY: spare-pictures
spare-pictures:
	$(PYTHON_EXE) flow/spare_picture.py itp_table $(BUILD)/itp_table/eco/final.def runs/spares-itp_table.png \
	  $(SPARE_LEF_OPTIONS) --pixels 1600
	$(PYTHON_EXE) flow/spare_picture.py nikau_itp $(BUILD)/nikau_itp/eco/final.def runs/spares-nikau_itp.png \
	  $(SPARE_LEF_OPTIONS) --lef $(PARTITION_VIEWS)/itp_table.lef --pixels 1000
