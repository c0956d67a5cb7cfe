# Ballina-MPC build

SHELL   := /bin/bash
THREADS ?= 8
# Sign-off's groups run side by side; each tool in them takes one or two cores.
SIGNOFF_JOBS ?= 12
SIGNOFF_BIST_JOBS ?= 3
SIGNOFF := signoff run signoff/ballina.toml


.PHONY: all cases bench mutants early ci-checks ci-layout current-density current-density-fault clock-report clock-report-fault drc-every metal-patch-fault pads synth floorplan global-place place cts route gds \
  check-floorplan image signoff signoff-full signoff-bist power-report views layer-rc-fit clean

all: gds

# Regenerate the testbench's inputs and expected data
cases:
	python3 model/gen_cases.py --out tests/cases

# Regenerate the pad list from the pad ring's table, the outline and the
# constraints (the floorplan check compares the layout with it)
pads:
	python3 scripts/pad_list.py > doc/pads.rst.new && mv doc/pads.rst.new doc/pads.rst

# Run the testbench on the RTL through sign-off
bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

# Grade the testbench by mutants and coverage
mutants:
	$(SIGNOFF) --only mutants,coverage --out build/signoff/mutants -j $(THREADS)

# Flow stages
synth: flow-synth
floorplan: flow-floorplan
global-place: flow-global-place
place: flow-place
cts: flow-cts
route: flow-route
gds: flow-gds

# Hold the globally placed design to the floorplan
check-floorplan: ODB = $(BALLINA_GLOBAL_PLACED)
check-floorplan: flow-check-floorplan

# Judge constraints and taps on the globally placed design
early:
	$(SIGNOFF) --early $(BALLINA_GLOBAL_PLACED) -j $(THREADS)

image: flow-image

# Show that the ECO's metal patch refuses bad patches (routed database)
metal-patch-fault: flow-metal-patch-fault

# Checks that CI runs on every landing
# Mutants and the layout checks run side by side after the bench.
ci-checks: bench
	$(MAKE) -j2 mutants ci-layout THREADS=6

ci-layout:
	$(MAKE) global-place
	$(MAKE) check-floorplan
	$(MAKE) flow-check-floorplan-fault ODB=$(BALLINA_GLOBAL_PLACED)
	$(MAKE) early

# Gate simulations of the final netlist
# GATESIM_ODB may name another database or a netlist. The fault targets
# damage a copy of the database and pass only when the simulation runs to
# its verdict and fails.
GATESIM_ODB ?= $(BALLINA_FINAL)
GATESIM_DIR := build/gatesim

.PHONY: scan-sim xcheck-sim bist-sim scan-sim-fault xcheck-sim-fault bist-sim-fault

scan-sim:
	tclsh scripts/scan_shift_sim.tcl $(GATESIM_ODB) $(GATESIM_DIR)/scan

xcheck-sim:
	tclsh scripts/xcheck_sim.tcl $(GATESIM_ODB) $(GATESIM_DIR)/xcheck

bist-sim:
	tclsh scripts/bist_sim.tcl $(GATESIM_ODB) $(GATESIM_DIR)/bist

scan-sim-fault:
	rm -rf $(GATESIM_DIR)/scan_fault
	mkdir -p $(GATESIM_DIR)/faults
	BALLINA_ODB=$(GATESIM_ODB) BALLINA_BAD=$(GATESIM_DIR)/faults/scan_link.odb \
	  openroad -no_init -exit tests/faults/scan_link_fault.tcl
	if tclsh scripts/scan_shift_sim.tcl $(GATESIM_DIR)/faults/scan_link.odb $(GATESIM_DIR)/scan_fault; then \
	  echo "scan_shift_sim passed a broken chain"; exit 1; fi
	grep "^SCAN FAIL" $(GATESIM_DIR)/scan_fault/sim.log

xcheck-sim-fault:
	rm -rf $(GATESIM_DIR)/xcheck_fault
	mkdir -p $(GATESIM_DIR)/faults
	BALLINA_ODB=$(GATESIM_ODB) BALLINA_BAD=$(GATESIM_DIR)/faults/reset_tied.odb BALLINA_PAD=pad_spi_miso \
	  openroad -no_init -exit tests/faults/reset_fault.tcl
	if tclsh scripts/xcheck_sim.tcl $(GATESIM_DIR)/faults/reset_tied.odb $(GATESIM_DIR)/xcheck_fault; then \
	  echo "xcheck_sim passed a flop without reset"; exit 1; fi
	grep "^XCHECK FAIL" $(GATESIM_DIR)/xcheck_fault/sim.log

