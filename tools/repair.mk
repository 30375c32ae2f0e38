# The repaired rules' checks on release 1.4's RTL, in the simulator. They must fail there.

# A copy of the revision's sources with the four RTL repairs taken out again, in
# the reverse of the order applied, so only the testbench keeps its patch. Each
# repair must come out whole.
REPAIR_RTL_PATCHES := repair/record_length.patch repair/port_strays.patch repair/bist_status.patch repair/apb_align.patch
REPAIR_OLD         := $(LP)/unrepaired

# Each check runs alone and must end with the bench's FAIL verdict and at least
# one miss of its own kind. A run with no verdict, a build that fails, is no pass.
REPAIR_CHECKS := code_stray flash_stray flash_long bist_restart bist_status apb_unaligned
repair_miss_code_stray    := stray code response
repair_miss_flash_stray   := stray flash
repair_miss_flash_long    := ERROR after a record of
repair_miss_bist_restart  := MBIST_STATUS reads
repair_miss_bist_status   := MBIST_STATUS reads
repair_miss_apb_unaligned := pslverr

.PHONY: repair-checks-unrepaired
repair-checks-unrepaired: $(LP_SRC)/patched
	$(LP_MAKE) $(abspath $(LP_BUILD))/tb/bench.f
	rm -rf $(REPAIR_OLD) && mkdir -p $(REPAIR_OLD)/src
	cp -a $(LP_SRC)/rtl $(LP_SRC)/models $(LP_SRC)/tb $(REPAIR_OLD)/src/
	for patch in $(REPAIR_RTL_PATCHES); do patch -R -p1 -s -d $(REPAIR_OLD)/src < $$patch || exit 1; done
	! grep -l -E 'arrived_stray|arrived_expected|running_or_queued|start_crossing|beat_index > 4.d12' $(REPAIR_OLD)/src/rtl/*.sv
	sed -e 's#$(abspath $(LP_SRC))/\(rtl\|models\|tb\)#$(abspath $(REPAIR_OLD))/src/\1#' \
	  -e 's#$(realpath $(LP_SRC))/\(rtl\|models\|tb\)#$(abspath $(REPAIR_OLD))/src/\1#' $(LP_BUILD)/tb/bench.f > $(REPAIR_OLD)/bench.f
	! grep -F -e '$(abspath $(LP_SRC))/' -e '$(realpath $(LP_SRC))/' $(REPAIR_OLD)/bench.f
	grep -q -F '$(abspath $(REPAIR_OLD))/src/rtl/pq_scorer.sv' $(REPAIR_OLD)/bench.f
	for check in $(REPAIR_CHECKS); do \
	  $(POPPY) sim -f $(REPAIR_OLD)/bench.f --top $(TB_TOP) +test=$$check > $(REPAIR_OLD)/$$check.log 2>&1 || true; \
	done
	@status=0; $(foreach check,$(REPAIR_CHECKS),\
	  log=$(REPAIR_OLD)/$(check).log; \
	  own=$$(grep -c '^MISS.*$(repair_miss_$(check))' $$log || true); \
	  if grep -E '^BENCH (PASS|FAIL)$$' $$log | tail -n 1 | grep -q FAIL && [ $$own -gt 0 ]; then \
	    echo "failed as it must, $$own misses of '$(repair_miss_$(check))'  $$log"; \
	  else grep -m 5 -E '^MISS|[Ee]rror' $$log || true; echo "NOT FAILED  $$log"; status=1; fi;) \
	exit $$status
