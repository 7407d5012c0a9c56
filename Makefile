# ----------------------------------------------------------------------------
# Makefile : SecY block build, from synthesis to sign-off
# ----------------------------------------------------------------------------

FLOW_HOME ?= /opt/orfs/flow
PYTHON    ?= $(or $(PYTHON_EXE),python3)

# ============================================================================
# Partition secy_port
# ============================================================================

PORT_CONFIG := flow/secy_port/config.mk
PORT_WORK   ?= build/secy_port
PORT_RESULT  = $(PORT_WORK)/results/asap7/secy_port/base
PORT_PLACED  = $(PORT_RESULT)/3_place.odb

# The ORFS stages run one at a time (-j1): some of its files are made as side
# effects of another stage's rule, which a parallel make does not see.
# The platform file sets DONT_USE_CELLS itself, so the list is given on the
# command line: the platform's own entries, and DFFHQx4, which has no scan twin.
PORT_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# The platform file sets MAKE_TRACKS too, so both levels' own tracks are
# given here as well.
TRACKS := $(CURDIR)/flow/common/tracks.tcl

# Wire RC estimates fitted to the extracted partition
# (runs/rc-calibration.rst), for the views and the own scripts
PORT_RC := $(CURDIR)/flow/common/wire_rc.tcl

PORT_FLOW = $(MAKE) -j1 -C $(FLOW_HOME) \
    DESIGN_CONFIG=$(CURDIR)/$(PORT_CONFIG) \
    WORK_HOME=$(abspath $(PORT_WORK)) \
    DONT_USE_CELLS="$(PORT_DONT_USE)" \
    MAKE_TRACKS=$(TRACKS)

.PHONY: port-synth port-floorplan port-place port-early
port-synth:
	$(PORT_FLOW) synth

port-floorplan:
	$(PORT_FLOW) floorplan

port-place:
	$(PORT_FLOW) place

port-early: port-place
	signoff run signoff/secy_port.toml --early $(PORT_PLACED) --out $(PORT_WORK)/early

# The repair margins reach the floorplan's setup repair as well, so they
# are given to the stages after placement only. Hold is repaired 10 ps past
# zero at both corners, because flat timing at the top reads hold inside
# the partition a few picoseconds worse than the partition alone.
# The detailed router stops after 30 rounds, so that a route that does not
# converge still leaves a database whose violations can be read.
PORT_LATE_FLOW = $(PORT_FLOW) HOLD_SLACK_MARGIN=10 SETUP_SLACK_MARGIN=0 \
    DETAILED_ROUTE_END_ITERATION=30

.PHONY: port-cts port-grt port-route port-final
port-cts:
	$(PORT_LATE_FLOW) cts

# The repair after global routing works on every failing endpoint, as when
# port-final builds the stage. (Over all of them, in run port-route-09, it
# stayed at -16 ps for 1,400 iterations; since port-route-11 it ends within
# four minutes.)
port-grt:
	$(PORT_LATE_FLOW) grt

# The router writes its violations after every iteration, so that those of
# the first iterations can be read by kind and place.
port-route:
	$(PORT_LATE_FLOW) route \
	    DETAILED_ROUTE_ARGS="-droute_end_iter 30 -verbose 1 -drc_report_iter_step 1"

port-final:
	$(PORT_LATE_FLOW) finish

# Supply feed points of both levels' sign-off: the partition's from its
# power grid, the top's from its die
.PHONY: power-sources
power-sources: $(PORT_RESULT)/2_floorplan.odb
	ODB=$< OUT=signoff/secy_port.power.toml openroad -no_splash -exit scripts/power_sources.tcl
	$(PYTHON) scripts/bump_sources.py flow/secy_top/config.mk signoff/secy_top.power.toml

.PHONY: port-clean
port-clean:
	rm -rf $(PORT_WORK)/results $(PORT_WORK)/logs $(PORT_WORK)/reports $(PORT_WORK)/objects

# Stage names alone build the partition. The top's file adds its own.
.PHONY: synth floorplan place
synth: port-synth
floorplan: port-floorplan
place: port-place

