THREADS ?= 8
SIGNOFF  = signoff run -j $(THREADS)

.PHONY: bench mutants reset-x scan-shift place top-place early floorplan-check bump-map signoff slice-build slice-signoff \
	slice-checks slice-floorplan-final slice-vt-final slice-scan-final slice-views-bad top-build top-bumps-final top-signoff top-checks \
	top-vt-final top-scan-final top-flat-final top-latency-final top-pin-order-final top-budgets-final \
	top-lef-final top-lef-bad-final top-views-final top-views-bad-final top-views-shift-final top-views-shift-bad-final \
	handoff ci clean

# FUNCTION
bench:
	$(SIGNOFF) signoff/lpf_top.toml --only lock,design,bench --out build/signoff/lpf_top.bench
	$(SIGNOFF) signoff/lpf_slice.toml --only lock,design,bench --out build/signoff/lpf_slice.bench

mutants:
	$(SIGNOFF) signoff/lpf_top.toml --only mutants --out build/signoff/lpf_top.mutants
	$(SIGNOFF) signoff/lpf_slice.toml --only mutants --out build/signoff/lpf_slice.mutants

# Four-state reset check, and its failing case
reset-x:
	scripts/check_reset_x.sh
	tests/cases/reset_x_no_valid_reset.sh

# Scan shift through the partition's chains on its latest database, and its failing case
SLICE_ODB ?= build/flow/lpf_slice/results/asap7/lpf_slice/base/3_3_place_gp.odb
scan-shift:
	scripts/check_scan_shift.sh lpf_slice $(SLICE_ODB)
	tests/cases/scan_break.sh $(SLICE_ODB)

# Scan shift through the top's 11 chains, each partition instance being the routed partition's netlist, and its failing
# case, a copy of the top with a column chain and a spine chain cut
.PHONY: top-scan-shift top-scan-shift-bad

TOP_ODB         ?= build/flow/lpf_top/results/asap7/lpf_top/base/6_final.odb
SLICE_FINAL_ODB ?= build/flow/lpf_slice/results/asap7/lpf_slice/base/6_final.odb
top-scan-shift:
	scripts/check_scan_shift.sh lpf_top $(TOP_ODB) $(SLICE_FINAL_ODB)

top-scan-shift-bad:
	tests/cases/scan_break_top.sh $(TOP_ODB) $(SLICE_FINAL_ODB)

# SPINE UNITS
# Cells and flops of each spine unit for the plan, from the flow's synthesis with every module kept
.PHONY: spine-units
spine-units:
	scripts/spine_units.sh

# PARTITION TO GLOBAL PLACEMENT
place:
	$(MAKE) -C flow slice-place THREADS=$(THREADS)

floorplan-check:
	$(MAKE) -C flow slice-floorplan-check slice-floorplan-check-bad slice-flow-check-bad THREADS=$(THREADS)

# TOP TO GLOBAL PLACEMENT
top-place:
	$(MAKE) -C flow top-views top-place TOP_THREADS=$(THREADS) SLICE_VIEWS=$(abspath build/flow/lpf_top/slice_views)

# CONSTRAINTS AND TAPS
early:
	$(MAKE) -C flow slice-early THREADS=$(THREADS)
	$(MAKE) -C flow top-early-synth TOP_THREADS=$(THREADS)

# FLAT TIMING ACROSS BOTH LEVELS
# The routed top with the routed partition in all eight places, at SS, TT and FF in both modes, with the port register
# skew per row. Each corner and mode is an sta session of one thread, FLAT_THREADS of them at a time.
.PHONY: flat-timing flat-timing-bad flat-timing-estimate flat-sessions

FLOW_HOME          ?= /opt/orfs/flow
FLAT_THREADS       ?= 3
FLAT_WORK          ?= build/flat
FLAT_TOP           ?= build/flow/lpf_top/results/asap7/lpf_top/base
FLAT_SLICE         ?= build/flow/lpf_slice/results/asap7/lpf_slice/base
FLAT_TOP_NETLIST   ?= $(FLAT_TOP)/6_final.v
FLAT_TOP_SPEF      ?= $(FLAT_TOP)/6_final.spef
FLAT_SLICE_NETLIST ?= $(FLAT_SLICE)/6_final.v
FLAT_SLICE_SPEF    ?= $(FLAT_SLICE)/6_final.spef
FLAT_LOGS           = $(foreach session,slow-func slow-shift typ-func typ-shift fast-func fast-shift,$(FLAT_WORK)/$(session).log)

# The partition's corner lists name the kit's libraries, which the top uses too, and the SRAMs' views
flat_libs = $$($(MAKE) --no-print-directory -C flow -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=lpf_slice/config.mk \
	print-$(if $(filter slow,$(1)),SLOW,$(if $(filter typ,$(1)),TYP,FAST))_LIB_FILES | sed 's/^[A-Z_]*: //')

# Corner, mode, top SPEF, partition SPEF and log
flat_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call flat_libs,$(1))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(3) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) FLAT_SLICE_SPEF=$(4) \
	FLAT_REPORTS=$(dir $(5))reports FLAT_ESTIMATED=$(FLAT_ESTIMATED) \
	sta -no_init -no_splash -threads 1 -exit scripts/flat_timing.tcl > $(5) 2>&1

flat-timing:
	$(MAKE) --no-print-directory -k -j$(FLAT_THREADS) --output-sync=target flat-sessions

flat-sessions: $(FLAT_LOGS)

.PHONY: $(FLAT_LOGS)
$(FLAT_LOGS): $(FLAT_WORK)/%.log:
	@mkdir -p $(@D)
	@$(call flat_session,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)),$(FLAT_TOP_SPEF),$(FLAT_SLICE_SPEF),$@); \
		status=$$?; grep -E "(pass|MISS)$$|^flat_timing|FLAT TIMING" $@; exit $$status

