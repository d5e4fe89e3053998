# Pampanga-RSC build. Tool invocations live in tools/*.mk; this file orders the stages.

SHELL := /bin/bash
TOP := pampanga_rsc
BUILD := build
THREADS ?= 4

RTL := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
BENCH := $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['bench']['files']))")
SDC_FUNC := constraints/$(TOP).func.sdc
SDC_SHIFT := constraints/$(TOP).shift.sdc

.PHONY: all help synth floorplan place signoff early ci bench floorplan_check_bad
all: place

help:
	@echo "make synth | floorplan | place | bench | early | ci | signoff"

# CONTENT STAMPS
# A stage reruns when the content of its inputs changes, not their dates.
$(BUILD)/stamps/%.sha: FORCE
	@mkdir -p $(@D)
	@cat $(STAMP_$*) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm -f $@.new || mv $@.new $@

FORCE:

include tools/synth.mk
include tools/pnr.mk
include tools/sim.mk
include tools/eqcheck.mk
include tools/checks.mk

# SIGN-OFF
SIGNOFF := signoff run signoff/$(TOP).toml -j $(THREADS)

early: $(FLOW_OUT)/3_place.odb
	$(SIGNOFF) --early $(FLOW_OUT)/3_place.def --out $(BUILD)/signoff/early

# A copy of the placed design with one segment macro turned, which the floorplan check must refuse.
floorplan_check_bad: $(FLOW_OUT)/3_place.odb
	mkdir -p $(BUILD)/flow_bad
	python3 -c "import re,sys; t=open(sys.argv[1]).read(); t,n=re.subn(r'(- u_segbuf[./]u_ref1[./]u_macro \S+ \+ \w+ \( -?\d+ -?\d+ \)) FS', r'\1 N', t); assert n==1; open(sys.argv[2],'w').write(t)" \
	  $(FLOW_OUT)/3_place.def $(BUILD)/flow_bad/3_place.def
	! python3 scripts/check_floorplan.py --def $(BUILD)/flow_bad/3_place.def --flow flow > $(BUILD)/flow_bad/check.log 2>&1
	grep -q "FAIL: u_segbuf.u_ref1 has orientation N" $(BUILD)/flow_bad/check.log
	@echo "floorplan check refused the turned macro"

signoff:
	$(SIGNOFF)

# CONTINUOUS INTEGRATION
ci:
	bash scripts/ci.sh