# ============================================================================
# Floorplan and scan check
# ============================================================================

.PHONY: check-floorplan check-floorplan-selftest
# The scan checks read the top's flip-flop count from its synthesized netlist.
TOP_SYNTHESIS = $(TOP_RESULT)/1_2_yosys.v

check-floorplan: top-synth
	openroad -python -exit scripts/check_floorplan.py $(PORT_PLACED) $(PORT_CONFIG) \
	    $(TOP_SYNTHESIS) $(TOP_CONFIG)

# The check must fail on a copy of the placed partition with one SRAM moved
# off its grid, one cell's supply pin left open, routing up to M7, a
# synchronizer first stage at the end of its chain, 60 flip-flops moved from
# one whole chain to another, and the short segment cut after two flip-flops,
# which leaves the rest on no chain.
SELFTEST = $(PORT_WORK)/selftest

check-floorplan-selftest: top-synth
	mkdir -p $(SELFTEST)
	openroad -python -exit scripts/floorplan_faults.py $(PORT_PLACED) \
	    $(PORT_RESULT)/scan_chains.txt $(SELFTEST)/faulty.odb
	sed 's/^export MAX_ROUTING_LAYER *= *M6/export MAX_ROUTING_LAYER = M7/' \
	    $(PORT_CONFIG) > $(SELFTEST)/config.mk
	if openroad -python -exit scripts/check_floorplan.py $(SELFTEST)/faulty.odb \
	        $(SELFTEST)/config.mk $(TOP_SYNTHESIS) $(TOP_CONFIG) > $(SELFTEST)/check.log 2>&1; then \
	    echo "check_floorplan passed a faulty partition"; exit 1; \
	fi
	for fault in 'macro placement' 'supply connections' 'power grid VDD' 'routing layers' \
	        'scan chain ends' 'scan chain length' 'scan segment' 'scan trace'; do \
	    grep "^FAIL $$fault" $(SELFTEST)/check.log || { echo "check_floorplan missed: $$fault"; exit 1; }; \
	done

# ============================================================================
# Models and sign-off
# ============================================================================

.PHONY: model signoff
model:
	$(MAKE) -C model

# Each level is built to its GDS first. The top's views are read from the
# partition's final database, which exists only once port-final has run, so
# each level is made by a make of its own. The partition's sign-off runs
# beside the top's flow. Every check runs even when an earlier one fails,
# and the target fails if any did. Each step's time goes to
# $(SIGNOFF_OUT)/times.txt.
SIGNOFF_CORES ?= 5
# SIGNOFF_FLAGS=--record has each sign-off run write its figures to
# runs/signoff.csv, which the record check then compares (a release run).
SIGNOFF_FLAGS ?=
SIGNOFF_TIMES  = $(SIGNOFF_OUT)/times.txt

# Step name and command: the command's time and exit status are written
# down, and the status is passed on.
timed = start=$$(date +%s); $(2); rc=$$?; \
    echo "$(1): $$(( $$(date +%s) - start )) s, exit $$rc" >> $(abspath $(SIGNOFF_TIMES)); \
    test $$rc -eq 0

.PHONY: signoff signoff-port signoff-top signoff-port-timed top-final-timed
signoff:
	mkdir -p $(SIGNOFF_OUT)
	echo "make signoff at $$(git rev-parse HEAD 2>/dev/null || echo unknown), started $$(date -u +%FT%TZ)" > $(SIGNOFF_TIMES)
	$(call timed,port-final,$(MAKE) port-final)
	status=0; \
	$(MAKE) -k -j2 signoff-port-timed top-final-timed || status=1; \
	test -s $(TOP_FINAL) || { echo "make signoff: the top did not build"; exit 1; }; \
	$(call timed,signoff secy_top,$(MAKE) signoff-top SIGNOFF_CORES=$(TOP_CORES)) || status=1; \
	for check in check-targets flat-sta check-ir scan-shift xsim handoff; do \
	    $(call timed,$$check,$(MAKE) $$check) || status=1; \
	done; \
	echo "make signoff ended $$(date -u +%FT%TZ), exit $$status" >> $(SIGNOFF_TIMES); \
	exit $$status