# Two inputs that must fail. A partition SPEF that holds one unloaded tie net and nothing else leaves every copy's wires
# unannotated. A copy of the top's SPEF whose clock nets to row 2 have 30 times their resistance clocks that row's
# partitions late.
FLAT_CASES = $(FLAT_WORK)/cases

flat-timing-bad:
	@mkdir -p $(FLAT_CASES)
	python3 tests/cases/flat_late_row.py $(FLAT_TOP_SPEF) $(FLAT_CASES)/late_row_2.spef 30 u_slice_4 u_slice_5
	$(call flat_session,slow,func,$(FLAT_TOP_SPEF),tests/cases/lpf_slice_no_nets.spef,$(FLAT_CASES)/no_nets.log) & \
		no_nets=$$!; \
		$(call flat_session,slow,func,$(FLAT_CASES)/late_row_2.spef,$(FLAT_SLICE_SPEF),$(FLAT_CASES)/late_row_2.log); \
		late_row=$$?; wait $$no_nets; test $$? -eq 1 -a $$late_row -eq 1
	grep -E "unannotated drivers with a load +[1-9][0-9]* .*MISS$$" $(FLAT_CASES)/no_nets.log
	grep -E "port register skew row 2 .*MISS$$" $(FLAT_CASES)/late_row_2.log
	grep -E "port register skew row 0 .*pass$$" $(FLAT_CASES)/late_row_2.log

# For development before the top is extracted: its wires estimated from a database, and every session ends in a miss
FLAT_ESTIMATE_ODB ?= build/flow/lpf_top/results/asap7/lpf_top/base/4_cts.odb

flat-timing-estimate:
	@mkdir -p $(FLAT_WORK)/estimate
	FLAT_LIBS="$(call flat_libs,slow)" FLAT_TOP_ODB=$(FLAT_ESTIMATE_ODB) FLAT_OUT=$(FLAT_WORK)/estimate \
		PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 openroad -no_init -no_splash -threads 1 -exit scripts/flat_top_estimate.tcl
	$(MAKE) --no-print-directory -k -j$(FLAT_THREADS) --output-sync=target flat-sessions FLAT_WORK=$(FLAT_WORK)/estimate \
		FLAT_ESTIMATED=1 FLAT_TOP_NETLIST=$(FLAT_WORK)/estimate/lpf_top.v \
		FLAT_TOP_SPEF=$(FLAT_WORK)/estimate/lpf_top_estimated.spef

# LATENCY ON GATES
# The bench's latency test on the routed top with the routed partition in all eight places, cells without delay, each
# slice held to the bound. Its failing cases are a bound of 8 cycles, and a copy of the top in which slice 0, in the row
# farthest from the req_ ports, sees its accesses through three added register stages.
.PHONY: latency-gates latency-gates-bad

LATENCY_TOP_NETLIST   ?= $(TOP_ODB:.odb=.v)
LATENCY_SLICE_NETLIST ?= $(SLICE_FINAL_ODB:.odb=.v)
LATENCY_BOUND         ?= 11
LATENCY_WORK          ?= build/latency
LATENCY_THREADS       ?= 3

latency-gates:
	LATENCY_OUT=$(LATENCY_WORK)/gates LATENCY_THREADS=$(LATENCY_THREADS) \
		scripts/latency_gates.sh $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST) $(LATENCY_BOUND)

latency-gates-bad:
	@mkdir -p $(LATENCY_WORK)/delayed
	! LATENCY_OUT=$(LATENCY_WORK)/gates LATENCY_THREADS=$(LATENCY_THREADS) \
		scripts/latency_gates.sh $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST) 8
	test $$(grep -cE "^[0-7] +[0-3] +9 +9 +8 +MISS$$" $(LATENCY_WORK)/gates/result_bound_8.txt) -eq 8
	python3 scripts/latency_delayed_slice.py $(LATENCY_TOP_NETLIST) $(LATENCY_SLICE_NETLIST) \
		$(LATENCY_WORK)/delayed/lpf_top.v u_slice_0 3
	! LATENCY_OUT=$(LATENCY_WORK)/delayed LATENCY_THREADS=$(LATENCY_THREADS) \
		scripts/latency_gates.sh $(LATENCY_WORK)/delayed/lpf_top.v $(LATENCY_SLICE_NETLIST) $(LATENCY_BOUND)
	grep -E "^0 +0 +12 +12 +11 +MISS$$" $(LATENCY_WORK)/delayed/result_bound_$(LATENCY_BOUND).txt
	test $$(grep -cE "^[1-7] +[0-3] +9 +9 +11 +pass$$" $(LATENCY_WORK)/delayed/result_bound_$(LATENCY_BOUND).txt) -eq 7

# BUMP MAP
# Both rails' bumps as pads of source points on the top's M9 straps, for the top's sign-off
BUMP_ODB ?= build/flow/lpf_top/results/asap7/lpf_top/base/6_final.odb
bump-map:
	BUMP_ODB=$(BUMP_ODB) BUMP_FILE=signoff/lpf_top.bumps.toml openroad -no_init -no_splash -threads 1 -exit scripts/bump_map.tcl

# FULL SIGN-OFF
# Both levels from RTL to GDS, the sign-off command on each and our own checks on the routed databases. The partition
# is signed off before the top, since the top's check of levels reads its run. Run it as make -k signoff, so that a
# failing check leaves the others to run; each check is a target of its own for that reason.
# With make -j2 the partition's sign-off and checks run beside the top's build, and the top's checks beside its
# sign-off, each at its own thread count. The flow itself runs one step at a time.
SLICE_FINAL           = build/flow/lpf_slice/results/asap7/lpf_slice/base/6_final.odb
BUILD_THREADS        ?= 10
SLICE_SIGNOFF_THREADS ?= 4
TOP_SIGNOFF_THREADS   ?= 8

# The hand-off views are gathered once both levels and their checks have run
signoff: slice-signoff slice-checks top-signoff top-checks
	$(MAKE) handoff

