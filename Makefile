FLOW_HOME ?= /opt/orfs/flow
# thread count of every flow stage; the landed runs used 12, and results repeat only at one count
NUM_CORES ?= 12
FLOW_VARIANT ?= closure

# the platform overwrites DONT_USE_CELLS, so the whole list goes on the command line;
# DFFHQx4 has no scan twin, and scan flops stay usable so that repair can size them
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	WORK_HOME=build/flow \
	FLOW_VARIANT=$(FLOW_VARIANT) \
	NUM_CORES=$(NUM_CORES) \
	DONT_USE_CELLS="$(DONT_USE)"

# the one layout is closed under the constraints of the 1.2 GHz grade and signed off in both
# grades (constraints/grades.tsv); these name them for every stage and script of the flow
export PUC_FLOW_SDC = constraints/func_1200.sdc
export PUC_FLOW_SHIFT_SDC = constraints/shift_1200.sdc
# the ECO stage swaps thresholds on paths under the 1.2 GHz grade's setup target of +10 ps,
# plus 5 ps for the ECO session's own timing, which read 1.5 ps more than the extracted
# database after the swaps in run eco-target-11 (runs/release_1_4.rst)
export ECO_SETUP_TARGET = 15

RESULTS = build/flow/results/asap7/puc/$(FLOW_VARIANT)
REPORTS = build/flow/reports/asap7/puc/$(FLOW_VARIANT)

.PHONY: synth synth-units floorplan place place-report place-image cts cts-report clock-check grt grt-report route final-report gds check-floorplan clean-flow

synth:
	$(ORFS) synth
	$(ORFS) run RUN_SCRIPT=flow/scan_insert.tcl RUN_LOG_NAME_STEM=1_3_scan_insert

# cell count by top-level unit, from a hierarchical synthesis beside the flat one; only the
# netlist is made, because the constraints name flat pins that a hierarchy does not have
synth-units:
	$(ORFS) FLOW_VARIANT=units SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=0 \
		build/flow/results/asap7/puc/units/1_2_yosys.v
	python3 flow/unit_cells.py build/flow/reports/asap7/puc/units/synth_stat.txt

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place
	$(MAKE) --no-print-directory place-report place-image check-floorplan