signoff-port:
	signoff run signoff/secy_port.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/secy_port

signoff-top:
	signoff run signoff/secy_top.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/secy_top

signoff-port-timed:
	$(call timed,signoff secy_port,$(MAKE) signoff-port)

top-final-timed:
	$(call timed,top-final,$(MAKE) top-final)

-include flow/secy_top/top.mk

# ============================================================================
# Targets that sign-off does not measure
# ============================================================================

PORT_FINAL  ?= $(PORT_RESULT)/6_final.odb
TOP_FINAL   ?= $(TOP_RESULT)/6_final.odb
SIGNOFF_OUT ?= build/signoff
CHECKS_WORK ?= build/checks

.PHONY: check-targets check-targets-selftest
check-targets:
	openroad -python -exit scripts/check_targets.py $(PORT_FINAL) $(TOP_FINAL)

# The check must fail on copies of both levels with 40% SLVT cells and a
# 12 um channel between the two lower partitions.
check-targets-selftest:
	mkdir -p $(CHECKS_WORK)/targets
	openroad -python -exit scripts/target_faults.py $(PORT_FINAL) $(CHECKS_WORK)/targets/port.odb
	openroad -python -exit scripts/target_faults.py $(TOP_FINAL) $(CHECKS_WORK)/targets/top.odb
	if openroad -python -exit scripts/check_targets.py $(CHECKS_WORK)/targets/port.odb \
	        $(CHECKS_WORK)/targets/top.odb > $(CHECKS_WORK)/targets/check.log 2>&1; then \
	    echo "check_targets passed a faulty copy"; exit 1; \
	fi
	for fault in 'slvt secy_port' 'slvt secy_top' 'channel u_port0 u_port1'; do \
	    grep "^FAIL $$fault" $(CHECKS_WORK)/targets/check.log || { echo "check_targets missed: $$fault"; exit 1; }; \
	done

# Flat timing, one sta session for each mode and corner (make -j4 flat-sta)
TOP_NETLIST  ?= $(SIGNOFF_OUT)/secy_top/layout/final.v
PORT_NETLIST ?= $(SIGNOFF_OUT)/secy_port/layout/final.v
FLAT_SPEF     = TOP_SPEF_$(1)=$(SIGNOFF_OUT)/secy_top/parasitics/$(1).spef \
                PORT_SPEF_$(1)=$(SIGNOFF_OUT)/secy_port/parasitics/$(1).spef
FLAT_RUNS     = $(foreach mode,func shift capture mbist,$(foreach corner,SS FF,flat-sta-$(mode)-$(corner)))

.PHONY: flat-sta flat-sta-selftest $(FLAT_RUNS)
flat-sta: $(FLAT_RUNS)
	status=0; \
	for run in $(FLAT_RUNS:flat-sta-%=%); do \
	    grep -q "^flat_sta: PASS" $(CHECKS_WORK)/flat/$$run.log || { echo "flat_sta failed: $$run"; status=1; }; \
	done; \
	exit $$status

# Each session runs to its end, and flat-sta then reads every log.
$(FLAT_RUNS): flat-sta-%:
	mkdir -p $(CHECKS_WORK)/flat
	-MODE=$(word 1,$(subst -, ,$*)) CORNER=$(word 2,$(subst -, ,$*)) FLOW_HOME=$(FLOW_HOME) \
	TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) $(call FLAT_SPEF,$(word 2,$(subst -, ,$*))) \
	    sta -no_splash -exit scripts/flat_sta.tcl > $(CHECKS_WORK)/flat/$*.log 2>&1
	grep -E "^(PASS|FAIL|WARNING|flat_sta: (PASS|FAIL|stopped))" $(CHECKS_WORK)/flat/$*.log || true