slice-build:
	$(MAKE) -j1 -C flow slice-gds THREADS=$(BUILD_THREADS)
	$(MAKE) -j1 -C flow slice-views THREADS=$(BUILD_THREADS)

slice-signoff: slice-build
	signoff run -j $(SLICE_SIGNOFF_THREADS) signoff/lpf_slice.toml --record

slice-checks: slice-floorplan-final slice-vt-final slice-scan-final slice-views-bad

slice-views-bad: slice-build
	$(MAKE) -j1 -C flow slice-views-bad THREADS=$(SLICE_SIGNOFF_THREADS)

slice-floorplan-final: slice-build
	$(MAKE) -j1 -C flow slice-floorplan-check SLICE_STAGE=6_final

slice-vt-final: slice-build
	$(MAKE) -j1 -C flow slice-vt-check SLICE_STAGE=6_final

slice-scan-final: slice-build
	scripts/check_scan_shift.sh lpf_slice $(SLICE_FINAL)

top-build: slice-build
	$(MAKE) -j1 -C flow top-gds TOP_THREADS=$(BUILD_THREADS)

# The committed bump map must be the one that the built top's M9 straps give
TOP_FINAL = build/flow/lpf_top/results/asap7/lpf_top/base/6_final.odb

top-bumps-final: top-build
	@mkdir -p build/bumps
	BUMP_ODB=$(TOP_FINAL) BUMP_FILE=build/bumps/lpf_top.bumps.toml openroad -no_init -no_splash -threads 1 -exit \
		scripts/bump_map.tcl
	diff signoff/lpf_top.bumps.toml build/bumps/lpf_top.bumps.toml

top-signoff: top-build slice-signoff top-bumps-final
	signoff run -j $(TOP_SIGNOFF_THREADS) signoff/lpf_top.toml --record

top-checks: top-vt-final top-scan-final top-flat-final top-latency-final top-pin-order-final top-budgets-final \
	top-lef-final top-lef-bad-final top-views-final top-views-bad-final top-views-shift-final top-views-shift-bad-final

top-vt-final: top-build
	$(MAKE) -j1 -C flow top-vt-check TOP_STAGE=6_final

top-scan-final: top-build
	$(MAKE) top-scan-shift

top-flat-final: top-build
	$(MAKE) flat-timing

top-latency-final: top-build
	$(MAKE) latency-gates

top-pin-order-final: top-build
	$(MAKE) pin-order

top-budgets-final: top-build
	$(MAKE) port-budgets

top-lef-final: top-build
	$(MAKE) top-lef

top-lef-bad-final: top-build
	$(MAKE) top-lef-bad

top-views-final: top-build
	$(MAKE) top-views-lib

top-views-bad-final: top-views-final
	$(MAKE) top-views-lib-bad

top-views-shift-final: top-build
	$(MAKE) top-views-shift-lib

top-views-shift-bad-final: top-views-final top-views-shift-final
	$(MAKE) top-views-shift-lib-bad

# HAND-OFF VIEWS
# GDS, partition abstract with its budgets and pin order, netlists of both levels and the flat one, SPEF, SDC and flat
# timing in build/handoff, gathered from the built levels, their sign-off and flat timing without building them
.PHONY: handoff-bad pin-order pin-order-bad port-budgets port-budgets-doc port-budgets-bad

HANDOFF_OUT    ?= build/handoff
HANDOFF_CASES   = build/handoff_cases
HANDOFF_LEF    ?= build/flow/lpf_slice/views/base/lpf_slice.lef
HANDOFF_THREADS = 3

handoff:
	HANDOFF_THREADS=$(HANDOFF_THREADS) scripts/handoff.sh $(HANDOFF_OUT)

# Two SDC files that must fail the read-back: the top's functional SDC without ring_clk, whose worst slack overall is
# unchanged, and without its derates
handoff-bad:
	@mkdir -p $(HANDOFF_CASES)
	test -s $(HANDOFF_OUT)/sdc/lpf_top_func_ss.sdc -a -s $(HANDOFF_OUT)/checks/lpf_top_func_ss.figures
	sed '/^create_clock -name ring_clk /d' $(HANDOFF_OUT)/sdc/lpf_top_func_ss.sdc > $(HANDOFF_CASES)/no_ring_clk.sdc
	sed '/^set_timing_derate /d' $(HANDOFF_OUT)/sdc/lpf_top_func_ss.sdc > $(HANDOFF_CASES)/no_derate.sdc
	pids=""; for case in no_ring_clk no_derate; do \
		HANDOFF_LEVEL=lpf_top HANDOFF_LIBS="$(call flat_libs,slow) $(HANDOFF_OUT)/abstract/lpf_slice_slow.lib" \
		HANDOFF_NETLIST=$(HANDOFF_OUT)/netlist/lpf_top.v HANDOFF_SPEF=$(HANDOFF_OUT)/spef/lpf_top_SS.spef \
		HANDOFF_SDC=$(HANDOFF_CASES)/$$case.sdc HANDOFF_FIGURES=$(HANDOFF_OUT)/checks/lpf_top_func_ss.figures \
		sta -no_init -no_splash -threads 1 -exit scripts/handoff_sdc_check.tcl > $(HANDOFF_CASES)/$$case.log 2>&1 & \
		pids="$$pids $$!"; \
	done; \
	passed=0; for pid in $$pids; do wait $$pid && passed=1; done; test $$passed -eq 0
	grep -E "no_ring_clk.sdc: Warning .* clock 'ring_clk' not found. MISS$$" $(HANDOFF_CASES)/no_ring_clk.log
	grep -E "no_ring_clk.sdc: setup to ring_clk .* none here MISS$$" $(HANDOFF_CASES)/no_ring_clk.log
	grep -E "no_derate.sdc: setup worst .* MISS$$" $(HANDOFF_CASES)/no_derate.log
	grep -E "no_derate.sdc: hold worst .* MISS$$" $(HANDOFF_CASES)/no_derate.log

