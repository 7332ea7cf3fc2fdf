# ECO ON A RELEASED TOP
# Release 1.1 was an ECO on release 1.0's final top database (doc/release.rst). Since release 1.2 its RTL and
# testbench changes are part of rtl/ and tb/, and the ECO level's sign-off configuration, design file and patches
# are kept at release 1.1's commit a7da203 (and on main up to 8ab5b36). The general steps stay here for the next
# change on a released top: the changes are patches (ECO_PATCHES) applied to a copy of the sources, the copy is
# synthesised by the top's own synthesis, the registers whose next state changed are found with their new fan-in
# cones, the cones go into the released database and are routed, and the flow's finishing steps write GDS and views.
# No step here runs in make signoff or CI at this commit, and the patch list is empty.

ECO_PATCHES ?=
ECO_WORK    = $(CURDIR)/build/eco
ECO_SOURCES = $(ECO_WORK)/src

.PHONY: eco-sources
eco-sources:
	rm -rf $(ECO_SOURCES).new && mkdir -p $(ECO_SOURCES).new
	cp -r rtl tb macros designs scripts $(ECO_SOURCES).new/
	for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_SOURCES).new < $$patch || exit 1; \
	done
	rm -rf $(ECO_SOURCES) && mv $(ECO_SOURCES).new $(ECO_SOURCES)

# SYNTHESIS OF THE PATCHED RTL
# The top's own synthesis, with each RTL file taken from the patched copy.
ECO_FLOW = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
           DESIGN_CONFIG=$(CURDIR)/flow/msq/config.mk WORK_HOME=$(ECO_WORK)/flow \
           NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(ASAP7_DONT_USE)' BANK_RESULTS=$(TOP_BANK_VIEWS)
ECO_RESULTS = $(ECO_WORK)/flow/results/asap7/msq/base

