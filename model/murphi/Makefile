# Murphi models of the position scheduler
OUT ?= out
THREADS ?= 4
CC := cc
CFLAGS := -O2 -mcx16

RUNS := messages cycles-frames cycles-positions messages-stops cycles-stops

.PHONY: all $(RUNS) clean
.SECONDARY:

all: $(RUNS)

$(RUNS): %: $(OUT)/%.log

# The cycle model is checked in two sizes, set by its constants
$(OUT)/messages.m: sched_messages.m
	@mkdir -p $(@D)
	cp $< $@

$(OUT)/messages-stops.m: sched_messages.m
	@mkdir -p $(@D)
	sed -e 's/^  POSITIONS: .*/  POSITIONS: 3;/' \
	    -e 's/^  STOPS: .*/  STOPS: 1;/' $< > $@

$(OUT)/cycles-frames.m: sched_cycles.m
	@mkdir -p $(@D)
	sed -e 's/^  POSITIONS: .*/  POSITIONS: 3;/' \
	    -e 's/^  FRAMES_ANY_CYCLE: .*/  FRAMES_ANY_CYCLE: true;/' \
	    -e 's/^  FACTORS_ANY_CYCLE: .*/  FACTORS_ANY_CYCLE: false;/' \
	    -e 's/^  SWEEP_STARTS: .*/  SWEEP_STARTS: true;/' $< > $@

$(OUT)/cycles-positions.m: sched_cycles.m
	@mkdir -p $(@D)
	sed -e 's/^  POSITIONS: .*/  POSITIONS: 4;/' \
	    -e 's/^  FRAMES_ANY_CYCLE: .*/  FRAMES_ANY_CYCLE: true;/' \
	    -e 's/^  FACTORS_ANY_CYCLE: .*/  FACTORS_ANY_CYCLE: false;/' \
	    -e 's/^  SWEEP_STARTS: .*/  SWEEP_STARTS: false;/' $< > $@

$(OUT)/cycles-stops.m: sched_cycles.m
	@mkdir -p $(@D)
	sed -e 's/^  POSITIONS: .*/  POSITIONS: 3;/' \
	    -e 's/^  FRAMES_ANY_CYCLE: .*/  FRAMES_ANY_CYCLE: true;/' \
	    -e 's/^  FACTORS_ANY_CYCLE: .*/  FACTORS_ANY_CYCLE: false;/' \
	    -e 's/^  SWEEP_STARTS: .*/  SWEEP_STARTS: false;/' \
	    -e 's/^  STOPS: .*/  STOPS: 1;/' $< > $@

# The message model ends in a state that loops on itself, and the cycle
# model restarts, so a stuck state is a deadlock in either.
$(OUT)/messages.c $(OUT)/messages-stops.c: $(OUT)/%.c: $(OUT)/%.m
	rumur --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(OUT)/cycles-%.c: $(OUT)/cycles-%.m
	rumur --deadlock-detection stuttering --threads $(THREADS) --output $@ $<

$(OUT)/%.bin: $(OUT)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

$(OUT)/%.log: $(OUT)/%.bin
	/usr/bin/time -f 'wall %e s, peak %M KB' -o $(OUT)/$*.time $(abspath $<) > $@.part 2>&1
	mv $@.part $@
	@grep -A2 '^Status' $@ | tail -1
	@grep -E 'states, .* rules fired' $@
	@cat $(OUT)/$*.time

clean:
	rm -rf $(OUT)