# The partition's pin order from its LEF, checked against the eight placements in the routed top
pin-order:
	openroad -python -no_init -no_splash -threads 1 scripts/pin_order.py $(HANDOFF_LEF) --top $(TOP_ODB) \
		--run $(notdir $(patsubst %/,%,$(dir $(HANDOFF_LEF)))) --rst doc/pin_order.rst

# Two copies of the routed top that must fail: u_slice_3 in R0 instead of MY, and u_slice_4 moved up by 0.576 um
pin-order-bad:
	@mkdir -p $(HANDOFF_CASES)
	CASE_ODB=$(TOP_ODB) CASE_OUT=$(HANDOFF_CASES)/slice_3_r0.odb CASE_INSTANCE=u_slice_3 CASE_ORIENT=R0 CASE_SHIFT_UM=0 \
		openroad -no_init -no_splash -threads 1 -exit tests/cases/pin_order_misplaced.tcl
	CASE_ODB=$(TOP_ODB) CASE_OUT=$(HANDOFF_CASES)/slice_4_moved.odb CASE_INSTANCE=u_slice_4 CASE_ORIENT=R0 \
		CASE_SHIFT_UM=0.576 openroad -no_init -no_splash -threads 1 -exit tests/cases/pin_order_misplaced.tcl
	for case in slice_3_r0 slice_4_moved; do \
		openroad -python -no_init -no_splash -threads 1 scripts/pin_order.py $(HANDOFF_LEF) \
			--top $(HANDOFF_CASES)/$$case.odb > $(HANDOFF_CASES)/$$case.log 2>&1; test $$? -eq 1 || exit 1; \
	done
	grep -E "u_slice_3 orientation in the east column +R0, MY planned +MISS$$" $(HANDOFF_CASES)/slice_3_r0.log
	grep -E "u_slice_3 pins reached by the top's wires +[0-9]+ of 185 .*MISS$$" $(HANDOFF_CASES)/slice_3_r0.log
	grep -E "u_slice_3 spine-side pins face the spine +MISS$$" $(HANDOFF_CASES)/slice_3_r0.log
	grep -E "u_slice_4 pins reached by the top's wires +0 of 185 .*MISS$$" $(HANDOFF_CASES)/slice_4_moved.log
	grep -E "u_slice_4 and u_slice_5 pins level +0 of 185 .*MISS$$" $(HANDOFF_CASES)/slice_4_moved.log
	test $$(grep -cE "pins reached by the top's wires +185 of 185 +pass$$" $(HANDOFF_CASES)/slice_4_moved.log) -eq 7

# Worst setup and hold slack of each partition port group in each of the eight places, from the flat session at SS
# and FF in both modes, then the generated table. Each session is about six minutes at one thread.
BUDGET_WORK ?= build/budgets
BUDGET_LOGS  = $(foreach session,slow_func slow_shift fast_func fast_shift,$(BUDGET_WORK)/$(session).log)

budget_placements = openroad -python -no_init -no_splash -threads 1 scripts/pin_order.py $(HANDOFF_LEF) \
	--top $(TOP_ODB) --placements $(BUDGET_WORK)/placements.txt > $(BUDGET_WORK)/placements.log 2>&1

# Corner, mode, top SPEF and log
budget_session = FLAT_CORNER=$(1) FLAT_MODE=$(2) FLAT_LIBS="$(call flat_libs,$(1))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_TOP_SPEF=$(3) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
	FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	FLAT_REPORTS=$(dir $(4))reports BUDGET_TABLE=$(4:.log=.tsv) BUDGET_PLACEMENTS=$(BUDGET_WORK)/placements.txt \
	sta -no_init -no_splash -threads 1 -exit scripts/port_budgets.tcl > $(4) 2>&1

port-budgets:
	@mkdir -p $(BUDGET_WORK)
	$(budget_placements)
	$(MAKE) --no-print-directory -k -j$(FLAT_THREADS) --output-sync=target $(BUDGET_LOGS)
	$(MAKE) --no-print-directory port-budgets-doc

port-budgets-doc:
	python3 scripts/port_budgets.py $(BUDGET_WORK) doc/port_budgets.rst $(notdir $(FLAT_TOP))

.PHONY: $(BUDGET_LOGS)
$(BUDGET_LOGS): $(BUDGET_WORK)/%.log:
	@$(call budget_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_SPEF),$@); \
		status=$$?; grep -E "budget .*MISS$$|PORT BUDGETS|FLAT TIMING|^port_budgets" $@; exit $$status

# An input that must fail: the top's SPEF with the clock nets to row 2 at 30 times their resistance, which clocks
# u_slice_4 and u_slice_5 late, while rows 0 and 1 keep their budgets
BUDGET_CASES = $(BUDGET_WORK)/cases

port-budgets-bad:
	@mkdir -p $(BUDGET_CASES)
	$(budget_placements)
	python3 tests/cases/flat_late_row.py $(FLAT_TOP_SPEF) $(BUDGET_CASES)/late_row_2.spef 30 u_slice_4 u_slice_5
	$(call budget_session,slow,func,$(BUDGET_CASES)/late_row_2.spef,$(BUDGET_CASES)/late_row_2.log); test $$? -eq 1
	grep -E "budget u_slice_4 .*MISS$$" $(BUDGET_CASES)/late_row_2.log
	grep -E "budget u_slice_5 .*MISS$$" $(BUDGET_CASES)/late_row_2.log
	test $$(grep -cE "budget u_slice_[0-3] .*pass$$" $(BUDGET_CASES)/late_row_2.log) -eq 40

# TOP ABSTRACT
# The top's LEF for the chip, written from the routed top and its bump map, and its check against that database. The
# failing cases are the abstract with M7 covered over the whole die, with req_data[0] moved one M5 track east, and the
# abstract checked against a copy of the routed top with another net's via pad inside the opening of scan_in[3].
.PHONY: top-lef top-lef-bad