# The script must stop on a missing SPEF.
flat-sta-selftest:
	mkdir -p $(CHECKS_WORK)/flat
	if MODE=func CORNER=SS FLOW_HOME=$(FLOW_HOME) TOP_NETLIST=$(TOP_NETLIST) PORT_NETLIST=$(PORT_NETLIST) \
	        TOP_SPEF_SS=$(CHECKS_WORK)/flat/missing.spef PORT_SPEF_SS=$(SIGNOFF_OUT)/secy_port/parasitics/SS.spef \
	        sta -no_splash -exit scripts/flat_sta.tcl > $(CHECKS_WORK)/flat/selftest.log 2>&1; then \
	    echo "flat_sta passed without a SPEF"; exit 1; \
	fi
	grep "^FAIL parasitics SS" $(CHECKS_WORK)/flat/selftest.log

.PHONY: check-ir check-ir-selftest
check-ir:
	$(PYTHON) scripts/check_ir.py $(SIGNOFF_OUT)/secy_port/report.json $(SIGNOFF_OUT)/secy_top/report.json

# The check must fail on report copies with the top's VDD drop raised to
# 2.3% and the partition's VSS drop taken out.
check-ir-selftest:
	mkdir -p $(CHECKS_WORK)/ir
	sed '/"name": "drop\/VSS"/ s/drop\/VSS/lost\/VSS/' $(SIGNOFF_OUT)/secy_port/report.json > $(CHECKS_WORK)/ir/port.json
	sed '/"name": "drop\/VDD"/,/"text"/ s/"text": "[-+.0-9eE]*/"text": "2.3/' \
	    $(SIGNOFF_OUT)/secy_top/report.json > $(CHECKS_WORK)/ir/top.json
	if $(PYTHON) scripts/check_ir.py $(CHECKS_WORK)/ir/port.json $(CHECKS_WORK)/ir/top.json \
	        > $(CHECKS_WORK)/ir/check.log 2>&1; then \
	    echo "check_ir passed a faulty report"; exit 1; \
	fi
	for fault in 'ir secy_top VDD' 'ir total VDD' 'ir total VSS'; do \
	    grep "^FAIL $$fault" $(CHECKS_WORK)/ir/check.log || { echo "check_ir missed: $$fault"; exit 1; }; \
	done

# ============================================================================
# Hand-off views
# ============================================================================
# Each level's views are written from its final database into a folder of
# its own, with a manifest. The top's timing views read the partition's
# hand-off Liberty, so the partition comes first. Every OpenROAD session
# writes one view; its log goes to $(HANDOFF_DIR)/logs.

HANDOFF_DIR     ?= build/handoff
HANDOFF_CORES   ?= 2
HANDOFF_MODES   := func shift capture mbist
HANDOFF_CORNERS := SS TT FF
HANDOFF_LOGS     = $(HANDOFF_DIR)/logs

HANDOFF_PORT_DATABASE ?= $(PORT_FINAL)
HANDOFF_PORT_GDS      ?= $(PORT_RESULT)/6_final.gds
HANDOFF_PORT_SIGNOFF  ?= $(SIGNOFF_OUT)/secy_port
HANDOFF_TOP_DATABASE  ?= $(TOP_FINAL)
HANDOFF_TOP_GDS       ?= $(TOP_RESULT)/6_final.gds
HANDOFF_TOP_SIGNOFF   ?= $(SIGNOFF_OUT)/secy_top

# Level, database, output, and the view with its own settings
HANDOFF_SESSION = mkdir -p $(HANDOFF_LOGS) && \
    $(4) LEVEL=$(1) DATABASE=$(2) OUTPUT=$(3) PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 \
    openroad -exit -no_splash -threads $(HANDOFF_CORES) scripts/handoff_views.tcl \
    > $(HANDOFF_LOGS)/$(notdir $(3)).log 2>&1 || \
    { tail -5 $(HANDOFF_LOGS)/$(notdir $(3)).log; exit 1; }

# Mode and corner of a constraint file's stem (func_SS)
handoff_mode   = $(word 1,$(subst _, ,$(1)))
handoff_corner = $(word 2,$(subst _, ,$(1)))

.PHONY: handoff handoff-port handoff-top handoff-inputs-port handoff-inputs-top
handoff:
	$(MAKE) handoff-port
	$(MAKE) handoff-top

# ----------------------------------------------------------------------------
# secy_port
# ----------------------------------------------------------------------------