.PHONY: eco-synth
eco-synth: eco-sources
	files=$$($(ECO_FLOW) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p' | sed 's|$(CURDIR)/rtl/|$(ECO_SOURCES)/rtl/|g'); \
	[ -n "$$files" ] && $(ECO_FLOW) synth VERILOG_FILES="$$files"

# CHANGED REGISTERS AND THEIR NEW CONES
# The registers whose next state differs between the released and the patched synthesis, with their new fan-in
# cones, as data for the database edit.
ECO_CONES = $(ECO_WORK)/cones
ECO_LIBERTY = $(shell $(TOP_FLOW) print-SLOW_LIB_FILES 2>/dev/null | sed -n 's/^SLOW_LIB_FILES: //p')
.PHONY: eco-cones eco-cones-selftest
eco-cones:
	python3 eco/cones.py --release $(TOP_RESULTS)/1_2_yosys.v --eco $(ECO_RESULTS)/1_2_yosys.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --out $(ECO_CONES) --odb $(TOP_RESULTS)/6_final.odb

# The comparison must find no change between equal netlists, the registers behind a swapped gate, and must stop on
# a lost register, a broken netlist or Liberty, and names that the released database lacks. About 20 minutes.
eco-cones-selftest:
	python3 eco/cones.py --selftest --release $(TOP_RESULTS)/1_2_yosys.v --eco $(ECO_RESULTS)/1_2_yosys.v \
	  $(addprefix --liberty ,$(ECO_LIBERTY)) --odb $(TOP_RESULTS)/6_final.odb

# DATABASE EDIT, PLACEMENT AND ROUTING
# Release 1.0's final top database with the new cones in place of the old. The step runs again when the released
# database, the patch or the script changes.
ECO_ROUTE_SUM = $(ECO_RESULTS)/5_route.eco
.PHONY: eco-route
eco-route:
	@sum=$$(cat eco/apply.tcl $(ECO_CONES)/patch.tcl $(TOP_RESULTS)/6_final.odb | sha256sum | cut -c1-64); \
	if [ -f $(ECO_ROUTE_SUM) ] && [ -f $(ECO_RESULTS)/5_route.odb ] && [ "$$(cat $(ECO_ROUTE_SUM))" = "$$sum" ]; then \
	  echo "eco route: current"; exit 0; fi; \
	rm -f $(ECO_ROUTE_SUM) $(ECO_RESULTS)/5_route.odb $(ECO_RESULTS)/6_*; \
	$(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/eco/apply.tcl MSQ_PATCH=$(ECO_CONES)/patch.tcl \
	  MSQ_RELEASE_ODB=$(TOP_RESULTS)/6_final.odb MSQ_ECO_ODB=$(ECO_RESULTS)/5_route.odb RUN_LOG_NAME_STEM=5_2_route_eco && \
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc && echo $$sum > $(ECO_ROUTE_SUM)

# Final report, netlist and GDS with the banks merged, by the flow's own finishing steps
.PHONY: eco-final
eco-final: eco-route
	[ -f $(ECO_RESULTS)/6_final.gds ] && [ $(ECO_RESULTS)/6_final.gds -nt $(ECO_ROUTE_SUM) ] || $(ECO_FLOW) do-finish do-gds

# SIGN-OFF OF AN ECO LEVEL
# Sign-off needs a configuration of the level's own (release 1.1's signoff/msq_eco.toml at commit a7da203), which
# names the released and the changed databases and the cells that the change may touch; ECO_SIGNOFF is its folder.

# OWN CHECKS OF THE ECO LEVEL
# The release's checks on the patched RTL, the ECO's database and sign-off's extraction of it.
ECO_SIGNOFF ?= $(CURDIR)/build/signoff/msq_eco
ECO_FLAT    = MSQ_FLAT_WORK=$(ECO_WORK)/flat $(FLAT_ENV)
.PHONY: eco-xcheck eco-scan-flush eco-flat-timing eco-flat-insertion eco-vt-share eco-flat-checks eco-own-checks
eco-xcheck:
	XCHECK_OUT=$(ECO_WORK)/owncheck/xcheck $(ECO_SOURCES)/scripts/xcheck.sh
eco-scan-flush:
	python3 scripts/scan_flush.py $(ECO_RESULTS)/6_final.odb $(BANK_RESULTS)/6_final.odb --top msq --chains 37 \
	  --clock clk --clock ring_clk --hold rst_n=1 --hold ring_rst_n=1 --simulator verilator --out $(ECO_WORK)/owncheck/scan_flush
eco-flat-timing:
	status=0; for corner in SS FF; do for mode in func shift; do \
	  $(ECO_FLAT) scripts/flat_timing.sh $$mode $$corner --top-netlist $(ECO_SIGNOFF)/layout/final.v \
	    --top-spef $(ECO_SIGNOFF)/parasitics/$$corner.spef || status=1; done; done; exit $$status
eco-flat-insertion:
	status=0; for corner in SS FF; do \
	  $(ECO_FLAT) scripts/clock_insertion.sh $$corner --top-netlist $(ECO_SIGNOFF)/layout/final.v \
	    --top-spef $(ECO_SIGNOFF)/parasitics/$$corner.spef || status=1; done; exit $$status
eco-vt-share:
	$(PYTHON_EXE) scripts/vt_share.py --top $(ECO_SIGNOFF)/layout/final.v --bank $(CURDIR)/build/signoff/msq_bank/layout/final.v
eco-flat-checks: eco-flat-timing eco-flat-insertion eco-vt-share
ECO_OWN = eco-xcheck eco-scan-flush eco-flat-checks

# HAND-OFF VIEWS OF THE ECO LEVEL
# The release's view and Liberty check recipes, on the ECO's results and into folders of its own.
ECO_VIEW_ARGS = MSQ_RESULTS=$(ECO_RESULTS) TOP_WORK=$(ECO_WORK)/flow TOP_VIEWS=$(CURDIR)/build/views/msq_eco \
                TOP_VIEW_RECORD=$(ECO_WORK)/views
.PHONY: eco-views eco-liberty-check
eco-views:
	$(MAKE) --no-print-directory top-views $(ECO_VIEW_ARGS)
eco-liberty-check:
	FLOW_HOME=$(FLOW_HOME) $(PYTHON_EXE) scripts/liberty_check.py --views $(CURDIR)/build/views/msq_eco \
	  --bank $(TOP_BANK_VIEWS) --record $(ECO_WORK)/views --flat $(ECO_WORK)/liberty_check
ECO_BUILD = eco-synth eco-cones eco-final

# Pictures of the ECO's final top for the run records: the whole die, as for the release, and the new cones with
# the wires of their nets
.PHONY: eco-picture
eco-picture:
	MSQ_ODB=$(ECO_RESULTS)/6_final.odb MSQ_SHAPES=$(ECO_WORK)/shapes.txt \
	  openroad -exit -no_splash flow/common/layout_shapes.tcl > /dev/null
	awk '!($$1 == "pin" && $$5 - $$3 > 100)' $(ECO_WORK)/shapes.txt > $(ECO_WORK)/shapes_signal.txt
	$(PYTHON_EXE) flow/common/m7_wires.py $(ECO_RESULTS)/6_final.gds $(ECO_WORK)/shapes_signal.txt
	$(PYTHON_EXE) flow/common/layout_picture.py $(ECO_WORK)/shapes_signal.txt $(ECO_WORK)/routed.png 1000
	MSQ_ODB=$(ECO_RESULTS)/6_final.odb MSQ_SHAPES=$(ECO_WORK)/cone_shapes.txt \
	  openroad -exit -no_splash eco/picture_shapes.tcl > /dev/null
	$(PYTHON_EXE) eco/picture.py $(ECO_WORK)/cone_shapes.txt $(ECO_WORK)/new_cones.png 2000