TOP_LEF_WORK  ?= build/top_lef
TOP_LEF_CASES  = $(TOP_LEF_WORK)/cases
TOP_LEF_BUMPS ?= signoff/lpf_top.bumps.toml
TOP_LEF_TECH  ?= $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef

# Routed top, abstract
top_lef_write = LEF_ODB=$(1) LEF_BUMPS=$(TOP_LEF_BUMPS) LEF_FILE=$(2) \
	openroad -no_init -no_splash -threads 1 -exit scripts/top_lef.tcl

# Abstract, log, and a routed top other than the build's
top_lef_check = openroad -python -no_init -no_splash -threads 1 scripts/check_top_lef.py $(1) --top $(or $(3),$(TOP_ODB)) \
	--bumps $(TOP_LEF_BUMPS) --settings flow/lpf_top/config.mk --tech $(TOP_LEF_TECH) > $(2) 2>&1

top-lef:
	@mkdir -p $(TOP_LEF_WORK)
	$(call top_lef_write,$(TOP_ODB),$(TOP_LEF_WORK)/lpf_top.lef)
	@$(call top_lef_check,$(TOP_LEF_WORK)/lpf_top.lef,$(TOP_LEF_WORK)/check.log); status=$$?; \
		grep -E "MISS$$|^check_top_lef|TOP LEF CHECK" $(TOP_LEF_WORK)/check.log; exit $$status

top-lef-bad:
	@mkdir -p $(TOP_LEF_CASES)
	$(call top_lef_write,$(TOP_ODB),$(TOP_LEF_CASES)/lpf_top.lef)
	python3 tests/cases/top_lef_m7_blocked.py $(TOP_LEF_CASES)/lpf_top.lef $(TOP_LEF_CASES)/m7_blocked.lef
	python3 tests/cases/top_lef_pin_moved.py $(TOP_LEF_CASES)/lpf_top.lef $(TOP_LEF_CASES)/pin_moved.lef "req_data[0]" 0.048
	openroad -python -no_init -no_splash -threads 1 -exit tests/cases/top_lef_foreign_via.py $(TOP_ODB) \
		$(TOP_LEF_CASES)/foreign_via.odb "scan_in[3]"
	$(call top_lef_check,$(TOP_LEF_CASES)/m7_blocked.lef,$(TOP_LEF_CASES)/m7_blocked.log) & blocked=$$!; \
		$(call top_lef_check,$(TOP_LEF_CASES)/lpf_top.lef,$(TOP_LEF_CASES)/foreign_via.log,$(TOP_LEF_CASES)/foreign_via.odb) & \
		foreign=$$!; \
		$(call top_lef_check,$(TOP_LEF_CASES)/pin_moved.lef,$(TOP_LEF_CASES)/pin_moved.log); moved=$$?; \
		wait $$blocked; blocked=$$?; wait $$foreign; test $$blocked -eq 1 -a $$? -eq 1 -a $$moved -eq 1
	grep -E "^M7 mesh tracks free over the whole die height +0 of 1528 free.* MISS$$" $(TOP_LEF_CASES)/m7_blocked.log
	grep -E "^Other M7 tracks blocked over the whole die height +3008 of 3008 blocked +pass$$" \
		$(TOP_LEF_CASES)/m7_blocked.log
	grep -E "^Signal pins: layer and shape +678 of 679 on M4 M5 M6, not req_data\[0\] +MISS$$" \
		$(TOP_LEF_CASES)/pin_moved.log
	grep -E "^Pins clear of obstructions on their layer by its spacing +680 of 681, not req_data\[0\] +MISS$$" \
		$(TOP_LEF_CASES)/pin_moved.log
	grep -E "^M5 obstructed over the die except at pin openings +[0-9]+ rectangles, 0.015 um2 open elsewhere +MISS$$" \
		$(TOP_LEF_CASES)/pin_moved.log
	grep -E "^M7 mesh tracks free over the whole die height +1528 of 1528 free.* pass$$" $(TOP_LEF_CASES)/pin_moved.log
	grep -E "^M5 routed metal under obstructions or its own pin's opening +[0-9]+ shapes, 1 outside \(scan_in\[4\]\) +MISS$$" \
		$(TOP_LEF_CASES)/foreign_via.log
	grep -E "^TOP LEF CHECK: FAIL, 1 misses$$" $(TOP_LEF_CASES)/foreign_via.log

# TOP TIMING VIEWS
# Late and early Liberty views of lpf_top at SS, TT and FF in each mode, each pair written by an sta session of one
# thread from the routed top with the routed partition in all eight places (about 4.5 minutes and 3.5 GB each). Each
# session also writes the flat slack of every port group and the port budgets from the ideal edge, and each corner's
# views are then timed alone in a wrapper against them. The scan shift views and their files carry shift_ in the name.
.PHONY: top-views-lib top-views-lib-bad top-view-checks top-views-shift-lib top-views-shift-lib-bad top-view-shift-checks

TOP_VIEW_WORK         ?= build/top_views
TOP_VIEW_DIR          ?= $(TOP_VIEW_WORK)/abstract
TOP_VIEW_THREADS      ?= 3
TOP_VIEW_CHECKS        = $(foreach corner,slow typ fast,$(TOP_VIEW_WORK)/$(corner)_check.log)
TOP_VIEW_SHIFT_CHECKS  = $(foreach corner,slow typ fast,$(TOP_VIEW_WORK)/shift_$(corner)_check.log)

# Corner and mode
top_view_stem = lpf_top_$(if $(filter shift,$(2)),shift_)$(1)

