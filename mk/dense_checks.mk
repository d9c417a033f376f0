# Own checks of liq_dense on its placed and final DEFs, with its layout settings and its own floorplan bounds

DENSE_BOUNDS := dense/floorplan_bounds.tcl

dense-placed-check:
	$(DENSE_FLOW_MAKE) placed-check PLACED_DEF=$(DENSE_FLOW)/8_detail_place.def \
	  PLACED_REPORT=$(DENSE_FLOW)/reports/placed_check.txt CHECK_EXTRA_SETTINGS=$(DENSE_SETTINGS)

dense-floorplan-check:
	$(DENSE_FLOW_MAKE) floorplan-check PLACED_DEF=$(DENSE_FLOW)/8_detail_place.def CHECK_REPORTS=$(DENSE_FLOW)/reports \
	  CHECK_EXTRA_SETTINGS=$(DENSE_SETTINGS) CHECK_BOUNDS=$(DENSE_BOUNDS)

dense-flow-check: dense-floorplan-check
	$(DENSE_FLOW_MAKE) vt-mix PLACED_DEF=$(DENSE_FLOW)/final.def CHECK_REPORTS=$(DENSE_FLOW)/reports

.PHONY: dense-placed-check dense-floorplan-check dense-flow-check
