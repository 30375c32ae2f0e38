# Tool commands of the speed grade's own steps. Included from grade/grade.mk.

# Release 1.2's routed layout timed at the grade's clock, one session a mode,
# before the grade's first layout run (the budget in the specification)
GRADE_START_TIMING := $(GRADE)/release12_timing
GRADE_TIMING_MODES := func shift capture mbist

.PHONY: grade-start-timing
grade-start-timing: $(GRADE_SRC)/patched $(ECO_PNR)/final.odb.sum
	mkdir -p $(GRADE_START_TIMING)
	for mode in $(GRADE_TIMING_MODES); do \
	  ( CLK_PERIOD_PS=$(GRADE_PERIOD_PS) THREADS=2 TIMING_MODE=$$mode TIMING_CORNER=ss SDC_DIR=$(GRADE_SRC)/constraints \
	    STAGE_IN=$(ECO_PNR)/final.odb SPEF=$(ECO_PNR)/final.spef TIMING_OUT=$(GRADE_START_TIMING)/$${mode}_ss \
	    $(LAYPNR) -exit flow/time_mode.tcl > $(GRADE_START_TIMING)/$$mode.log 2>&1 ) & \
	done; wait
	python3 scripts/grade_budget.py $(addprefix $(GRADE_START_TIMING)/,$(addsuffix _ss.setup.txt,$(GRADE_TIMING_MODES))) \
	  --netlist $(ECO_PNR)/final.v | tee $(GRADE_START_TIMING)/budget.txt

# The router's own extraction and repair on a routed layout, for the grade's
# post-route closure (flow/close_routed.tcl, which sets rcx_rules)
export ROUTED_EXTRACT := extract_parasitics -for_timing -ext_model_file [set ::rcx_rules]
export ROUTED_REPAIR  := repair_routed_timing -setup_margin 5 -hold_margin 5 -extract_args "-ext_model_file [set ::rcx_rules]"

# The grade's design after its own floorplan stage, written where its layout's DEF stands:
# enough for sign-off's logic checks on a fault planted in the sources
.PHONY: grade-fault-def
grade-fault-def: $(GRADE_SRC)/patched
	$(GRADE_MAKE) floorplan
	$(GRADE_STAGES) $(abspath $(GRADE_PNR))/floorplan.odb
	mkdir -p $(GRADE_FINAL)
	STAGE_IN=$(GRADE_PNR)/floorplan.odb STAGE_OUT=$(GRADE_FINAL)/final.def $(LAYPNR) -exit flow/write_def.tcl