# Corner, log and mode
top_view_session = VIEW_CORNER=$(1) VIEW_MODE=$(3) VIEW_LIBS="$(call flat_libs,$(1))" \
	VIEW_TOP_NETLIST=$(FLAT_TOP_NETLIST) VIEW_TOP_SPEF=$(FLAT_TOP_SPEF) \
	VIEW_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) VIEW_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	VIEW_DIR=$(TOP_VIEW_DIR) VIEW_WORK=$(TOP_VIEW_WORK) \
	sta -no_init -no_splash -threads 1 -exit scripts/top_views.tcl > $(2) 2>&1

# Corner, late view, log, early view and mode
top_view_check = python3 scripts/top_view_wrapper.py $(2) $(3:.log=.v) lpf_top_wrapper > /dev/null && \
	CHECK_CORNER=$(1) CHECK_MODE=$(5) CHECK_LIBS="$(call flat_libs,$(1))" CHECK_VIEW=$(2) CHECK_VIEW_MIN=$(4) \
	CHECK_WRAPPER=$(3:.log=.v) CHECK_SDC=$(TOP_VIEW_WORK)/$(call top_view_stem,$(1),$(5))_budgets.sdc \
	CHECK_FIGURES=$(TOP_VIEW_WORK)/$(call top_view_stem,$(1),$(5)).figures \
	sta -no_init -no_splash -threads 1 -exit scripts/top_view_check.tcl > $(3) 2>&1

top-views-lib:
	$(MAKE) --no-print-directory -k -j$(TOP_VIEW_THREADS) --output-sync=target top-view-checks

top-view-checks: $(TOP_VIEW_CHECKS)

.PHONY: $(TOP_VIEW_CHECKS)
$(TOP_VIEW_CHECKS): $(TOP_VIEW_WORK)/%_check.log:
	@mkdir -p $(@D)
	@$(call top_view_session,$*,$(TOP_VIEW_WORK)/$*.log,func); status=$$?; \
		grep -E "^top_views|^view_derate" $(TOP_VIEW_WORK)/$*.log; test $$status -eq 0
	@$(call top_view_check,$*,$(TOP_VIEW_DIR)/lpf_top_$*.lib,$@,$(TOP_VIEW_DIR)/lpf_top_$*_min.lib,func); status=$$?; \
		grep -E "(pass|MISS)$$|^top_view_check|TOP VIEW CHECK" $@; exit $$status

# Scan shift, with scan_en at 1 and both clocks at 10 ns
top-views-shift-lib:
	$(MAKE) --no-print-directory -k -j$(TOP_VIEW_THREADS) --output-sync=target top-view-shift-checks

top-view-shift-checks: $(TOP_VIEW_SHIFT_CHECKS)

.PHONY: $(TOP_VIEW_SHIFT_CHECKS)
$(TOP_VIEW_SHIFT_CHECKS): $(TOP_VIEW_WORK)/shift_%_check.log:
	@mkdir -p $(@D)
	@$(call top_view_session,$*,$(TOP_VIEW_WORK)/shift_$*.log,shift); status=$$?; \
		grep -E "^top_views|^view_derate" $(TOP_VIEW_WORK)/shift_$*.log; test $$status -eq 0
	@$(call top_view_check,$*,$(TOP_VIEW_DIR)/lpf_top_shift_$*.lib,$@,$(TOP_VIEW_DIR)/lpf_top_shift_$*_min.lib,shift); \
		status=$$?; grep -E "(pass|MISS)$$|^top_view_check|TOP VIEW CHECK" $@; exit $$status

# Three views that must fail the check at SS: write_timing_model's own view before its input checks are derated, the
# views with the hold constraints of every completion input lowered by 5 ps, and the late view read for hold as well.
# The check compares each group's worst pin, so a cut at one pin alone would move the group's worst to another pin,
# which may lie within the check's 1 ps of the flat figure; the whole group is therefore cut.
TOP_VIEW_CASES = $(TOP_VIEW_WORK)/cases

top-views-lib-bad:
	@mkdir -p $(TOP_VIEW_CASES)
	test -s $(TOP_VIEW_WORK)/lpf_top_slow_nominal.lib -a -s $(TOP_VIEW_DIR)/lpf_top_slow.lib
	python3 tests/cases/top_view_hold_cut.py $(TOP_VIEW_DIR)/lpf_top_slow.lib $(TOP_VIEW_CASES)/completion_cut.lib \
		'cpl_valid cpl_pid' 5
	python3 tests/cases/top_view_hold_cut.py $(TOP_VIEW_DIR)/lpf_top_slow_min.lib $(TOP_VIEW_CASES)/completion_cut_min.lib \
		'cpl_valid cpl_pid' 5
	$(call top_view_check,slow,$(TOP_VIEW_WORK)/lpf_top_slow_nominal.lib,$(TOP_VIEW_CASES)/nominal.log,$(TOP_VIEW_WORK)/lpf_top_slow_nominal.lib,func); \
		test $$? -eq 1
	$(call top_view_check,slow,$(TOP_VIEW_CASES)/completion_cut.lib,$(TOP_VIEW_CASES)/completion_cut.log,$(TOP_VIEW_CASES)/completion_cut_min.lib,func); \
		test $$? -eq 1
	grep -E "^SS +slice_in +hold .* MISS$$" $(TOP_VIEW_CASES)/nominal.log
	grep -E "^SS +completion_in +hold .* difference +\+[1-5]\.[0-9]+ ps .* MISS$$" $(TOP_VIEW_CASES)/completion_cut.log
	grep -E "^SS +slice_in +hold .* pass$$" $(TOP_VIEW_CASES)/completion_cut.log
	$(call top_view_check,slow,$(TOP_VIEW_DIR)/lpf_top_slow.lib,$(TOP_VIEW_CASES)/late_for_hold.log,$(TOP_VIEW_DIR)/lpf_top_slow.lib,func); \
		test $$? -eq 1
	grep -E "^SS +request_out +hold .* MISS$$" $(TOP_VIEW_CASES)/late_for_hold.log
	grep -E "^SS +request_out +setup .* pass$$" $(TOP_VIEW_CASES)/late_for_hold.log

