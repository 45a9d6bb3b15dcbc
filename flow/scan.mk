# the placement stages run the stitcher, so their stamps follow it
$(P)/stamps/place: flow/scan_stitch.py
$(T)/stamps/detail_place: flow/scan_stitch.py

# scan shift on netlists written from the placed databases; point these at
# later databases of the same build to repeat it there
SCAN_PARTITION_ODB ?= $(P)/4_place.odb
SCAN_TOP_ODB ?= $(T)/5_detail_place.odb
SCAN_TOP_CHAINS ?= $(T)/scan_chains.json
SCAN_OUT := $(BUILD)/scan

scan-shift: $(SCAN_PARTITION_ODB) $(SCAN_TOP_ODB) $(SCAN_TOP_CHAINS) tests/scan/scan_shift.py tests/scan/scan_shift_tb.sv tests/scan/sram_stub.v
	$(call run,python3 tests/scan/scan_shift.py --out $(SCAN_OUT) \
	  --partition $(SCAN_PARTITION_ODB) --partition-chains $(P)/scan_chains.json \
	  --top $(SCAN_TOP_ODB) --top-chains $(SCAN_TOP_CHAINS),$(SCAN_OUT)/scan_shift.log)
	@cat $(SCAN_OUT)/summary.txt

.PHONY: scan-shift
