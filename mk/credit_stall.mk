# CREDIT_STALL STATUS BIT
# Release 1.3 adds STATUS.CREDIT_STALL by metal only. The frozen rtl/, tb/ and
# model/ stay release 1.2.1's, and the change is a patch on a copy of them
# under build/eco/credit_stall, with a design description of its own.
CREDIT_STALL_DIR := build/eco/credit_stall
CREDIT_STALL_PATCH := eco/credit_stall.patch
CREDIT_STALL_DESIGN := $(CREDIT_STALL_DIR)/design.json
CREDIT_STALL_SOURCES := $(wildcard rtl/*.sv tb/*.sv model/*.py model/*.m) design.json $(CREDIT_STALL_PATCH) \
	mk/credit_stall.mk

.PHONY: credit-stall credit-stall-synth credit-stall-fails

credit-stall: $(CREDIT_STALL_DESIGN)

# design.json with other prefixes on its RTL, bench and model paths
define credit_stall_design
import json, sys
rtl, bench, model = sys.argv[1:4]
design = json.load(open("design.json"))
design["files"] = [rtl + path for path in design["files"]]
design["bench"]["files"] = [bench + path for path in design["bench"]["files"]]
design["model"] = model + design["model"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export credit_stall_design

# COPY AND PATCH
$(CREDIT_STALL_DESIGN): $(CREDIT_STALL_SOURCES)
	rm -rf $(CREDIT_STALL_DIR)/rtl $(CREDIT_STALL_DIR)/tb $(CREDIT_STALL_DIR)/model
	mkdir -p $(CREDIT_STALL_DIR)
	cp -r rtl tb model $(CREDIT_STALL_DIR)/
	rm -rf $(CREDIT_STALL_DIR)/model/__pycache__
	patch -s -p1 -d $(CREDIT_STALL_DIR) --no-backup-if-mismatch < $(CREDIT_STALL_PATCH)
	python3 -c "$$credit_stall_design" $(CREDIT_STALL_DIR)/ $(CREDIT_STALL_DIR)/ $(CREDIT_STALL_DIR)/ > $@.part
	mv $@.part $@

# SYNTHESIS
# The same ORFS synthesis as synth.mk, on the patched RTL and in its own work folder
CREDIT_STALL_SYNTH_RESULTS := $(CREDIT_STALL_DIR)/synth/results/asap7/operand_gather/base
CREDIT_STALL_NETLIST := $(CREDIT_STALL_SYNTH_RESULTS)/1_2_yosys.v
CREDIT_STALL_ODB := $(CREDIT_STALL_SYNTH_RESULTS)/1_synth.odb

CREDIT_STALL_SYNTH := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk RTL_DIR=$(CURDIR)/$(CREDIT_STALL_DIR)/rtl \
	WORK_HOME=$(CURDIR)/$(CREDIT_STALL_DIR)/synth NUM_CORES=$(SYNTH_THREADS)

credit-stall-synth: $(CREDIT_STALL_NETLIST)

$(CREDIT_STALL_NETLIST): $(CREDIT_STALL_ODB)

$(CREDIT_STALL_ODB): $(KIT_CONFIG) $(CREDIT_STALL_DESIGN) flow/config.mk flow/constraints/func.sdc mk/synth.mk
	$(CREDIT_STALL_SYNTH) clean_synth
	$(CREDIT_STALL_SYNTH) synth
	python3 scripts/check_macro_shape.py --kit $(KIT_DIR) $(CREDIT_STALL_NETLIST) $@ || { rm -f $@; exit 1; }

# PATCHED BENCH ON RELEASE 1.2.1
# The patched bench runs through sign-off on the frozen RTL and model. The
# target passes only when the bench fails, in each run that checks the new
# bit and on the new bit alone. With CREDIT_STALL_GATES naming a layout (its
# path without .odb), the gate simulation runs too, on that layout's netlist
# and on CREDIT_STALL_GATES_SYNTH, and must fail in the same way.
CREDIT_STALL_FAILS_DIR := $(CREDIT_STALL_DIR)/fails
CREDIT_STALL_FAILS_OUT := build/signoff/credit_stall_fails
CREDIT_STALL_FAILS_RUNS := credits axi reset_axi reset_both
CREDIT_STALL_GATES ?=
CREDIT_STALL_GATES_SYNTH ?= $(SYNTH_NETLIST)

define credit_stall_verdict
import json, sys
report = json.load(open(sys.argv[1]))
check = report["checks"][sys.argv[2]]
netlists = {"bench": ["run"], "gatesim": ["synth", "final"]}[sys.argv[2]]
failed = {item["name"]: item["text"] for item in check["items"] if item["status"] != "pass"}
for name, text in sorted(failed.items()):
    print(f"    {name}: {text.split('; see ')[0]}")
named = {name for name, text in failed.items() if "CREDIT_STALL" in text}
expected = {f"{netlist}/test={run}" for netlist in netlists for run in sys.argv[3:]}
missed = sorted(expected - named)
other = sorted(set(failed) - named)
for name in missed:
    print(f"credit-stall-fails: {name} does not fail on the new bit")
for name in other:
    print(f"credit-stall-fails: {name} fails on something other than the new bit")
sys.exit(0 if report["verdict"] == "FAIL" and check["status"] == "fail" and not missed and not other else 1)
endef
export credit_stall_verdict

# Runs sign-off with --only on a check and judges its report: configuration, check, output folder
define credit_stall_expect_fail
	@rm -f $(3)/report.json
	@if signoff run $(1) -D design=$(CREDIT_STALL_FAILS_DIR)/design.json --only $(2) -j $(THREADS) \
		--out $(3) > $(CREDIT_STALL_FAILS_DIR)/$(2).log 2>&1; then \
		tail -3 $(CREDIT_STALL_FAILS_DIR)/$(2).log; echo "credit-stall-fails: $(2) passed on release 1.2.1"; exit 1; \
	fi
	@grep '^SIGNOFF FAIL' $(CREDIT_STALL_FAILS_DIR)/$(2).log || { tail -5 $(CREDIT_STALL_FAILS_DIR)/$(2).log; exit 1; }
	@python3 -c "$$credit_stall_verdict" $(3)/report.json $(2) $(CREDIT_STALL_FAILS_RUNS)
endef

credit-stall-fails: $(CREDIT_STALL_DESIGN)
	@mkdir -p $(CREDIT_STALL_FAILS_DIR) build/signoff
	@python3 -c "$$credit_stall_design" '' $(CREDIT_STALL_DIR)/ '' > $(CREDIT_STALL_FAILS_DIR)/design.json
	$(call credit_stall_expect_fail,$(CONFIG),bench,$(CREDIT_STALL_FAILS_OUT))
	@echo "credit-stall-fails: the patched bench fails on the frozen RTL (releases 1.2.1 to 1.2.3), on STATUS.CREDIT_STALL"
ifneq ($(CREDIT_STALL_GATES),)
	@printf '%s\n' 'include = ["signoff/operand_gather.limits.toml", "signoff/power_sources.toml", "signoff/operand_gather.design.toml"]' \
		'name = "operand_gather_credit_stall_fails"' '[vars]' 'design = "$(CREDIT_STALL_FAILS_DIR)/design.json"' \
		'layout = "$(CREDIT_STALL_GATES)"' '[files]' 'synth = "$(CREDIT_STALL_GATES_SYNTH)"' \
		> $(CREDIT_STALL_FAILS_DIR)/gates.toml
	$(call credit_stall_expect_fail,$(CREDIT_STALL_FAILS_DIR)/gates.toml,gatesim,$(CREDIT_STALL_FAILS_OUT)_gates)
	@echo "credit-stall-fails: the patched bench fails on the netlists of $(CREDIT_STALL_GATES), on STATUS.CREDIT_STALL"
endif

# SPARE PICK
# The change file is committed, and picked again only by hand on the
# global-route database, whose cell and net names the later stages keep.
.PHONY: credit-stall-pick
credit-stall-pick:
	PNR_INPUT=$(PNR_DIR)/5_groute.odb ECO_SPEF= ECO_OUTPUT=eco/credit_stall.tcl CREDIT_STALL_AVOID=eco/credit_stall_avoid.txt \
		ECO_REPORT=$(PNR_REPORTS)/credit_stall_pick.rpt \
		openroad -no_init -threads $(PNR_THREADS) -exit scripts/eco_credit_stall_pick.tcl
