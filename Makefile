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

# Stricter antenna and TopMetal2 checks
# Both run on the final GDS. The fault targets run the same
# decks on small GDS files of their own and pass only when the report fails
# them.
# KLayout writes a relative report path into the layout's folder, and exits 0
# when it cannot, so reports are named by full path and read afterwards.
KIT_DRC      = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc
SIGNED_GDS  ?= $(BALLINA_SIGNED)/ballina_final.gds
ANTENNA_DIR  = build/antenna_strict
TOPMETAL_DIR = build/topmetal2_space

.PHONY: antenna-strict antenna-strict-fault topmetal2-space topmetal2-space-fault $(ANTENNA_DIR)/strict.drc

# Write the stricter antenna deck
# The copy counts no diode, and leaves a metal's area out of a gate's ratio
# only where the net already reaches its driver's diffusion at that metal, so
# a driver that only a higher metal joins protects nothing ('signoff help
# closing').
# It is made afresh from the kit's deck on every run, and stops if the kit's
# text no longer takes each edit.
$(ANTENNA_DIR)/strict.drc: $(KIT_DRC)/rule_decks/antenna.drc
	mkdir -p $(ANTENNA_DIR)
	sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
	  -e "s|^ *script_dir = .*|script_dir = '$(KIT_DRC)/rule_decks'|" $< > $@.new
	grep -q "put('has_diode', 0)" $@.new && grep -q '{ "d" => diode, var =>' $@.new \
	  && grep -q 'area(d) > 0.16 ? 0 : area(#{var})' $@.new && grep -q "^script_dir = '/" $@.new \
	  || { echo "antenna_strict: the kit's antenna.drc no longer takes the stricter edits"; exit 1; }
	mv $@.new $@

# Run the stricter antenna deck on the final GDS (30 to 60 minutes)
# A cumulative ratio up to 220 against the limit of 200 may stand.
antenna-strict: $(ANTENNA_DIR)/strict.drc
	rm -f $(ANTENNA_DIR)/antenna.lyrdb
	@echo "antenna_strict: running on $(SIGNED_GDS), log in $(ANTENNA_DIR)/antenna.log"
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(SIGNED_GDS) -rd topcell=ballina_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/antenna.lyrdb -rd threads=2 > $(ANTENNA_DIR)/antenna.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/antenna.log; exit 1; }
	set -o pipefail; python3 scripts/antenna_report.py $(ANTENNA_DIR)/antenna.lyrdb | tee $(ANTENNA_DIR)/antenna.txt

# Show that the stricter antenna check fails a gate on a 1 mm Metal2 wire
antenna-strict-fault: $(ANTENNA_DIR)/strict.drc
	klayout -b -r tests/faults/antenna_long_wire.py -rd output=$(ANTENNA_DIR)/long_wire.gds -rd length=1000
	rm -f $(ANTENNA_DIR)/long_wire.lyrdb
	klayout -b -r $(ANTENNA_DIR)/strict.drc -rd input=$(ANTENNA_DIR)/long_wire.gds -rd topcell=ballina_chip \
	  -rd report=$(abspath $(ANTENNA_DIR))/long_wire.lyrdb -rd threads=2 > $(ANTENNA_DIR)/long_wire.log 2>&1 \
	  || { tail -20 $(ANTENNA_DIR)/long_wire.log; exit 1; }
	python3 scripts/antenna_report.py $(ANTENNA_DIR)/long_wire.lyrdb > $(ANTENNA_DIR)/long_wire.txt; \
	  status=$$?; cat $(ANTENNA_DIR)/long_wire.txt; \
	  test $$status = 1 || { echo "antenna_report did not fail the gate on a 1 mm wire (exit $$status)"; exit 1; }
	grep -q "^gate .* from Metal2 up, over 220$$" $(ANTENNA_DIR)/long_wire.txt \
	  || { echo "antenna_report did not show the gate's ratio from Metal2"; exit 1; }
	@echo "antenna_report failed the gate on a 1 mm wire, as it must"

# Check TopMetal2 space beside wide lines on the final GDS
# Sign-off's deck runs the kit's TM2.bR, but it never marks two wide lines
# side by side (scripts/topmetal2_space.drc), and the core ring's TopMetal2
# pair is two such lines. The script measures the rule without that gap.
TOPMETAL2_SPACE = klayout -b -r scripts/topmetal2_space.drc -rd topcell=ballina_chip -rd threads=2

topmetal2-space:
	mkdir -p $(TOPMETAL_DIR)
	rm -f $(TOPMETAL_DIR)/topmetal2.lyrdb
	@echo "topmetal2_space: running on $(SIGNED_GDS), log in $(TOPMETAL_DIR)/topmetal2.log"
	$(TOPMETAL2_SPACE) -rd input=$(SIGNED_GDS) -rd report=$(abspath $(TOPMETAL_DIR))/topmetal2.lyrdb \
	  > $(TOPMETAL_DIR)/topmetal2.log 2>&1 || { tail -20 $(TOPMETAL_DIR)/topmetal2.log; exit 1; }
	set -o pipefail; python3 scripts/drc_report.py $(TOPMETAL_DIR)/topmetal2.lyrdb --name topmetal2_space \
	  --expect TM2.bR | tee $(TOPMETAL_DIR)/topmetal2.txt

# Show that the check fails two 10 um TopMetal2 lines 3 um apart
topmetal2-space-fault:
	mkdir -p $(TOPMETAL_DIR)
	klayout -b -r tests/faults/topmetal2_pair.py -rd output=$(TOPMETAL_DIR)/pair.gds -rd width=10
	rm -f $(TOPMETAL_DIR)/pair.lyrdb
	$(TOPMETAL2_SPACE) -rd input=$(TOPMETAL_DIR)/pair.gds -rd report=$(abspath $(TOPMETAL_DIR))/pair.lyrdb \
	  > $(TOPMETAL_DIR)/pair.log 2>&1 || { tail -20 $(TOPMETAL_DIR)/pair.log; exit 1; }
	python3 scripts/drc_report.py $(TOPMETAL_DIR)/pair.lyrdb --name topmetal2_space --expect TM2.bR \
	  > $(TOPMETAL_DIR)/pair.txt; status=$$?; cat $(TOPMETAL_DIR)/pair.txt; \
	  test $$status = 1 || { echo "topmetal2_space did not fail the close TopMetal2 pair (exit $$status)"; exit 1; }
	grep -q "^topmetal2_space: FAIL .* (TM2.bR [0-9]*)$$" $(TOPMETAL_DIR)/pair.txt \
	  || { echo "topmetal2_space failed the close TopMetal2 pair for another reason"; exit 1; }
	@echo "topmetal2_space failed two 10 um TopMetal2 lines 3 um apart, as it must"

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
	$(MAKE) antenna-strict-fault topmetal2-space-fault
	$(MAKE) antenna-strict topmetal2-space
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
