# ----------------------------------------------------------------------------
# top.mk : secy_top build targets, included by the Makefile
# ----------------------------------------------------------------------------

TOP_CONFIG := flow/secy_top/config.mk
TOP_WORK   ?= build/secy_top
TOP_RESULT  = $(TOP_WORK)/results/asap7/secy_top/base
TOP_PLACED  = $(TOP_RESULT)/3_place.odb
TOP_VIEWS  ?= $(TOP_WORK)/views
TOP_CORES  ?= 4

# The partition's views come from its latest placed or routed database.
PORT_DATABASE ?= $(firstword $(wildcard $(PORT_RESULT)/6_final.odb) $(PORT_PLACED))

TOP_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(TOP_CONFIG) \
    WORK_HOME=$(abspath $(TOP_WORK)) \
    PORT_VIEWS=$(abspath $(TOP_VIEWS)) \
    PORT_GDS=$(abspath $(TOP_VIEWS))/secy_port.gds \
    PORT_SCAN_CHAINS=$(abspath $(PORT_RESULT))/scan_chains.txt \
    NUM_CORES=$(TOP_CORES) \
    DONT_USE_CELLS="$(PORT_DONT_USE)" \
    MAKE_TRACKS=$(TRACKS)

# ============================================================================
# Partition views
# ============================================================================

TOP_VIEW_FILES = $(TOP_VIEWS)/secy_port.lef $(TOP_VIEWS)/secy_port_SS.lib \
                 $(TOP_VIEWS)/secy_port_TT.lib $(TOP_VIEWS)/secy_port_FF.lib \
                 $(TOP_VIEWS)/secy_port_SS.mean $(TOP_VIEWS)/secy_port_TT.mean \
                 $(TOP_VIEWS)/secy_port_FF.mean

# The views follow the partition database by content and name, not by
# date: a database copied or chosen by PORT_DATABASE may be older than the
# views. port_views.tcl reads the stage from the file's name.
$(TOP_VIEWS)/source.sha256: FORCE
	mkdir -p $(TOP_VIEWS)
	echo "$$(sha256sum < $(PORT_DATABASE) | cut -d' ' -f1) $(notdir $(PORT_DATABASE))" > $@.new
	if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

$(TOP_VIEWS)/secy_port.lef: $(TOP_VIEWS)/source.sha256 flow/secy_top/port_views.tcl
	VIEW=lef PORT_ODB=$(PORT_DATABASE) PORT_VIEWS=$(TOP_VIEWS) PORT_SDC=constraints/secy_port.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SET_RC_TCL=$(PORT_RC) \
	    openroad -exit -no_splash -threads $(TOP_CORES) flow/secy_top/port_views.tcl

$(TOP_VIEWS)/secy_port_%.lib $(TOP_VIEWS)/secy_port_%.mean: $(TOP_VIEWS)/source.sha256 constraints/secy_port.sdc flow/secy_top/port_views.tcl
	VIEW=$* PORT_ODB=$(PORT_DATABASE) PORT_VIEWS=$(TOP_VIEWS) PORT_SDC=constraints/secy_port.sdc \
	PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SET_RC_TCL=$(PORT_RC) \
	    openroad -exit -no_splash -threads $(TOP_CORES) flow/secy_top/port_views.tcl

# The partition is placed first, so its database exists when the views'
# rules are read again. The top's stages follow the views by content: when
# a view differs from the one the top was built on, the top's results are
# removed, so that no stage runs on a stale abstract or timing view.
.PHONY: top-views
top-views: port-place
	$(MAKE) $(TOP_VIEW_FILES)
	mkdir -p $(TOP_WORK)
	cd $(TOP_VIEWS) && sha256sum $(notdir $(TOP_VIEW_FILES)) > $(abspath $(TOP_WORK))/views.sha256.new
	if ! cmp -s $(TOP_WORK)/views.sha256.new $(TOP_WORK)/views.sha256; then \
	    echo "top-views: partition views changed, top results removed"; \
	    rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports; \
	fi
	mv $(TOP_WORK)/views.sha256.new $(TOP_WORK)/views.sha256

# ============================================================================
# Top level
# ============================================================================

.PHONY: top-synth top-floorplan top-place top-early top-clean
top-synth: top-views
	$(TOP_FLOW) synth

top-floorplan: top-views
	$(TOP_FLOW) floorplan

top-place: top-views
	$(TOP_FLOW) place

top-early: top-place
	signoff run signoff/secy_top.toml --early $(TOP_PLACED) --out $(TOP_WORK)/early \
	    -D top=$(TOP_RESULT) -D views=$(TOP_VIEWS) -D port=$(PORT_RESULT)

# Hold is repaired 10 ps past zero, as in the partition.
TOP_LATE_FLOW = $(TOP_FLOW) HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=0

.PHONY: top-cts top-grt top-route top-final
top-cts: top-views
	$(TOP_LATE_FLOW) cts

# The top is repaired on the global route's parasitics. Without it, the
# crossbar's response to the outer partitions left an OR4x1 driving 61 fF
# over the inner partition (680 ps of slew, -229 ps at SS, run top-grt-03).
top-grt: top-views
	$(TOP_LATE_FLOW) grt

# The router writes its violations after every iteration, as at the
# partition.
top-route: top-views
	$(TOP_LATE_FLOW) route \
	    DETAILED_ROUTE_ARGS="-droute_end_iter 30 -verbose 1 -drc_report_iter_step 1"

# The top's GDS merge reads the partition's GDS with its standard cells
# emptied, since the platform's GDS gives them, and its via cells renamed
# (scripts/partition_gds.py). A new copy removes the top's merged GDS, which
# the flow does not rebuild from a changed input of its own.
$(TOP_VIEWS)/secy_port.gds: $(TOP_VIEWS)/source.sha256 scripts/partition_gds.py
	$(PYTHON) scripts/partition_gds.py $(PORT_RESULT)/6_final.gds $@
	rm -f $(TOP_RESULT)/6_1_merged.gds $(TOP_RESULT)/6_final.gds

top-final: top-views
	$(MAKE) $(TOP_VIEWS)/secy_port.gds
	$(TOP_LATE_FLOW) finish

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects

synth: top-synth
floorplan: top-floorplan
place: top-place