bist-sim-fault:
	rm -rf $(GATESIM_DIR)/bist_fault
	if tclsh scripts/bist_sim.tcl -stuck $(GATESIM_ODB) $(GATESIM_DIR)/bist_fault; then \
	  echo "bist_sim passed a stuck SRAM bit"; exit 1; fi
	grep "^BIST FAIL" $(GATESIM_DIR)/bist_fault/sim.log

# Rebuild the chip and sign it off
# The full sign-off run's parasitics serve the views. The BIST workload is
# the power and IR run's second variant, which runs beside the full run on
# the cores that it leaves (r07h: 68 and about 30 minutes one after the
# other).
signoff: gds
	$(MAKE) -j2 signoff-full signoff-bist
	$(MAKE) current-density current-density-fault
	$(MAKE) power-report
	$(MAKE) check-floorplan ODB=$(BALLINA_FINAL)
	$(MAKE) metal-patch-fault
	$(MAKE) scan-sim xcheck-sim bist-sim
	$(MAKE) scan-sim-fault xcheck-sim-fault bist-sim-fault
	$(MAKE) clock-report-fault
	$(MAKE) clock-report

# SIGNOFF_ARGS adds options to the full run, such as --record, which writes
# runs/signoff.csv from this run's figures in place of comparing them.
SIGNOFF_ARGS ?=
signoff-full:
	$(SIGNOFF) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) || true

signoff-bist:
	$(SIGNOFF) -j $(SIGNOFF_BIST_JOBS) --only power,ir --out build/signoff/bist_power \
	  -D power_run=test=bist -D power_from=bist_from_ns -D power_to=bist_to_ns || true

