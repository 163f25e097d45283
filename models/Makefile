BUILD := $(abspath $(CURDIR)/../build/models)
RUMUR := rumur
RUMUR_FLAGS := --threads 2 --deadlock-detection stuck
CC := gcc
CFLAGS := -O2 -mcx16
LIMIT := timeout 300

MODELS := stripe abort rmw
BROKEN := stripe_drop_per_beat stripe_any_order stripe_mbist_waits \
  abort_last_uncarried abort_stale_first_beat abort_discard_early abort_keeps_shard \
  rmw_no_forward rmw_late_valid

.PHONY: all $(MODELS) broken $(BROKEN) clean
.DELETE_ON_ERROR:

all: $(MODELS) broken

broken: $(BROKEN)

$(BUILD):
	mkdir -p $@

# CHECKER
# rumur comes from Debian's package of the same name.
$(BUILD)/rumur.ok: | $(BUILD)
	command -v $(RUMUR) >/dev/null || apt-get install -y rumur
	$(RUMUR) --version > $@

# BROKEN VARIANTS
# Each flips one constant and must then fail with its own message.
define variant
$(BUILD)/$(1).m: $(2).m | $(BUILD)
	sed 's/^  $(3) : $(4);/  $(3) : $(5);/' $$< > $$@
	grep -q '^  $(3) : $(5);' $$@
endef

$(eval $(call variant,stripe_drop_per_beat,stripe,DROP_PER_BEAT,0,1))
$(eval $(call variant,stripe_any_order,stripe,ARRIVE_ANY_ORDER,0,1))
$(eval $(call variant,stripe_mbist_waits,stripe,MBIST_WAITS_FOR_OPEN,0,1))
$(eval $(call variant,abort_last_uncarried,abort,WAITING_LAST_CARRIED,1,0))
$(eval $(call variant,abort_stale_first_beat,abort,STALE_FIRST_DROPPED,1,0))
$(eval $(call variant,abort_discard_early,abort,DISCARD_WAITS,1,0))
$(eval $(call variant,abort_keeps_shard,abort,ABORT_DROPS_REST,1,0))
$(eval $(call variant,rmw_no_forward,rmw,FORWARD,1,0))
$(eval $(call variant,rmw_late_valid,rmw,VALID_WITH_ADDRESS,0,1))

stripe_drop_per_beat: EXPECT := line does not hold every data shard exactly once
stripe_any_order: EXPECT := egress beat out of stripe order
stripe_mbist_waits: EXPECT := deadlock
abort_last_uncarried: EXPECT := one written copy per shard
abort_stale_first_beat: EXPECT := written beat after its stripe was released
abort_discard_early: EXPECT := written beat finds its stripe closed
abort_keeps_shard: EXPECT := no written shard of an aborted stripe
rmw_no_forward: EXPECT := drain read returns the wrong line
rmw_late_valid: EXPECT := drain read returns the wrong line

# BUILD
$(BUILD)/%.c: %.m $(BUILD)/rumur.ok
	$(RUMUR) $(RUMUR_FLAGS) --quiet --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m $(BUILD)/rumur.ok
	$(RUMUR) $(RUMUR_FLAGS) --quiet --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# RUN
$(MODELS): %: $(BUILD)/%
	@echo "model $@"
	@status=0; /usr/bin/time -f 'run time %e s, %M KB' $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	grep -E 'hit [0-9]+ times|not hit|states, ' $(BUILD)/$@.log; tail -n 1 $(BUILD)/$@.log; \
	if [ $$status -ne 0 ] || ! grep -q 'No error found' $(BUILD)/$@.log; then \
	  grep -A 2 'error trace for' $(BUILD)/$@.log; \
	  echo "FAIL $@ (exit $$status, log $(BUILD)/$@.log)"; exit 1; \
	fi
	@echo "PASS $@"

$(BROKEN): %: $(BUILD)/%
	@echo "broken variant $@, expecting: $(EXPECT)"
	@status=0; $(LIMIT) $< > $(BUILD)/$@.log 2>&1 || status=$$?; \
	if [ $$status -eq 1 ] && grep -A 2 'error trace for' $(BUILD)/$@.log | grep -qF '$(EXPECT)'; then \
	  grep -A 2 'error trace for' $(BUILD)/$@.log | tail -n 1; \
	  echo "PASS $@ fails as expected"; \
	else \
	  echo "FAIL $@ (exit $$status, expected violation not reported, log $(BUILD)/$@.log)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
