# Release 1.1: the supply grid's vias and M6 straps redrawn on the routed
# release 1.0 database, with the signal nets near the new shapes routed again.
# No cell is added, removed, resized or moved.
ECO_BUILD ?= build/eco
ECO_START = $(FLOW_BUILD)/8_final.odb

# the layers whose shapes the ECO redraws or routes again, against which the
# abstract of release 1.0 may differ
GRID_HANDOFF_CHANGED = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: grid-eco picture-eco picture-grid eco-drc-draws eco-drc-markers

grid-eco: $(ECO_BUILD)/9_grid.odb

$(ECO_BUILD)/stamps/9_grid: $(ECO_START) FORCE
	$(call stamp,$(ECO_START) eco/grid.tcl $(FLOW_SHARED) $(FUNC_SDC) tools/tools.mk flow/merge_gds.py,$(RUNS))

$(ECO_BUILD)/9_grid.odb: $(ECO_BUILD)/stamps/9_grid
	@mkdir -p $(ECO_BUILD)/logs
	rm -f $(ECO_BUILD)/9_grid.*
	ECO_START=$(ECO_START) ECO_BUILD=$(ECO_BUILD) $(PNR) -log $(ECO_BUILD)/logs/9_grid.log eco/grid.tcl > /dev/null \
	    || { tail -20 $(ECO_BUILD)/logs/9_grid.log; exit 1; }
	grep -E 'replaced|segments|near|router DRC|corner' $(ECO_BUILD)/9_grid.rpt

$(ECO_BUILD)/9_grid.def $(ECO_BUILD)/9_grid.gds $(ECO_BUILD)/9_grid.v $(ECO_BUILD)/9_grid.spef: $(ECO_BUILD)/9_grid.odb ;

picture-eco: $(ECO_BUILD)/9_grid.def
	PICTURE_STAGE=9_grid PICTURE_WIRES=true FLOW_BUILD=$(ECO_BUILD) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(ECO_BUILD)/logs/picture.log 2>&1

# the supply shapes on M4 to M7 in one window, before and after the ECO
GRID_AREA = 42.8 107.9 49.8 114.6
picture-grid: $(FLOW_BUILD)/8_final.def $(ECO_BUILD)/9_grid.def
	for layout in $(basename $^); do \
	    PICTURE_DEF=$$layout.def PICTURE_AREA="$(GRID_AREA)" PICTURE_OUT=$${layout}_grid.png \
	        QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) scripts/grid_picture.tcl \
	        > $${layout}_grid.log 2>&1 || { tail -5 $${layout}_grid.log; exit 1; }; \
	done

# design rule draws of the ECO layout, on the seeds of the release 1.0 draws
ECO_DRC = FINAL_BUILD=$(ECO_BUILD) FINAL_STAGE=9_grid DRC_CONFIG=signoff/cme_eco.toml \
    DRC_PREFIX=build/signoff/eco-drc DRC_WHOLE=build/signoff/cme_eco \
    DRC_VARS="-D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD)"
eco-drc-draws:
	$(MAKE) --no-print-directory drc-draws $(ECO_DRC)

eco-drc-markers:
	$(MAKE) --no-print-directory drc-markers $(ECO_DRC)

# Release 1.2: the loads of the scan_en port net beside the buffer tree's
# first cell move onto nets of the tree, on the release 1.1 database. The
# choice reads a query of the start, one corner a run.
SCAN_BUILD ?= build/eco_scan
SCAN_START = $(ECO_BUILD)/9_grid.odb
SCAN_QUERY_RADIUS = 40
SCAN_CORNERS = slow typical fast

# the layers that the ECO routes again, against which the abstract of
# release 1.1 may differ
SCAN_HANDOFF_CHANGED = M2 M3 M4 M5 M6 M7 V1 V2 V3 V4 V5 V6

.PHONY: scan-en-eco picture-scan-en scan-drc-draws scan-drc-markers

scan-en-eco: $(SCAN_BUILD)/10_scan_en.odb

$(SCAN_BUILD)/stamps/10_scan_en: $(SCAN_START) FORCE
	$(call stamp,$(SCAN_START) $(ECO_BUILD)/9_grid.spef eco/scan_en.tcl eco/scan_en_query.tcl $(FLOW_SHARED) $(FUNC_SDC) $(SHIFT_SDC) tools/tools.mk flow/merge_gds.py,$(RUNS) $(SCAN_QUERY_RADIUS))

$(SCAN_BUILD)/10_scan_en.odb: $(SCAN_BUILD)/stamps/10_scan_en
	@mkdir -p $(SCAN_BUILD)/logs
	rm -f $(SCAN_BUILD)/10_scan_en.* $(SCAN_BUILD)/query_*.txt
	for corner in $(SCAN_CORNERS); do \
	    QUERY_CORNER=$$corner QUERY_DB=$(SCAN_START) QUERY_SPEF=$(ECO_BUILD)/9_grid.spef QUERY_RADIUS=$(SCAN_QUERY_RADIUS) \
	        QUERY_OUT=$(SCAN_BUILD)/query_$$corner.txt $(PNR) -log $(SCAN_BUILD)/logs/query_$$corner.log eco/scan_en_query.tcl \
	        > /dev/null || { tail -20 $(SCAN_BUILD)/logs/query_$$corner.log; exit 1; }; \
	done
	ECO_START=$(SCAN_START) ECO_BUILD=$(SCAN_BUILD) FLOW_BUILD=$(SCAN_BUILD) $(PNR) -log $(SCAN_BUILD)/logs/10_scan_en.log eco/scan_en.tcl > /dev/null \
	    || { tail -20 $(SCAN_BUILD)/logs/10_scan_en.log; exit 1; }
	grep -E '^load|moved|refused|port net loads|routed again|router DRC' $(SCAN_BUILD)/10_scan_en.rpt

$(SCAN_BUILD)/10_scan_en.def $(SCAN_BUILD)/10_scan_en.gds $(SCAN_BUILD)/10_scan_en.v $(SCAN_BUILD)/10_scan_en.spef: $(SCAN_BUILD)/10_scan_en.odb ;

picture-scan-en: $(SCAN_BUILD)/10_scan_en.def
	PICTURE_STAGE=10_scan_en PICTURE_WIRES=true FLOW_BUILD=$(SCAN_BUILD) QT_QPA_PLATFORM=offscreen \
	    openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl > $(SCAN_BUILD)/logs/picture.log 2>&1

# design rule draws of the 1.2 layout, on the seeds of the release 1.0 draws
SCAN_DRC = FINAL_BUILD=$(SCAN_BUILD) FINAL_STAGE=10_scan_en DRC_CONFIG=signoff/cme_scan.toml \
    DRC_PREFIX=build/signoff/scan-drc DRC_WHOLE=build/signoff/cme_scan \
    DRC_VARS="-D flow=$(FLOW_BUILD) -D eco=$(ECO_BUILD) -D scan=$(SCAN_BUILD)"
scan-drc-draws:
	$(MAKE) --no-print-directory drc-draws $(SCAN_DRC)

scan-drc-markers:
	$(MAKE) --no-print-directory drc-markers $(SCAN_DRC)