# Report the clock trees on sign-off's extraction
# The typical corner's run holds the balanced registers to the plan's
# insertion delay and skew targets; the slow and fast runs only report.
CLOCK_SPEF = build/signoff/ballina/parasitics
clock-report:
	mkdir -p build/clock
	for corner in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do \
	  BALLINA_ODB=$(BALLINA_FINAL) BALLINA_CORNER=$${corner%%:*} BALLINA_SPEF=$(CLOCK_SPEF)/$${corner#*:}.spef \
	    openroad -no_init -exit scripts/clock_report.tcl > build/clock/$${corner%%:*}.rpt 2>&1 \
	    || { tail -20 build/clock/$${corner%%:*}.rpt; exit 1; }; \
	done
	grep "^clock_report: M" build/clock/typ.rpt

# Show that the clock report fails targets that the tree cannot meet
clock-report-fault:
	mkdir -p build/clock
	if BALLINA_ODB=$(BALLINA_FINAL) BALLINA_CORNER=typ BALLINA_SPEF=$(CLOCK_SPEF)/typ_1p20V_25C.spef \
	  BALLINA_CLOCK_TARGETS="clk 0.5 0.01" openroad -no_init -exit scripts/clock_report.tcl > build/clock/fault.rpt 2>&1; then \
	  echo "clock_report passed a 10 ps skew target"; exit 1; fi
	grep "^clock_report: MISSED clk" build/clock/fault.rpt

# Run every DRC deck, the kit's extra rules included (several hours)
drc-every:
	signoff run signoff/ballina_decks.toml --only drc -j $(THREADS) --out build/signoff/decks

# Sign-off's folders of the two workloads and the power report's outputs
# POWER_RUN names the run in the report. The committed page,
# doc/power_integrity.rst, is written with POWER_DOC and POWER_RUN set to it
# and to the run's name.
SIGNOFF_DIR      ?= build/signoff/ballina
SIGNOFF_BIST_DIR ?= build/signoff/bist_power
POWER_DIR        ?= build/power
POWER_DOC        ?= $(POWER_DIR)/power_integrity.rst
POWER_RUN        ?= signoff-at-$(shell git rev-parse --short HEAD)

# Check supply current density on both workloads
# Each run's output is kept for the power report and the views.
current-density:
	mkdir -p $(POWER_DIR)
	set -o pipefail; BALLINA_IR=$(SIGNOFF_DIR)/ir BALLINA_ODB=$(BALLINA_FINAL) \
	  openroad -no_init -exit scripts/current_density.tcl | tee $(POWER_DIR)/current_density_peak.txt
	set -o pipefail; BALLINA_IR=$(SIGNOFF_BIST_DIR)/ir BALLINA_ODB=$(BALLINA_FINAL) \
	  openroad -no_init -exit scripts/current_density.tcl | tee $(POWER_DIR)/current_density_bist.txt

# Show that the current density check fails at four times the current
current-density-fault:
	BALLINA_IR=$(SIGNOFF_DIR)/ir BALLINA_BAD=build/faults/heavy_current tclsh tests/faults/heavy_current.tcl
	if BALLINA_IR=build/faults/heavy_current BALLINA_ODB=$(BALLINA_FINAL) openroad -no_init -exit scripts/current_density.tcl; then \
	  echo "current_density passed four times the current"; exit 1; fi

# Write the power integrity page from both workloads' sign-off results and
# current density outputs
power-report:
	python3 scripts/power_report.py --run $(POWER_RUN) --peak $(SIGNOFF_DIR) --bist $(SIGNOFF_BIST_DIR) \
	  --peak-density $(POWER_DIR)/current_density_peak.txt --bist-density $(POWER_DIR)/current_density_bist.txt \
	  --out $(POWER_DOC)

# Fit the layer capacitances of flow/layer_rc.tcl
# scripts/fit_layer_rc.py fits each routed net's capacitance in the ECO's
# first slow extraction (scaled by 1.12, as sign-off's slow corner) to its
# wire length per layer on the flow's own routed database, and prints the
# nominal figures that flow/layer_rc.tcl holds (fitted on r10's layout).
LAYER_RC_ODB  ?= $(BALLINA_RESULTS)/6_final.odb
LAYER_RC_SPEF ?= $(BALLINA_SIGNED)/6_0_eco1_slow.spef
layer-rc-fit:
	openroad -python -no_init -exit scripts/fit_layer_rc.py $(LAYER_RC_ODB) $(LAYER_RC_SPEF) 1.12

# Write the hand-off views
# The folder is written afresh, so that MANIFEST.txt lists only this run's
# files with their sizes and SHA-256.
VIEWS ?= build/views
views:
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/power/peak $(VIEWS)/power/bist $(VIEWS)/doc
	cp $(BALLINA_SIGNED)/ballina_final.gds $(VIEWS)/ballina_chip.gds
	cp $(SIGNOFF_DIR)/parasitics/*.spef $(VIEWS)/
	for corner in typ_1p20V_25C slow_1p08V_125C fast_1p32V_m40C; do \
	  BALLINA_ODB=$(BALLINA_FINAL) BALLINA_VIEWS=$(VIEWS) BALLINA_CORNER=$$corner \
	  BALLINA_SPEF_DIR=$(SIGNOFF_DIR)/parasitics openroad -no_init -exit scripts/write_views.tcl || exit 1; \
	done
	for file in VDD.voltage.csv VDD.current.csv VDD.log VSS.voltage.csv VSS.current.csv VSS.log; do \
	  cp $(SIGNOFF_DIR)/ir/$$file $(VIEWS)/power/peak/ && cp $(SIGNOFF_BIST_DIR)/ir/$$file $(VIEWS)/power/bist/ || exit 1; \
	done
	cp $(POWER_DIR)/current_density_peak.txt $(POWER_DIR)/current_density_bist.txt $(VIEWS)/power/
	cp $(POWER_DOC) doc/pads.rst $(VIEWS)/doc/
	set -eo pipefail; \
	  commit=$$(git rev-parse HEAD); \
	  changes=$$(git status --porcelain --untracked-files=no); \
	  cd $(VIEWS); \
	  { echo "Ballina-MPC hand-off views"; \
	    echo "commit $$commit$${changes:+ modified}"; \
	    echo "date $$(date -u +%Y-%m-%dT%H:%M:%SZ)"; \
	    echo "bytes sha256 file"; \
	    find . -type f ! -name 'MANIFEST.txt*' -printf '%P\n' | LC_ALL=C sort | while read -r file; do \
	      size=$$(stat -c %s "$$file") && sum=$$(sha256sum "$$file") || exit 1; \
	      echo "$$size $${sum%% *} $$file"; \
	    done; } > MANIFEST.txt.new; \
	  mv MANIFEST.txt.new MANIFEST.txt
	@echo "views: wrote $(VIEWS) and its MANIFEST.txt"

include flow/Makefile.inc

clean:
	rm -rf build/flow build/signoff