place-report:
	$(ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=3_7_place_report

cts-report:
	REPORT_STAGE=4_cts $(ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=4_3_cts_report

grt-report:
	REPORT_STAGE=5_1_grt $(ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=5_4_grt_report

final-report:
	REPORT_STAGE=6_final $(ORFS) run RUN_SCRIPT=flow/report.tcl RUN_LOG_NAME_STEM=6_3_final_report

place-image:
	IMAGE_ODB=$(RESULTS)/3_place.odb IMAGE_BOXES=$(REPORTS)/3_place_units.txt \
		openroad -no_init -exit flow/image.tcl
	klayout -zz -rd boxes_file=$(REPORTS)/3_place_units.txt -rd png_file=$(REPORTS)/3_place_units.png -r flow/image.py

check-floorplan:
	FLOW_VARIANT=$(FLOW_VARIANT) openroad -no_init -exit scripts/check_floorplan.tcl

cts: floorplan
	$(ORFS) cts

CLOCK_ODB ?= $(RESULTS)/4_cts.odb

clock-check:
	CLOCK_ODB=$(CLOCK_ODB) FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_check.tcl

grt: floorplan
	$(ORFS) grt

route: floorplan
	$(ORFS) route

gds: floorplan
	$(ORFS) finish

clean-flow:
	rm -rf build/flow/*/asap7/puc/$(FLOW_VARIANT)

# checks
SIGNOFF_CONFIG = signoff/puc.toml
SIGNOFF_JOBS ?= 12

.PHONY: ci function unit xprop early scan-shift signoff views

function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function -j $(SIGNOFF_JOBS)

unit:
	tb/unit/run.sh

xprop:
	scripts/xprop/run.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early -j $(SIGNOFF_JOBS)
	signoff run $(GRADE_CONFIG) --early $(RESULTS)/3_place.odb --out build/signoff/early-1200 -j $(SIGNOFF_JOBS)

# setup endpoints under +66 ps at a stage (SLACK_STAGE, default 3_place) by class, under the
# flow's constraints, those of the 1.2 GHz grade
SLACK_STAGE ?= 3_place
.PHONY: slack-classes
slack-classes:
	mkdir -p build/slack_classes
	SLACK_STAGE=$(SLACK_STAGE) SLACK_TABLE=$(CURDIR)/build/slack_classes/$(FLOW_VARIANT)_$(SLACK_STAGE).tsv \
		$(ORFS) run RUN_SCRIPT=flow/slack_classes.tcl RUN_LOG_NAME_STEM=$(SLACK_STAGE)_slack_classes
	python3 flow/slack_classes.py build/slack_classes/$(FLOW_VARIANT)_$(SLACK_STAGE).tsv \
		--title "Setup endpoints by class, $(SLACK_STAGE)" > build/slack_classes/$(FLOW_VARIANT)_$(SLACK_STAGE).rst
	cat build/slack_classes/$(FLOW_VARIANT)_$(SLACK_STAGE).rst

ci: grades function function-1200 unit xprop early table-compare

# the grades' constraint sets and design descriptions against their generator
.PHONY: grades
grades:
	python3 constraints/gen_grades.py --check

# the 1.2 GHz grade's design description and bench at its own period; its configuration must
# include the locked limits, which the lock check shows only by the absence of a note
GRADE_CONFIG = signoff/puc_1200.toml
.PHONY: function-1200
function-1200:
	signoff run $(GRADE_CONFIG) --only lock,design,bench --out build/signoff/function-1200 -j $(SIGNOFF_JOBS)
	python3 scripts/lock_note.py build/signoff/function-1200/report.json

scan-shift:
	FLOW_VARIANT=$(FLOW_VARIANT) scripts/scan_shift/run.sh $(SCAN_SHIFT_INPUT)

# hand-off views from the final database, one corner a session and two sessions at a time;
# the database is built only when it is missing, because the synth step always renews the scan swap
$(RESULTS)/6_final.odb:
	$(MAKE) --no-print-directory gds

VIEWS_DIR ?= build/views
VIEW_RESULTS ?= $(RESULTS)
VIEW_STEM ?= 7_eco
VIEW_THREADS ?= 4
VIEW_GRADE ?=
VIEW_ENV = FLOW_HOME=$(FLOW_HOME) VIEW_RESULTS=$(VIEW_RESULTS) VIEW_STEM=$(VIEW_STEM) VIEWS_DIR=$(VIEWS_DIR) VIEW_GRADE=$(VIEW_GRADE)
VIEW_OPENROAD = openroad -no_init -threads $(VIEW_THREADS) -exit
VIEW_FILES = $(foreach corner,slow fast,$(VIEWS_DIR)/puc_$(corner).lib \
               $(foreach mode,func shift,$(VIEWS_DIR)/puc_$(mode)_$(corner).sdc $(VIEWS_DIR)/puc_$(mode)_$(corner)_timing.rpt)) \
             $(VIEWS_DIR)/puc_scan_chains.json

views: $(VIEW_RESULTS)/$(VIEW_STEM).odb
	$(if $(filter build/%,$(VIEWS_DIR)),,$(error VIEWS_DIR must lie under build/))
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)
	cp $(VIEW_RESULTS)/$(VIEW_STEM).gds $(VIEWS_DIR)/puc.gds
	cp $(VIEW_RESULTS)/$(VIEW_STEM).spef $(VIEWS_DIR)/puc.spef
	$(MAKE) --no-print-directory -j2 $(VIEW_FILES)

# stem MODE_CORNER
$(VIEWS_DIR)/puc_%.sdc:
	$(VIEW_ENV) VIEW_WRITE=sdc VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEW_OPENROAD) flow/views.tcl

# the timing model takes the input edges that the functional SDC session writes
$(VIEWS_DIR)/puc_%.lib: $(VIEWS_DIR)/puc_func_%.sdc
	$(VIEW_ENV) VIEW_WRITE=liberty VIEW_CORNER=$* $(VIEW_OPENROAD) flow/views.tcl

$(VIEWS_DIR)/puc_%_timing.rpt: $(VIEWS_DIR)/puc_%.sdc
	$(VIEW_ENV) VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEW_OPENROAD) flow/view_reports.tcl

$(VIEWS_DIR)/puc_scan_chains.json:
	$(VIEW_ENV) $(VIEW_OPENROAD) scripts/scan_chains.tcl

# the 1.2 GHz grade's constraint set and timing reports, beside the one set of layout views
GRADE_VIEWS = $(VIEWS_DIR)/puc_1200
.PHONY: views-1200
views-1200: views
	rm -rf $(GRADE_VIEWS)
	$(MAKE) --no-print-directory -j2 VIEWS_DIR=$(GRADE_VIEWS) VIEW_GRADE=_1200 \
		$(foreach corner,slow fast,$(foreach mode,func shift,$(GRADE_VIEWS)/puc_$(mode)_$(corner).sdc \
		$(GRADE_VIEWS)/puc_$(mode)_$(corner)_timing.rpt))

# timing models in a small context against the flat timing of the same database
.PHONY: model-check
model-check:
	$(VIEW_ENV) MODEL_CHECK_THREADS=$(VIEW_THREADS) scripts/model_check/run.sh

# the same models under the 1.2 GHz grade's constraints
.PHONY: model-check-1200
model-check-1200:
	$(VIEW_ENV) MODEL_CHECK_THREADS=$(VIEW_THREADS) MODEL_CHECK_DIR=build/model_check_1200 \
		MODEL_CHECK_SDC=constraints/func_1200.sdc scripts/model_check/run.sh

# the model check on two bad views (port driving cells counted in; both corners loaded),
# which it has to fail; it reads the flat figures that make model-check writes
.PHONY: bad-views
bad-views:
	$(VIEW_ENV) MODEL_CHECK_THREADS=$(VIEW_THREADS) scripts/model_check/bad_view.sh driver
	$(VIEW_ENV) MODEL_CHECK_THREADS=$(VIEW_THREADS) scripts/model_check/bad_view.sh corners

# the ECO stage's hold branch on a copy of the routed database, with raised hold uncertainty
# (about 20 minutes; not part of make signoff)
.PHONY: eco-hold-test
eco-hold-test: $(RESULTS)/6_final.odb
	FLOW_HOME=$(FLOW_HOME) tests/eco_hold/run.sh $(CURDIR)/$(RESULTS)

# the flow's KLayout deck on clips of the final GDS's windows that none of sign-off's drc
# draws reached (the default draw in build/signoff/puc and seeded draws in
# build/signoff/drc-seed*); judged against the rules that the draws leave unjudged
.PHONY: drc-full
drc-full:
	FLOW_HOME=$(FLOW_HOME) scripts/drc_full.sh $(RESULTS)/7_eco.gds build/signoff/puc $(wildcard build/signoff/drc-seed*)

# the same check on one clip with a planted M3.W.1 shape; passes only when the check fails there
.PHONY: drc-full-self-test
drc-full-self-test:
	FLOW_HOME=$(FLOW_HOME) scripts/drc_full.sh --self-test $(RESULTS)/7_eco.gds build/signoff/puc $(wildcard build/signoff/drc-seed*)

# full sign-off: every stage to GDS, the sign-off command and the project's own checks;
# every check runs, and the target fails if any of them failed
FINAL_ODB = $(RESULTS)/7_eco.odb

signoff: views views-1200
	status=0; \
	python3 constraints/gen_grades.py --check || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	signoff run $(GRADE_CONFIG) -j $(SIGNOFF_JOBS) --record || status=1; \
	python3 scripts/lock_note.py build/signoff/puc/report.json || status=1; \
	python3 scripts/lock_note.py build/signoff/puc_1200/report.json || status=1; \
	scripts/scan_shift/run.sh $(FINAL_ODB) || status=1; \
	scripts/xprop/run.sh || status=1; \
	tb/unit/run.sh || status=1; \
	CLOCK_ODB=$(FINAL_ODB) CLOCK_SPEF_SLOW=$(RESULTS)/7_eco.spef CLOCK_SPEF_FAST=$(RESULTS)/7_eco.spef \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -exit scripts/clock_check.tcl || status=1; \
	PLACED_ODB=$(FINAL_ODB) FLOW_VARIANT=$(FLOW_VARIANT) openroad -no_init -exit scripts/check_floorplan.tcl || status=1; \
	$(VIEW_ENV) MODEL_CHECK_THREADS=$(VIEW_THREADS) scripts/model_check/run.sh || status=1; \
	$(MAKE) --no-print-directory model-check-1200 || status=1; \
	exit $$status

# the table units in rtl/ against those of releases 1.0 and 1.1, by proof and by random simulation
.PHONY: table-compare
table-compare:
	tests/table_compare/run.sh

# hold cells of a finished build by endpoint class and by the stage and mode that added them
HOLD_BUILD ?= this build
.PHONY: hold-classes
hold-classes:
	mkdir -p build/hold_classes
	HOLD_RESULTS=$(RESULTS) HOLD_LOGS=$(LOGS) HOLD_TABLE=build/hold_classes/$(FLOW_VARIANT).tsv \
		openroad -no_init -threads 4 -exit scripts/hold_classes.tcl
	python3 scripts/hold_classes.py build/hold_classes/$(FLOW_VARIANT).tsv --title "Hold cells" \
		--build "$(HOLD_BUILD)" --output build/hold_classes/$(FLOW_VARIANT).rst

# hold slack at global route against the extracted hold slack of the final database, by
# endpoint class, for the global-route margins in flow/config.mk
.PHONY: hold-estimate
hold-estimate:
	mkdir -p build/hold_estimate
	HOLD_ESTIMATE_ODB=$(RESULTS)/5_1_grt.odb HOLD_ESTIMATE_PRIOR_ODB=$(RESULTS)/4_cts.odb \
		HOLD_ESTIMATE_CSV=build/hold_estimate/grt.csv \
		openroad -no_init -threads 4 -exit scripts/hold_estimate.tcl
	HOLD_ESTIMATE_ODB=$(RESULTS)/6_final.odb HOLD_ESTIMATE_SPEF=$(RESULTS)/6_final.spef \
		HOLD_ESTIMATE_PRIOR_ODB=$(RESULTS)/5_1_grt.odb HOLD_ESTIMATE_CSV=build/hold_estimate/final.csv \
		openroad -no_init -threads 4 -exit scripts/hold_estimate.tcl
	python3 scripts/hold_estimate.py build/hold_estimate/grt.csv build/hold_estimate/final.csv \
		--output build/hold_estimate/hold_estimate.rst

# clock power of a sign-off run by part of the clock network, with the parts classed on the
# database that the run read; 1.1 has no table gates, so its builds take CLOCK_POWER_TABLE_GATES=
CLOCK_POWER_ODB ?= $(FINAL_ODB)
CLOCK_POWER_RUN ?= build/signoff/puc
CLOCK_POWER_DIR ?= build/clock_power
CLOCK_POWER_TABLE_GATES ?= u_density.u_table_gate.u_icg u_density.u_reciprocal_gate.u_icg u_correction.u_area_gate.u_icg
CLOCK_POWER_ENTRY_GATES ?= 224
.PHONY: clock-power
clock-power:
	mkdir -p $(CLOCK_POWER_DIR)
	CLOCK_POWER_ODB=$(CLOCK_POWER_ODB) CLOCK_POWER_CLASSES=$(CLOCK_POWER_DIR)/classes.tsv \
		CLOCK_POWER_TABLE_GATES="$(CLOCK_POWER_TABLE_GATES)" CLOCK_POWER_ENTRY_GATES=$(CLOCK_POWER_ENTRY_GATES) \
		FLOW_HOME=$(FLOW_HOME) openroad -no_init -threads 4 -exit scripts/clock_power.tcl
	python3 scripts/clock_power.py $(CLOCK_POWER_DIR)/classes.tsv $(CLOCK_POWER_RUN) \
		--output $(CLOCK_POWER_DIR)/clock_power.txt

# ECO round on the routed database, written beside it as 7_eco; like the views, it never
# rebuilds the database it starts from
LOGS = build/flow/logs/asap7/puc/$(FLOW_VARIANT)
ECO_GDS = $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
          $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: eco
eco: $(RESULTS)/6_final.odb
	mkdir -p $(LOGS)
	FLOW_HOME=$(FLOW_HOME) FLOW_DIR=flow flow/eco_rounds.sh $(RESULTS) $(LOGS)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=puc -rd in_def=$(RESULTS)/7_eco.def \
		-rd in_files="$(ECO_GDS)" -rd seal_file= -rd layer_map= -rd out_file=$(RESULTS)/7_eco.gds \
		-rd tech_file=build/flow/objects/asap7/puc/$(FLOW_VARIANT)/klayout.lyt \
		-r $(FLOW_HOME)/util/def2stream.py > $(LOGS)/7_eco_merge.log 2>&1

$(RESULTS)/7_eco.odb:
	$(MAKE) --no-print-directory eco

# picture of the final layout, routing layers M3 to M7 and the die outline
.PHONY: routed-image
routed-image:
	klayout -zz -rd gds_file=$(RESULTS)/7_eco.gds -rd lyp_file=$(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyp \
		-rd layers=30,40,50,60,70,235 -rd png_file=runs/puc_routed.png -rd width=900 -rd height=620 \
		-r flow/gds_image.py

# units of the final database, coloured as in the placed picture
.PHONY: final-image
final-image:
	IMAGE_ODB=$(RESULTS)/7_eco.odb IMAGE_BOXES=$(REPORTS)/7_eco_units.txt openroad -no_init -exit flow/image.tcl
	klayout -zz -rd boxes_file=$(REPORTS)/7_eco_units.txt -rd png_file=runs/puc_final.png -r flow/image.py
