# Release 1.2: the functional change as an ECO on the release 1.1 layout.
# The frozen sources stay as they are. make copies them to build/eco/src, applies
# the patches in eco/ there, and the ECO's synthesis, bench and checks run on that
# copy with its own build folder. The layout stage itself is in tools/eco.mk.

ECO         := $(BUILD)/eco
ECO_SRC     := $(ECO)/src
ECO_BUILD   := $(ECO)/build
ECO_PNR     := $(ECO_BUILD)/pnr
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_FILES    = $(shell find rtl tb constraints models tools flow scripts dft signoff tests doc eco -type f -not -path "*/__pycache__/*" 2>/dev/null) \
               Makefile design.json

# The copy's make, with the ECO's build folder
ECO_MAKE = $(MAKE) --no-print-directory -C $(ECO_SRC) BUILD=$(abspath $(ECO_BUILD))

$(call stamp,$(ECO)/src.stamp,$(sort $(ECO_FILES)),$(ECO_PATCHES))

.PHONY: eco-src eco-synth eco-bench
eco-src: $(ECO_SRC)/patched

$(ECO_SRC)/patched: $(ECO)/src.stamp
	rm -rf $(ECO)/src.new && mkdir -p $(ECO)/src.new
	tar -cf - $(sort $(ECO_FILES)) | tar -xf - -C $(ECO)/src.new
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO)/src.new < $$patch; done
	python3 scripts/signoff_design.py $(ECO)/src.new --as $(ECO_SRC)
	# Only files whose content changed are written, and only they get a new date,
	# so a run that reads the copy goes on and make sees what changed
	rsync -rlp --delete --checksum --exclude build $(ECO)/src.new/ $(ECO_SRC)/ && rm -rf $(ECO)/src.new
	touch $@

eco-synth: $(ECO_SRC)/patched
	$(ECO_MAKE) synth

eco-bench: $(ECO_SRC)/patched
	$(ECO_MAKE) bench

# The ECO's layout comes from its own stage, so the copy's make must never try to
# rebuild it from the frozen flow's earlier stages.
ECO_LAYOUT     := $(addprefix $(abspath $(ECO_PNR))/,final.odb final.def final.v final.spef final.gds)
ECO_CHECK_MAKE  = $(ECO_MAKE) $(addprefix -o ,$(ECO_LAYOUT))

# The release's own checks on the ECO layout. The floorplan check runs on the
# release's placed design, whose outline and placement the ECO keeps, and on the
# ECO's routed layout for pins, layers and chains.
ECO_OWN_CHECKS  = $(filter-out check-floorplan,$(OWN_CHECKS))

.PHONY: eco-check-floorplan eco-own-checks eco-picture eco-handoff eco-signoff
eco-check-floorplan: $(PNR)/place.odb.sum $(ECO_PNR)/final.odb.sum
	python3 scripts/check_floorplan.py --def $(PNR)/place.def
	python3 scripts/check_floorplan.py --def $(ECO_PNR)/final.def --routed --flow $(ECO_SRC)/flow

eco-own-checks: $(ECO_PNR)/final.gds eco-src
	status=0; $(MAKE) --no-print-directory eco-check-floorplan || status=1; \
	  $(ECO_CHECK_MAKE) -k -j 3 $(ECO_OWN_CHECKS) || status=1; exit $$status

eco-picture: $(ECO_PNR)/final.gds eco-src
	$(ECO_CHECK_MAKE) picture

eco-handoff: $(ECO_PNR)/final.gds eco-src
	$(ECO_CHECK_MAKE) handoff handoff-check

# The ECO's sign-off on its own configuration, with the same locked limits
eco-signoff: $(ECO_PNR)/final.gds eco-src views
	signoff run signoff/$(TOP)_eco.toml -j 8 --record --out $(BUILD)/signoff/$(TOP)_eco

# Mutants of the result cut. Each patch in eco/mutants goes on its own copy of the
# ECO sources, where the cut runs of the copy's bench and the crossing's unit bench
# both run, and either must fail. A run that ends without a verdict stops the
# target, since a mutant that does not build is not caught.
ECO_MUTANTS     := $(sort $(wildcard eco/mutants/*.patch))
ECO_MUTANT_RUNS := test=rst
ECO_MUTANT_DIR  := $(abspath $(ECO))/mutants

.PHONY: eco-mutants
eco-mutants: $(ECO_SRC)/patched
	@test -n "$(ECO_MUTANTS)" || { echo "no mutant patches in eco/mutants"; exit 1; }
	@$(if $(value eco_unit_run),true,$(error the unit bench of the result cut has no rule))
	@survivors=0; \
	for mutant in $(ECO_MUTANTS); do \
	  name=$$(basename $$mutant .patch); copy=$(ECO_MUTANT_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r $(ECO_SRC) $$copy/src; \
	  patch -p1 -s -d $$copy/src < $$mutant; \
	  $(MAKE) --no-print-directory -C $$copy/src BUILD=$$copy/build bench TB_RUNS="$(ECO_MUTANT_RUNS)" \
	    > $$copy/bench.log 2>&1 || true; \
	  $(call eco_unit_run,$$copy/src,$$copy/unit); \
	  killers=""; \
	  for run in $(ECO_MUTANT_RUNS); do \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$copy/build/tb/run.$$run.log 2>/dev/null | tail -n 1 || true); \
	    if [ "$$verdict" = "BENCH FAIL" ]; then killers="$$killers $$run"; \
	    elif [ "$$verdict" != "BENCH PASS" ]; then echo "ERROR     $$name: $$run gave no verdict"; exit 1; fi; \
	  done; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)$$' $$copy/unit/run.log 2>/dev/null | tail -n 1 || true); \
	  if [ "$$verdict" = "BENCH FAIL" ]; then killers="$$killers unit"; \
	  elif [ "$$verdict" != "BENCH PASS" ]; then echo "ERROR     $$name: the unit bench gave no verdict"; exit 1; fi; \
	  if [ -n "$$killers" ]; then \
	    echo "killed    $$name by$$killers: $$(grep -h -m 1 MISS $$copy/build/tb/run.*.log $$copy/unit/run.log | head -n 1)"; \
	  else echo "SURVIVED  $$name"; survivors=$$((survivors + 1)); fi; \
	done; \
	echo "$$survivors of $(words $(ECO_MUTANTS)) mutants survived"; test $$survivors -eq 0