# Three views that must fail the scan shift check at SS: the functional views, which have no check at the scan inputs
# and keep write_timing_model's own arcs at the scan outputs, the shift views with the hold constraints of every scan
# input lowered by 5 ps, and the late shift view read for hold as well
top-views-shift-lib-bad:
	@mkdir -p $(TOP_VIEW_CASES)
	test -s $(TOP_VIEW_DIR)/lpf_top_slow.lib -a -s $(TOP_VIEW_DIR)/lpf_top_shift_slow.lib
	python3 tests/cases/top_view_hold_cut.py $(TOP_VIEW_DIR)/lpf_top_shift_slow.lib \
		$(TOP_VIEW_CASES)/shift_scan_in_cut.lib scan_in 5
	python3 tests/cases/top_view_hold_cut.py $(TOP_VIEW_DIR)/lpf_top_shift_slow_min.lib \
		$(TOP_VIEW_CASES)/shift_scan_in_cut_min.lib scan_in 5
	$(call top_view_check,slow,$(TOP_VIEW_DIR)/lpf_top_slow.lib,$(TOP_VIEW_CASES)/shift_functional.log,$(TOP_VIEW_DIR)/lpf_top_slow_min.lib,shift); \
		test $$? -eq 1
	grep -E "^SS/shift +scan_in +hold .* no constrained path in the view MISS$$" $(TOP_VIEW_CASES)/shift_functional.log
	grep -E "^SS/shift +scan_out +hold .* MISS$$" $(TOP_VIEW_CASES)/shift_functional.log
	$(call top_view_check,slow,$(TOP_VIEW_CASES)/shift_scan_in_cut.lib,$(TOP_VIEW_CASES)/shift_scan_in_cut.log,$(TOP_VIEW_CASES)/shift_scan_in_cut_min.lib,shift); \
		test $$? -eq 1
	grep -E "^SS/shift +scan_in +hold .* difference +\+[1-5]\.[0-9]+ ps .* MISS$$" $(TOP_VIEW_CASES)/shift_scan_in_cut.log
	grep -E "^SS/shift +slice_in +hold .* pass$$" $(TOP_VIEW_CASES)/shift_scan_in_cut.log
	$(call top_view_check,slow,$(TOP_VIEW_DIR)/lpf_top_shift_slow.lib,$(TOP_VIEW_CASES)/shift_late_for_hold.log,$(TOP_VIEW_DIR)/lpf_top_shift_slow.lib,shift); \
		test $$? -eq 1
	grep -E "^SS/shift +scan_out +hold .* MISS$$" $(TOP_VIEW_CASES)/shift_late_for_hold.log
	grep -E "^SS/shift +scan_out +setup .* pass$$" $(TOP_VIEW_CASES)/shift_late_for_hold.log

# TOP MEASUREMENTS
# Tables that decide how to cut the top's hold buffers, SLVT cells and power, read from one build into MEASURE_OUT.
# Every session is an openroad of one thread in the flow's environment, MEASURE_THREADS of them at a time. A missing
# input stops the target that needs it.
.PHONY: measure-top measure-hold measure-clocks measure-slvt measure-power measure-sessions

MEASURE_BUILD   ?= build
MEASURE_TOP     ?= $(MEASURE_BUILD)/flow/lpf_top/results/asap7/lpf_top/base
MEASURE_VIEWS   ?= $(MEASURE_BUILD)/flow/lpf_slice/views/base
MEASURE_SIGNOFF ?= $(MEASURE_BUILD)/signoff/lpf_top
MEASURE_OUT     ?= build/measure
MEASURE_COMMIT  ?= $(shell git -C . rev-parse --short HEAD)
MEASURE_LABEL   ?=
MEASURE_THREADS ?= 4
MEASURE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Session environment, script and output stem. The session's log is MEASURE_OUT/logs/<stem>.log. A session that fails
# leaves no target behind, so that the next make runs it again.
measure_session = cd flow && env $(1) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=lpf_top/config.mk WORK_HOME=$(abspath $(MEASURE_OUT)/work) FLOW_VARIANT=base NUM_CORES=1 \
	SLICE_VIEWS=$(abspath $(MEASURE_VIEWS)) DONT_USE_CELLS='$(MEASURE_DONT_USE)' run \
	RUN_SCRIPT=$(abspath $(2)) RUN_LOG_NAME_STEM=$(3) > $(abspath $(MEASURE_OUT))/logs/$(3).log 2>&1 || \
	{ grep -vE "STA-1212|^  " $(abspath $(MEASURE_OUT))/logs/$(3).log | tail -20; rm -f $(abspath $@); exit 1; }

MEASURE_SLICE_LIBS = $(foreach view,lpf_slice.lef lpf_slice_slow.lib lpf_slice_fast.lib,$(MEASURE_VIEWS)/$(view))
MEASURE_CENSUS     = $(foreach stage,pre tree routed,$(MEASURE_OUT)/census_$(stage).csv)
MEASURE_CLOCKS     = $(foreach stage,tree routed,$(foreach corner,slow fast,\
	$(MEASURE_OUT)/clocks_$(stage)_$(corner).csv))
MEASURE_TABLES     = $(foreach table,hold_census clock_arrivals slvt power_split,$(MEASURE_OUT)/$(table).rst)

measure-top:
	$(MAKE) --no-print-directory -j$(MEASURE_THREADS) measure-sessions
	$(MAKE) --no-print-directory $(MEASURE_OUT)/tables.rst
	@echo "measure-top: $(MEASURE_OUT)/tables.rst"

# The SLVT session is the longest, so it starts first
measure-sessions: $(MEASURE_OUT)/slvt.csv $(MEASURE_CENSUS) $(MEASURE_CLOCKS)

measure-hold: $(MEASURE_OUT)/hold_census.rst
measure-clocks: $(MEASURE_OUT)/clock_arrivals.rst
measure-slvt: $(MEASURE_OUT)/slvt.rst
measure-power: $(MEASURE_OUT)/power_split.rst