PORT_HANDOFF       = $(HANDOFF_DIR)/secy_port
PORT_HANDOFF_SPEF  = $(HANDOFF_CORNERS:%=$(PORT_HANDOFF)/secy_port_%.spef)
PORT_HANDOFF_LIB   = $(HANDOFF_CORNERS:%=$(PORT_HANDOFF)/secy_port_%.lib)
PORT_HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(PORT_HANDOFF)/secy_port_$(mode)_%.sdc))
PORT_HANDOFF_FILES = $(addprefix $(PORT_HANDOFF)/secy_port,.gds .lef .v .pg.v) \
                     $(PORT_HANDOFF_SPEF) $(PORT_HANDOFF_LIB) $(PORT_HANDOFF_SDC)

handoff-inputs-port:
	@for input in $(HANDOFF_PORT_DATABASE) $(HANDOFF_PORT_GDS); do \
	    test -s $$input || { echo "handoff: secy_port input $$input is missing; run make port-final"; exit 1; }; \
	done

handoff-port: handoff-inputs-port
	$(MAKE) $(PORT_HANDOFF_FILES)
	$(PYTHON) scripts/handoff.py manifest secy_port $(PORT_HANDOFF) --signoff $(HANDOFF_PORT_SIGNOFF) \
	    --source database=$(HANDOFF_PORT_DATABASE) --source gds=$(HANDOFF_PORT_GDS)

$(PORT_HANDOFF)/secy_port.gds: $(HANDOFF_PORT_GDS) scripts/handoff.py
	mkdir -p $(PORT_HANDOFF)
	$(PYTHON) scripts/handoff.py gds secy_port $< $@

$(PORT_HANDOFF)/secy_port.lef: $(HANDOFF_PORT_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_port,$<,$@,VIEW=lef)

$(PORT_HANDOFF)/secy_port.v: $(HANDOFF_PORT_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_port,$<,$@,VIEW=netlist)

$(PORT_HANDOFF)/secy_port.pg.v: $(HANDOFF_PORT_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_port,$<,$@,VIEW=power_netlist)

# Parasitics come from the sign-off run when its report names this
# database, and are extracted otherwise.
$(PORT_HANDOFF_SPEF) &: $(HANDOFF_PORT_DATABASE) scripts/handoff.py
	mkdir -p $(PORT_HANDOFF)
	$(PYTHON) scripts/handoff.py parasitics secy_port $< $(PORT_HANDOFF)/secy_port \
	    --signoff $(HANDOFF_PORT_SIGNOFF) --platform $(FLOW_HOME)/platforms/asap7 --threads $(HANDOFF_CORES)

$(PORT_HANDOFF_LIB): $(PORT_HANDOFF)/secy_port_%.lib: $(PORT_HANDOFF)/secy_port_%.spef \
        $(HANDOFF_PORT_DATABASE) constraints/secy_port.sdc scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_port,$(HANDOFF_PORT_DATABASE),$@,VIEW=lib CORNER=$* SPEF=$<)

$(PORT_HANDOFF_SDC): $(PORT_HANDOFF)/secy_port_%.sdc: $(PORT_HANDOFF_SPEF) \
        $(HANDOFF_PORT_DATABASE) constraints/secy_port.sdc scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_port,$(HANDOFF_PORT_DATABASE),$@,VIEW=sdc MODE=$(call handoff_mode,$*) \
	    CORNER=$(call handoff_corner,$*) SPEF=$(PORT_HANDOFF)/secy_port_$(call handoff_corner,$*).spef)

# ----------------------------------------------------------------------------
# secy_top
# ----------------------------------------------------------------------------

TOP_HANDOFF       = $(HANDOFF_DIR)/secy_top
TOP_HANDOFF_SPEF  = $(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/secy_top_%.spef)
TOP_HANDOFF_LIB   = $(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/secy_top_%.lib)
TOP_HANDOFF_SDC   = $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_CORNERS:%=$(TOP_HANDOFF)/secy_top_$(mode)_%.sdc))
TOP_HANDOFF_FILES = $(addprefix $(TOP_HANDOFF)/secy_top,.gds .lef .v .pg.v) \
                    $(TOP_HANDOFF_SPEF) $(TOP_HANDOFF_LIB) $(TOP_HANDOFF_SDC)

