# capacitance of the decap cells from the kit's own netlist
BUILD ?= build/skylark_iqc
DECAP_WORK = $(BUILD)/decap_cap

.PHONY: decap-cap decap-cap-fails

decap-cap:
	python3 scripts/decap_cap.py --work $(DECAP_WORK) sg13g2_decap_4 sg13g2_decap_8

# a cell that the kit does not have
decap-cap-fails:
	@mkdir -p $(DECAP_WORK)
	@if python3 scripts/decap_cap.py --work $(DECAP_WORK) sg13g2_decap_3 > $(DECAP_WORK)/missing_case.log 2>&1; then \
		echo "decap capacitance passed a cell that the kit lacks"; exit 1; \
	fi
	@grep "^FAIL sg13g2_decap_3: not in " $(DECAP_WORK)/missing_case.log
