# Kamet-PIMC clock tree, routing, finish and hand-off views

.PHONY: cts route eco final views views-selftest

VIEW_CORNERS = slow fast typ
VIEW_MODES = func shift
VIEW_LIBS = $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/pimc_$(corner).lib)
VIEW_SPEFS = $(foreach corner,$(VIEW_CORNERS),$(RESULTS)/pimc_$(corner).spef)
VIEW_SDCS = $(foreach mode,$(VIEW_MODES),$(RESULTS)/pimc_$(mode).sdc)
VIEWS = $(addprefix $(RESULTS)/,pimc.lef pimc.v pimc_physical.v) $(VIEW_LIBS) $(VIEW_SPEFS) $(VIEW_SDCS)

# Log each stage's run time and peak memory after its own output.
TIMED = /usr/bin/time -f "stage time %e s, peak memory %M kB"

$(STAMPS)/tree.md5: FORCE
	$(call stamp,flow/cts.tcl flow/clock.tcl $(BACKEND_TCL) constraints/func/pimc.sdc)
$(STAMPS)/cts.md5: FORCE
	$(call stamp,flow/cts_repair.tcl flow/clock.tcl flow/stitch.tcl $(BACKEND_TCL) constraints/func/pimc.sdc)
$(STAMPS)/grt.md5: FORCE
	$(call stamp,flow/global_route.tcl $(BACKEND_TCL) constraints/func/pimc.sdc,GRT_SETUP_REPAIR=$(GRT_SETUP_REPAIR))
$(STAMPS)/route.md5: FORCE
	$(call stamp,flow/route.tcl $(BACKEND_TCL) constraints/func/pimc.sdc,ROUTE_PASSES=$(ROUTE_PASSES))
$(STAMPS)/eco.md5: FORCE
	$(call stamp,flow/eco_extract.tcl flow/eco.tcl $(BACKEND_TCL) constraints/func/pimc.sdc)
$(STAMPS)/final.md5: FORCE
	$(call stamp,flow/finish.tcl $(BACKEND_TCL) constraints/func/pimc.sdc)
$(STAMPS)/views.md5: FORCE
	$(call stamp,flow/views.tcl flow/views_mode.tcl $(BACKEND_TCL) constraints/func/pimc.sdc constraints/shift/pimc.sdc)

# clock tree, then port registers and timing repair
cts: $(RESULTS)/4_cts.odb

$(RESULTS)/4_1_tree.odb: $(RESULTS)/3_place.odb $(STAMPS)/tree.md5
	$(TIMED) $(OPENROAD) flow/cts.tcl 2>&1 | tee $(LOGS)/4_1_tree.log; test $${PIPESTATUS[0]} -eq 0

$(RESULTS)/4_cts.odb: $(RESULTS)/4_1_tree.odb $(STAMPS)/cts.md5
	$(TIMED) $(OPENROAD) flow/cts_repair.tcl 2>&1 | tee $(LOGS)/4_cts.log; test $${PIPESTATUS[0]} -eq 0

# global and detailed routing
route: $(RESULTS)/5_route.odb

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(STAMPS)/grt.md5
	$(TIMED) $(OPENROAD) flow/global_route.tcl 2>&1 | tee $(LOGS)/5_1_grt.log; test $${PIPESTATUS[0]} -eq 0

# The detailed router peaks at about 42 GB whatever its thread count, since
# its memory grows with the routed share of the core (r40).
ROUTE_CORES ?= $(NUM_CORES)

$(RESULTS)/5_route.odb: $(RESULTS)/5_1_grt.odb $(STAMPS)/route.md5
	$(TIMED) openroad -no_init -no_splash -threads $(ROUTE_CORES) -exit flow/route.tcl 2>&1 | tee $(LOGS)/5_route.log; test $${PIPESTATUS[0]} -eq 0

# timing ECO on the routed wires: flavour swaps only
eco: $(RESULTS)/5_2_eco.odb

$(RESULTS)/5_2_eco.odb: $(RESULTS)/5_route.odb $(STAMPS)/eco.md5
	$(TIMED) $(OPENROAD) flow/eco_extract.tcl 2>&1 | tee $(LOGS)/5_2_eco_extract.log; test $${PIPESTATUS[0]} -eq 0
	$(TIMED) $(OPENROAD) flow/eco.tcl 2>&1 | tee $(LOGS)/5_2_eco.log; test $${PIPESTATUS[0]} -eq 0