# The partition's hand-off views must exist as well: the top's GDS is
# compared with the partition's, and its timing views read its Liberty.
handoff-inputs-top:
	@for input in $(HANDOFF_TOP_DATABASE) $(HANDOFF_TOP_GDS) $(PORT_HANDOFF)/secy_port.gds $(PORT_HANDOFF_LIB); do \
	    test -s $$input || { echo "handoff: secy_top input $$input is missing; run make top-final and make handoff-port"; exit 1; }; \
	done

handoff-top: handoff-inputs-top
	$(MAKE) $(TOP_HANDOFF_FILES)
	$(PYTHON) scripts/handoff.py manifest secy_top $(TOP_HANDOFF) --signoff $(HANDOFF_TOP_SIGNOFF) \
	    --source database=$(HANDOFF_TOP_DATABASE) --source gds=$(HANDOFF_TOP_GDS) \
	    --source partition=$(PORT_HANDOFF)/manifest.txt

$(TOP_HANDOFF)/secy_top.gds: $(HANDOFF_TOP_GDS) $(PORT_HANDOFF)/secy_port.gds scripts/handoff.py
	mkdir -p $(TOP_HANDOFF)
	$(PYTHON) scripts/handoff.py gds secy_top $< $@ --partition $(PORT_HANDOFF)/secy_port.gds

$(TOP_HANDOFF)/secy_top.lef: $(HANDOFF_TOP_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_top,$<,$@,VIEW=lef)

$(TOP_HANDOFF)/secy_top.v: $(HANDOFF_TOP_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_top,$<,$@,VIEW=netlist)

$(TOP_HANDOFF)/secy_top.pg.v: $(HANDOFF_TOP_DATABASE) scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_top,$<,$@,VIEW=power_netlist)

$(TOP_HANDOFF_SPEF) &: $(HANDOFF_TOP_DATABASE) scripts/handoff.py
	mkdir -p $(TOP_HANDOFF)
	$(PYTHON) scripts/handoff.py parasitics secy_top $< $(TOP_HANDOFF)/secy_top \
	    --signoff $(HANDOFF_TOP_SIGNOFF) --platform $(FLOW_HOME)/platforms/asap7 --threads $(HANDOFF_CORES)

$(TOP_HANDOFF_LIB): $(TOP_HANDOFF)/secy_top_%.lib: $(TOP_HANDOFF)/secy_top_%.spef \
        $(PORT_HANDOFF)/secy_port_%.lib $(HANDOFF_TOP_DATABASE) constraints/secy_top.sdc scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_top,$(HANDOFF_TOP_DATABASE),$@,VIEW=lib CORNER=$* SPEF=$< \
	    PARTITION_LIBERTY=$(PORT_HANDOFF)/secy_port_$*.lib)

$(TOP_HANDOFF_SDC): $(TOP_HANDOFF)/secy_top_%.sdc: $(TOP_HANDOFF_SPEF) $(PORT_HANDOFF_LIB) \
        $(HANDOFF_TOP_DATABASE) constraints/secy_top.sdc scripts/handoff_views.tcl
	$(call HANDOFF_SESSION,secy_top,$(HANDOFF_TOP_DATABASE),$@,VIEW=sdc MODE=$(call handoff_mode,$*) \
	    CORNER=$(call handoff_corner,$*) SPEF=$(TOP_HANDOFF)/secy_top_$(call handoff_corner,$*).spef \
	    PARTITION_LIBERTY=$(PORT_HANDOFF)/secy_port_$(call handoff_corner,$*).lib)

# ============================================================================
# Scan chains, scan shift and four-state simulation
# ============================================================================
# Netlists default to the final ones. Before the finish stage, set
# SCAN_PORT_DATABASE and SCAN_TOP_DATABASE to a placed or routed database
# and the netlists are written from them. The four-state simulation also
# reads the synthesized netlists (XSIM_TOP_NETLIST=$(TOP_RESULT)/1_2_yosys.v
# and XSIM_PORT_NETLIST=$(PORT_RESULT)/1_2_yosys.v).