$(MEASURE_OUT)/tables.rst: $(MEASURE_TABLES)
	python3 scripts/measure_tables.py --commit $(MEASURE_COMMIT) --build $(realpath $(MEASURE_TOP)) \
		--label '$(MEASURE_LABEL)' --out $@ $^

# Hold census: the tree's database without its hold buffers and as built, then the routed one with its parasitics
$(MEASURE_OUT)/census_pre.csv: $(MEASURE_TOP)/4_cts.odb $(MEASURE_TOP)/4_cts.sdc $(MEASURE_SLICE_LIBS) \
		scripts/hold_census.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,CENSUS_ODB=$(abspath $<) CENSUS_SDC=$(abspath $(word 2,$^)) CENSUS_REMOVE_HOLD=1 \
		CENSUS_LIMIT=60 CENSUS_OUT=$(abspath $@),scripts/hold_census.tcl,census_pre)

$(MEASURE_OUT)/census_tree.csv: $(MEASURE_TOP)/4_cts.odb $(MEASURE_TOP)/4_cts.sdc $(MEASURE_SLICE_LIBS) \
		scripts/hold_census.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,CENSUS_ODB=$(abspath $<) CENSUS_SDC=$(abspath $(word 2,$^)) \
		CENSUS_LIMIT=60 CENSUS_OUT=$(abspath $@),scripts/hold_census.tcl,census_tree)

$(MEASURE_OUT)/census_routed.csv: $(MEASURE_TOP)/6_final.odb $(MEASURE_TOP)/6_final.sdc $(MEASURE_TOP)/6_final.spef \
		$(MEASURE_SLICE_LIBS) scripts/hold_census.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,CENSUS_ODB=$(abspath $<) CENSUS_SDC=$(abspath $(word 2,$^)) \
		CENSUS_SPEF=$(abspath $(word 3,$^)) CENSUS_LIMIT=60 CENSUS_OUT=$(abspath $@) \
		CENSUS_BUFFERS=$(abspath $(@D))/census_buffers.csv,scripts/hold_census.tcl,census_routed)

$(MEASURE_OUT)/hold_census.rst: $(MEASURE_CENSUS) scripts/hold_census_table.py
	python3 scripts/hold_census_table.py $(MEASURE_CENSUS) $(MEASURE_OUT)/census_buffers.csv $@

# Clock arrivals at SS and FF: the tree's database with estimated wires, and the routed one with its parasitics
$(MEASURE_OUT)/clocks_tree_%.csv: $(MEASURE_TOP)/4_cts.odb $(MEASURE_TOP)/4_cts.sdc $(MEASURE_SLICE_LIBS) \
		scripts/clock_arrivals.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,CLOCKS_CORNER=$* CLOCKS_ODB=$(abspath $<) CLOCKS_SDC=$(abspath $(word 2,$^)) \
		CLOCKS_OUT=$(abspath $@),scripts/clock_arrivals.tcl,clocks_tree_$*)

$(MEASURE_OUT)/clocks_routed_%.csv: $(MEASURE_TOP)/6_final.odb $(MEASURE_TOP)/6_final.sdc $(MEASURE_TOP)/6_final.spef \
		$(MEASURE_SLICE_LIBS) scripts/clock_arrivals.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,CLOCKS_CORNER=$* CLOCKS_ODB=$(abspath $<) CLOCKS_SDC=$(abspath $(word 2,$^)) \
		CLOCKS_SPEF=$(abspath $(word 3,$^)) CLOCKS_OUT=$(abspath $@),scripts/clock_arrivals.tcl,clocks_routed_$*)

$(MEASURE_OUT)/clock_arrivals.rst: $(MEASURE_CLOCKS) $(MEASURE_SLICE_LIBS) scripts/clock_arrivals_table.py
	python3 scripts/clock_arrivals_table.py --out $@ --slow-view $(MEASURE_VIEWS)/lpf_slice_slow.lib \
		--fast-view $(MEASURE_VIEWS)/lpf_slice_fast.lib $(MEASURE_CLOCKS)

# SLVT cells: setup at SS through each one, as built and swapped alone to its LVT twin. A swap whose estimated slack
# is below MEASURE_SLVT_FULL ps is timed again in full.
MEASURE_SLVT_FULL ?= 60

$(MEASURE_OUT)/slvt.csv: $(MEASURE_TOP)/6_final.odb $(MEASURE_TOP)/6_final.sdc $(MEASURE_TOP)/6_final.spef \
		$(MEASURE_SLICE_LIBS) scripts/slvt_swap.tcl
	@mkdir -p $(@D)/logs
	$(call measure_session,SLVT_ODB=$(abspath $<) SLVT_SDC=$(abspath $(word 2,$^)) \
		SLVT_SPEF=$(abspath $(word 3,$^)) SLVT_FULL_BELOW=$(MEASURE_SLVT_FULL) \
		SLVT_OUT=$(abspath $@),scripts/slvt_swap.tcl,slvt)

$(MEASURE_OUT)/slvt.rst: $(MEASURE_OUT)/slvt.csv $(MEASURE_TOP)/1_2_yosys.v scripts/slvt_table.py
	python3 scripts/slvt_table.py $< $(MEASURE_TOP)/1_2_yosys.v $@

# Power of the spine by group and threshold voltage, from the sign-off's power of the top at TT on the workload
$(MEASURE_OUT)/power_split.rst: $(MEASURE_SIGNOFF)/power/instances.tsv $(MEASURE_SIGNOFF)/report.json \
		scripts/power_split.py
	@mkdir -p $(@D)
	python3 scripts/power_split.py $(MEASURE_SIGNOFF)/power/instances.tsv $(MEASURE_SIGNOFF)/report.json $@

ci: bench place floorplan-check early

clean:
	rm -rf build/signoff build/flow
