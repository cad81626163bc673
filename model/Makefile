# ============================================================================
# Makefile
# Murphi model runs under rumur
# ============================================================================

BUILD   ?= ../build/model
THREADS ?= 4
TIMEOUT ?= 600
CC      ?= cc
CFLAGS   = -O2 -mcx16

PIPELINE = sav_pipeline.m
CROSSING = sav_crossing.m

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each run copies a model, sets its constants and checks the result. A run
# with an expected message must fail with it; it keeps a counterexample
# that a rule of the specification answers, and runs on one thread so that
# the search is breadth first and the trace is a shortest one.

PASS_RUNS = pipeline window arbiter crossing answers free-clocks-core
FAIL_RUNS = policer-s4 credit-c4 free-clocks-ring half-clock-ring reset-and \
            core-reset-short read-data-reset

MODEL_pipeline          = $(PIPELINE)
SET_pipeline            =

MODEL_window            = $(PIPELINE)
SET_window              = SETS=3 WINDOW=2 SOURCES=1 PROFILES=1

MODEL_arbiter           = $(PIPELINE)
SET_arbiter             = ARBITER=1

MODEL_crossing          = $(CROSSING)
SET_crossing            =

MODEL_answers           = $(CROSSING)
SET_answers             = RING_RESETS=0

MODEL_free-clocks-core  = $(CROSSING)
SET_free-clocks-core    = RING_RUN=0 RING_RESETS=0

MODEL_policer-s4        = $(PIPELINE)
SET_policer-s4          = POLICER_FROM_S4=1
EXPECT_policer-s4       = row set differs from the reference

MODEL_credit-c4         = $(PIPELINE)
SET_credit-c4           = ARBITER=1 CREDIT_OWED=0
EXPECT_credit-c4        = two credits due in one cycle

MODEL_free-clocks-ring  = $(CROSSING)
SET_free-clocks-ring    = RING_RUN=0 CORE_RESETS=0
EXPECT_free-clocks-ring = request bus changed while sampled

MODEL_half-clock-ring   = $(CROSSING)
SET_half-clock-ring     = RING_RUN=2 CORE_RESETS=0
EXPECT_half-clock-ring  = read data of another access

MODEL_reset-and         = $(CROSSING)
SET_reset-and           = LOW_AS_SUM=0
EXPECT_reset-and        = write executed twice

MODEL_core-reset-short  = $(CROSSING)
SET_core-reset-short    = CORE_LOW_RING=3
EXPECT_core-reset-short = write executed twice

MODEL_read-data-reset   = $(CROSSING)
SET_read-data-reset     = RDATA_CLEARED=1
EXPECT_read-data-reset  = read data bus changed while sampled

# ----------------------------------------------------------------------------
# One run: make the copy, generate and compile the checker, run it
# ----------------------------------------------------------------------------
# $(1) run name, $(2) thread count
define build_run
	@mkdir -p $(BUILD)
	@cp $(MODEL_$(1)) $(BUILD)/$(1).m
	@for setting in $(SET_$(1)); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name *: " $(BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^\(  $$name *: \).*;/\1$$value;/" $(BUILD)/$(1).m; \
	  grep -q "^  $$name *: $$value;" $(BUILD)/$(1).m || { echo "$(1): $$name not set"; exit 1; }; \
	done
	@rumur --threads $(2) --output $(BUILD)/$(1).c $(BUILD)/$(1).m
	@$(CC) $(CFLAGS) -o $(BUILD)/$(1) $(BUILD)/$(1).c -lpthread
endef

# $(1) run name
define pass_run
	$(call build_run,$(1),$(THREADS))
	@echo "model $(1): running"
	@start=$$(date +%s); \
	timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	end=$$(date +%s); \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, no result in $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ] || ! grep -q "No error found" $(BUILD)/$(1).log; then \
	  grep -m 3 -E "failed|error|read of" $(BUILD)/$(1).log; \
	  echo "model $(1): FAIL, see $(BUILD)/$(1).log"; exit 1; \
	fi; \
	result=$$(grep -E "states, .* rules fired" $(BUILD)/$(1).log | tail -1 | sed 's/^[[:space:]]*//'); \
	echo "model $(1): pass, $$result (wall $$((end - start)) s)" | tee -a $(BUILD)/summary.txt
endef

# $(1) run name
define fail_run
	$(call build_run,$(1),1)
	@echo "model $(1): running, a counterexample is expected"
	@timeout $(TIMEOUT) $(BUILD)/$(1) > $(BUILD)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model $(1): FAIL, no result in $(TIMEOUT) s"; exit 1; fi; \
	if [ $$status -eq 0 ] || ! grep -q "$(EXPECT_$(1))" $(BUILD)/$(1).log; then \
	  echo "model $(1): FAIL, the expected counterexample was not found"; exit 1; \
	fi; \
	steps=$$(grep -c "^Rule " $(BUILD)/$(1).log); \
	echo "model $(1): counterexample as expected, \"$(EXPECT_$(1))\" after $$steps steps, trace in $(BUILD)/$(1).log" | tee -a $(BUILD)/summary.txt
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: model tool clean $(PASS_RUNS) $(FAIL_RUNS)
.NOTPARALLEL:

# Every run is made even after a failure, and the target then fails
model: tool
	@mkdir -p $(BUILD)
	@rumur --version | tee $(BUILD)/summary.txt
	@$(MAKE) --no-print-directory -k $(PASS_RUNS) $(FAIL_RUNS) \
	  || { echo "model: FAIL"; exit 1; }
	@echo "model: all runs as expected"

tool:
	@command -v rumur > /dev/null \
	  || { echo "model: rumur not found (apt-get install rumur)"; exit 1; }

$(PASS_RUNS): tool
	$(call pass_run,$@)

$(FAIL_RUNS): tool
	$(call fail_run,$@)

clean:
	rm -rf $(BUILD)