DFT_WORK           ?= build/dft
SCAN_PORT_DATABASE ?=
SCAN_TOP_DATABASE  ?=
SCAN_PORT_NETLIST  ?= $(if $(SCAN_PORT_DATABASE),$(DFT_WORK)/secy_port.v,$(PORT_RESULT)/6_final.v)
SCAN_TOP_NETLIST   ?= $(if $(SCAN_TOP_DATABASE),$(DFT_WORK)/secy_top.v,$(TOP_RESULT)/6_final.v)
SCAN_CHAINS_JSON    = $(DFT_WORK)/scan_chains.json
XSIM_PORT_NETLIST  ?= $(SCAN_PORT_NETLIST)
XSIM_TOP_NETLIST   ?= $(SCAN_TOP_NETLIST)
DFT_SELFTEST        = $(DFT_WORK)/selftest

$(DFT_WORK)/secy_port.v: $(SCAN_PORT_DATABASE)
	mkdir -p $(DFT_WORK)
	DATABASE=$< NETLIST=$@ openroad -exit -no_splash scripts/write_netlist.tcl

$(DFT_WORK)/secy_top.v: $(SCAN_TOP_DATABASE)
	mkdir -p $(DFT_WORK)
	DATABASE=$< NETLIST=$@ openroad -exit -no_splash scripts/write_netlist.tcl

.PHONY: scan-chains scan-shift xsim
scan-chains: $(SCAN_PORT_NETLIST) $(SCAN_TOP_NETLIST)
	mkdir -p $(DFT_WORK)
	$(PYTHON) scripts/scan_chains.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PORT_NETLIST) \
	    --json $(SCAN_CHAINS_JSON)

scan-shift: scan-chains
	$(PYTHON) scripts/scan_shift.py --top $(SCAN_TOP_NETLIST) --partition $(SCAN_PORT_NETLIST) \
	    --chains $(SCAN_CHAINS_JSON) --work $(DFT_WORK)/shift

xsim: $(XSIM_PORT_NETLIST) $(XSIM_TOP_NETLIST)
	$(PYTHON) scripts/xsim.py --top $(XSIM_TOP_NETLIST) --partition $(XSIM_PORT_NETLIST) \
	    --work $(DFT_WORK)/xsim

# Each check must fail on a damaged copy: a partition netlist in which one
# scan input skips the flip-flop before it (chain trace and shift, the shift
# judged against the undamaged trace), and a top netlist whose pready
# flip-flop is fed from its own output, so that no reset reaches it.
.PHONY: scan-chains-selftest scan-shift-selftest xsim-selftest
scan-chains-selftest: scan-chains
	mkdir -p $(DFT_SELFTEST)
	$(PYTHON) scripts/netlist_faults.py skip-flop $(SCAN_PORT_NETLIST) \
	    $(DFT_SELFTEST)/secy_port.v --chains $(SCAN_CHAINS_JSON)
	if $(PYTHON) scripts/scan_chains.py --top $(SCAN_TOP_NETLIST) \
	        --partition $(DFT_SELFTEST)/secy_port.v > $(DFT_SELFTEST)/scan_chains.log 2>&1; then \
	    echo "scan_chains.py passed a chain that skips a flip-flop"; exit 1; \
	fi
	grep '^FAIL scan flip-flop .* is on 0 chains' $(DFT_SELFTEST)/scan_chains.log

scan-shift-selftest: scan-chains-selftest
	if $(PYTHON) scripts/scan_shift.py --top $(SCAN_TOP_NETLIST) \
	        --partition $(DFT_SELFTEST)/secy_port.v --chains $(SCAN_CHAINS_JSON) \
	        --work $(DFT_SELFTEST)/shift > $(DFT_SELFTEST)/scan_shift.log 2>&1; then \
	    echo "scan_shift.py passed a chain that skips a flip-flop"; exit 1; \
	fi
	grep 'FAIL, measured length' $(DFT_SELFTEST)/scan_shift.log

