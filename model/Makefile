# Reference models
#
#   make model        every Murphi configuration, each must end with no error
#   make faults       planted faults, each must be found with its expected error (one thread)
#   make throughput   cycle model tables (REORDER_DEPTH, beat buffer, lookahead, station)
#   make trace        per-cycle issue trace of one small case (CASE=short|tile|one-block-lists)
#   make check        functional model self check
#
# rumur comes from the Debian package of that name and is not installed here.

BUILD ?= $(CURDIR)/../build/model
THREADS ?= 4
TIME_LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
PYTHON ?= python3
CASE ?= short

RUMUR_FLAGS = --threads $(THREADS) --pack-state off --set-capacity 2147483648

# Design configurations: model, constant settings, expected result
protocol_MODEL := agu_protocol
protocol_SET :=
protocol_credits_MODEL := agu_protocol
protocol_credits_SET := RECORDS=3 ENTRY_QUEUE=3
protocol_issue3_MODEL := agu_protocol
protocol_issue3_SET := ISSUE_TILES=3

sched_MODEL := agu_sched
sched_SET :=
sched_lanes_MODEL := agu_sched
sched_lanes_SET := LANES=2 BEATS=1 BEAT_LIMIT=2 BSN_MOD=4
sched_issue3_MODEL := agu_sched
sched_issue3_SET := ISSUE_TILES=3
sched_records8_MODEL := agu_sched
sched_records8_SET := RECORDS=8 ISSUE_TILES=3 ENTRY_QUEUE=1
sched_writes_MODEL := agu_sched
sched_writes_SET := SLICES=1 ENTRY_QUEUE=1 WRITES=1 READY=1
sched_one_bank_MODEL := agu_sched
sched_one_bank_SET := SLICES=1 ENTRY_QUEUE=1 WRITES=1 WRITE_BANKS=1 READY=1 STREAM=1 STALL_BOUND=26
sched_bank_switch_MODEL := agu_sched
sched_bank_switch_SET := SLICES=1 ENTRY_QUEUE=1 WRITES=1 WRITE_BANKS=1 READY=1 STREAM=2 STALL_BOUND=19
sched_one_bank_quiet_MODEL := agu_sched
sched_one_bank_quiet_SET := SLICES=1 ENTRY_QUEUE=1 READY=1 STREAM=1 STALL_BOUND=15
sched_bank_switch_quiet_MODEL := agu_sched
sched_bank_switch_quiet_SET := SLICES=1 ENTRY_QUEUE=1 READY=1 STREAM=2 STALL_BOUND=15

DESIGN_RUNS := protocol protocol_credits protocol_issue3 sched sched_lanes sched_issue3 \
	sched_records8 sched_writes sched_one_bank sched_bank_switch sched_one_bank_quiet \
	sched_bank_switch_quiet

# Planted faults and the error each must produce
protocol_short_queue_MODEL := agu_protocol
protocol_short_queue_SET := ENTRY_QUEUE=1
protocol_short_queue_EXPECT := deadlock
$(foreach n,1 2 3 4 5 6 8 9,$(eval protocol_fault$(n)_MODEL := agu_protocol))
$(foreach n,1 2 3 4 5 6 8 9,$(eval protocol_fault$(n)_SET := FAULT=$(n)))
protocol_fault7_MODEL := agu_protocol
protocol_fault7_SET := RECORDS=3 ENTRY_QUEUE=3 FAULT=7
protocol_fault1_EXPECT := deadlock
protocol_fault2_EXPECT := tag reused while in flight
protocol_fault3_EXPECT := deadlock
protocol_fault4_EXPECT := beat table entry reused while in flight
protocol_fault5_EXPECT := deadlock
protocol_fault6_EXPECT := element read with the scale queue empty
protocol_fault7_EXPECT := scale read with the scale queue full
protocol_fault8_EXPECT := scale queue tag mismatch
protocol_fault9_EXPECT := drained block outside the beat buffer

$(foreach n,1 5 6 7,$(eval sched_fault$(n)_MODEL := agu_sched))
$(foreach n,1 5 6 7,$(eval sched_fault$(n)_SET := FAULT=$(n)))
sched_fault3_MODEL := agu_sched
sched_fault3_SET := SLICES=1 ENTRY_QUEUE=1 WRITES=1 READY=1 FAULT=3
sched_fault4_MODEL := agu_sched
sched_fault4_SET := $(sched_bank_switch_SET) FAULT=4
sched_fault1_EXPECT := slot mirror disagrees with the slice
sched_fault3_EXPECT := read meets a write
sched_fault4_EXPECT := head beat waits past the stall bound
sched_fault5_EXPECT := drained block outside the beat buffer
sched_fault6_EXPECT := slot mirror disagrees with the slice
sched_fault7_EXPECT := scale queue overflow

FAULT_RUNS := protocol_short_queue $(foreach n,1 2 3 4 5 6 7 8 9,protocol_fault$(n)) \
	$(foreach n,1 3 4 5 6 7,sched_fault$(n))

# One thread keeps the search order, and so each counterexample, the same from run to run
$(FAULT_RUNS): THREADS := 1

.PHONY: model faults throughput trace check $(DESIGN_RUNS) $(FAULT_RUNS)

model: $(DESIGN_RUNS)

faults: $(FAULT_RUNS)

throughput:
	$(PYTHON) agu_cycle.py confirm

trace:
	$(PYTHON) agu_cycle.py trace $(CASE)

check:
	$(PYTHON) agu_model.py check

# Generate one configuration, compile its verifier and hold the result to what is expected
$(DESIGN_RUNS) $(FAULT_RUNS):
	@mkdir -p $(BUILD)
	@echo "$@: $($@_MODEL) $($@_SET)"
	@cp murphi/$($@_MODEL).m $(BUILD)/$@.m
	@for setting in $($@_SET); do \
	  key=$${setting%%=*}; value=$${setting#*=}; \
	  sed -i "s/^  $$key: [^;]*;/  $$key: $$value;/" $(BUILD)/$@.m; \
	  grep -q "^  $$key: $$value;" $(BUILD)/$@.m || { echo "  no constant $$key"; exit 1; }; \
	done
	@$(RUMUR) $(RUMUR_FLAGS) --output $(BUILD)/$@.c $(BUILD)/$@.m > $(BUILD)/$@.rumur.log
	@$(CC) -std=c11 -O2 -mcx16 -o $(BUILD)/$@ $(BUILD)/$@.c -lpthread
	@start=$$(date +%s); status=0; \
	timeout $(TIME_LIMIT) $(BUILD)/$@ > $(BUILD)/$@.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	summary="$$(grep -E 'states, .* rules fired' $(BUILD)/$@.log | tail -1 | tr -d '\t')"; \
	found="$$(grep -m1 -A2 'error trace for' $(BUILD)/$@.log | tail -1 | tr -d '\t')"; \
	if [ $$status = 124 ]; then echo "  FAIL: no result within $(TIME_LIMIT) s"; exit 1; fi; \
	if [ -z "$($@_EXPECT)" ]; then \
	  if [ $$status = 0 ] && grep -q 'No error found' $(BUILD)/$@.log; then \
	    echo "  pass: $$summary ($$seconds s)"; \
	  else echo "  FAIL: $$found"; exit 1; fi; \
	else \
	  if [ $$status != 0 ] && echo "$$found" | grep -q '$($@_EXPECT)'; then \
	    echo "  found as expected: $$found, $$summary ($$seconds s)"; \
	  else echo "  FAIL: expected '$($@_EXPECT)', got '$$found'"; exit 1; fi; \
	fi
