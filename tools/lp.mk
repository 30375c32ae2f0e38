# Tool commands of the low-power revision's own steps. Included from lp/lp.mk.

# The revision's design after its own floorplan stage, written where its layout's
# DEF stands: enough for sign-off's logic checks on a fault planted in the sources
.PHONY: lp-fault-def
lp-fault-def: $(LP_SRC)/patched
	$(LP_MAKE) floorplan
	$(LP_STAGES) $(abspath $(LP_PNR))/floorplan.odb
	mkdir -p $(LP_FINAL)
	STAGE_IN=$(LP_PNR)/floorplan.odb STAGE_OUT=$(LP_FINAL)/final.def $(LAYPNR) -exit flow/write_def.tcl

# Power of the placement with its gates placed, on estimated wires, with the
# workload's activity (the copy's power check on the placed netlist)
.PHONY: lp-place-power
lp-place-power: $(LP_SRC)/patched
	$(LP_MAKE) PNR=$(abspath $(LP_PNR)) NETLIST=$(abspath $(LP_PNR))/gates.v POWER_SPEF= \
	  CHECKS=$(abspath $(LP_PNR))/checks check-power

# The router's repair of limits on the routed layout (flow/lp_limits.tcl), under
# the clocks alone: no hold repair, and a setup margin far below zero, since no
# mode's constants or budgets are loaded there and its setup is not judged; the
# changed nets are routed again
export LIMITS_REPAIR := repair_routed_timing -rounds 2 -skip_hold -setup_margin -1000 -extract_args "-ext_model_file [set ::rcx_rules]"