xsim-selftest: $(XSIM_PORT_NETLIST) $(XSIM_TOP_NETLIST)
	mkdir -p $(DFT_SELFTEST)
	$(PYTHON) scripts/netlist_faults.py hold-output $(XSIM_TOP_NETLIST) \
	    $(DFT_SELFTEST)/secy_top_hold.v --port pready
	if $(PYTHON) scripts/xsim.py --top $(DFT_SELFTEST)/secy_top_hold.v \
	        --partition $(XSIM_PORT_NETLIST) --work $(DFT_SELFTEST)/xsim \
	        > $(DFT_SELFTEST)/xsim.log 2>&1; then \
	    echo "xsim.py passed a pready flip-flop without reset"; exit 1; \
	fi
	grep 'pready is x' $(DFT_SELFTEST)/xsim.log

# ============================================================================
# Layout pictures
# ============================================================================
# Generated by scripts/layout_picture.py from the placed and final databases

.PHONY: pictures
pictures: runs/secy_port_place.png runs/secy_top_place.png runs/secy_port_final.png runs/secy_top_final.png

runs/secy_port_place.png: $(PORT_PLACED)
	$(PYTHON) scripts/layout_picture.py $< $@

runs/secy_top_place.png: $(TOP_PLACED) $(TOP_VIEWS)/secy_port.lef
	$(PYTHON) scripts/layout_picture.py $< $@ $(TOP_VIEWS)/secy_port.lef

runs/secy_port_final.png: $(PORT_RESULT)/6_final.odb
	$(PYTHON) scripts/layout_picture.py $< $@

runs/secy_top_final.png: $(TOP_RESULT)/6_final.odb $(TOP_VIEWS)/secy_port.lef
	$(PYTHON) scripts/layout_picture.py $< $@ $(TOP_VIEWS)/secy_port.lef

# ============================================================================
# Continuous integration
# ============================================================================
# The function checks run beside the partition's flow. Each sign-off run has
# a folder of its own, because a run empties its folder first.

CI_WORK      ?= build/ci
CI_PORT_WORK := $(CI_WORK)/secy_port
CI_TOP_WORK  := $(CI_WORK)/secy_top
CI_CHECKS    ?= lock,design,bench,coverage,mutants

.PHONY: ci ci-function-port ci-function-top ci-flow
ci:
	$(MAKE) -j3 --output-sync=target ci-function-port ci-function-top ci-flow

ci-function-port:
	signoff run signoff/secy_port.toml --only $(CI_CHECKS) --out $(CI_WORK)/function-port

ci-function-top:
	signoff run signoff/secy_top.toml --only $(CI_CHECKS) --out $(CI_WORK)/function-top

# The partition is placed without the flow's stage reports, which take about
# two minutes a stage. The checks on the placed partition and the top's
# synthesis then run side by side.
ci-flow:
	$(MAKE) port-place PORT_WORK=$(CI_PORT_WORK) SKIP_REPORT_METRICS=1
	$(MAKE) -j8 --output-sync=target PORT_WORK=$(CI_PORT_WORK) TOP_WORK=$(CI_TOP_WORK) \
	    ci-port-early check-floorplan check-floorplan-selftest ci-top-early
	$(MAKE) -j2 --output-sync=target PORT_WORK=$(CI_PORT_WORK) TOP_WORK=$(CI_TOP_WORK) \
	    DFT_WORK=$(CI_WORK)/dft XSIM_TOP_NETLIST=$(CI_TOP_WORK)/results/asap7/secy_top/base/1_2_yosys.v \
	    XSIM_PORT_NETLIST=$(CI_PORT_WORK)/results/asap7/secy_port/base/1_2_yosys.v xsim xsim-selftest

.PHONY: ci-port-early ci-top-early
ci-port-early:
	signoff run signoff/secy_port.toml --early $(PORT_PLACED) --out $(CI_WORK)/early-port

ci-top-early: top-synth
	signoff run signoff/secy_top.toml --early $(TOP_RESULT)/1_2_yosys.v --out $(CI_WORK)/early-top \
	    -D top=$(TOP_RESULT) -D views=$(TOP_VIEWS) -D port=$(PORT_RESULT)