# fill, final database, netlist, GDS and picture
final: $(RESULTS)/6_final.gds

$(RESULTS)/6_final.gds: $(RESULTS)/5_2_eco.odb $(STAMPS)/final.md5
	$(TIMED) $(OPENROAD) flow/finish.tcl 2>&1 | tee $(LOGS)/6_final.log; test $${PIPESTATUS[0]} -eq 0

# Write each corner's timing view in a session of its own, because with
# several corners loaded the fast view takes the slow clock-to-output. The
# slow session also writes the abstract and both netlists, and each mode's
# constraints get a session of their own.
views: $(VIEWS) $(REPORTS)/7_views_read.txt

$(RESULTS)/pimc_%.lib: $(RESULTS)/6_final.gds $(STAMPS)/views.md5
	PIMC_CORNER=$* $(TIMED) $(OPENROAD) flow/views.tcl 2>&1 | tee $(LOGS)/7_views_$*.log; test $${PIPESTATUS[0]} -eq 0

$(VIEW_SPEFS): $(RESULTS)/pimc_%.spef: $(RESULTS)/pimc_%.lib

$(RESULTS)/pimc.lef $(RESULTS)/pimc.v $(RESULTS)/pimc_physical.v: $(RESULTS)/pimc_slow.lib

$(VIEW_SDCS): $(RESULTS)/pimc_%.sdc: $(RESULTS)/6_final.gds $(STAMPS)/views.md5
	PIMC_MODE=$* $(TIMED) $(OPENROAD) flow/views_mode.tcl 2>&1 | tee $(LOGS)/7_views_$*.log; test $${PIPESTATUS[0]} -eq 0

# Read every view back in fresh sessions, so that a view that does not load
# fails the build: the abstract with the timing models, the netlist with its
# parasitics and the functional constraints, then the netlist with the
# physical cells and the shift constraints.
VIEWS_CHECK = $(OPENROAD) flow/views_check.tcl

$(REPORTS)/7_views_read.txt: $(VIEWS) flow/views_check.tcl
	rm -f $@
	VIEW_LEF=$(RESULTS)/pimc.lef VIEW_LIBS="$(VIEW_LIBS)" $(VIEWS_CHECK) 2>&1 | tee $(LOGS)/7_views_read_abstract.log; test $${PIPESTATUS[0]} -eq 0
	VIEW_NETLIST=$(RESULTS)/pimc.v VIEW_SPEFS="$(VIEW_SPEFS)" VIEW_SDC=$(RESULTS)/pimc_func.sdc $(VIEWS_CHECK) 2>&1 \
		| tee $(LOGS)/7_views_read_netlist.log; test $${PIPESTATUS[0]} -eq 0
	VIEW_NETLIST=$(RESULTS)/pimc_physical.v VIEW_PHYSICAL=1 VIEW_SDC=$(RESULTS)/pimc_shift.sdc $(VIEWS_CHECK) 2>&1 \
		| tee $(LOGS)/7_views_read_physical.log; test $${PIPESTATUS[0]} -eq 0
	grep -h '^views: ' $(LOGS)/7_views_read_abstract.log $(LOGS)/7_views_read_netlist.log $(LOGS)/7_views_read_physical.log > $@

# the read-back must reject a timing model cut short, and not by a crash
views-selftest: $(RESULTS)/pimc.lef $(VIEW_LIBS)
	mkdir -p build/views-selftest
	python3 tests/cases/view_truncated.py $(RESULTS)/pimc_slow.lib build/views-selftest/pimc_slow.lib
	! VIEW_LEF=$(RESULTS)/pimc.lef VIEW_LIBS="$(RESULTS)/pimc_fast.lib build/views-selftest/pimc_slow.lib" $(VIEWS_CHECK) \
		> build/views-selftest/check.txt 2>&1
	cat build/views-selftest/check.txt
	grep '^VIEW FAIL pimc_slow.lib: does not load' build/views-selftest/check.txt
