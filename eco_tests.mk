# Tile-edge clamp ECO: its bench on the frozen RTL

ECO_FROZEN_DIR := $(BUILD)/ecotest/frozen
ECO_FROZEN_SRC := $(ECO_FROZEN_DIR)/src
ECO_FROZEN_OUT := $(BUILD)/signoff/eco_bench_frozen
ECO_BENCH_PATCHES := $(filter-out eco/01-tile-clamp.patch,$(sort $(wildcard eco/*.patch)))

# Runs whose cases put warped positions outside their tiles, where the clamp
# and the wrap differ. Every other run must still pass on the frozen RTL.
ECO_FROZEN_FAILS := test=clamp test=modes test=stalls,seed=2

.PHONY: eco-bench-on-frozen

# The copy takes every ECO patch but the RTL change, so the model, the cases
# and the bench are the ECO's and the RTL is the frozen one. The target passes
# only when exactly the runs above fail, each with the bench's own verdict.
eco-bench-on-frozen:
	rm -rf $(ECO_FROZEN_DIR) && mkdir -p $(ECO_FROZEN_SRC)
	cp -r rtl model tb sim design.json $(ECO_FROZEN_SRC)/
	for patch in $(ECO_BENCH_PATCHES); do patch -s -p1 -d $(ECO_FROZEN_SRC) < $$patch || exit 1; done
	cd $(ECO_FROZEN_SRC) && python3 model/make_cases.py > make_cases.log
	python3 eco/design_paths.py $(ECO_FROZEN_SRC) > $(ECO_FROZEN_DIR)/design.json
	{ printf 'include = "signoff/steerage_me.limits.toml"\ndesign = "%s"\n' $(ECO_FROZEN_DIR)/design.json; \
		awk '/^\[/ { macro = ($$0 == "[[macro]]") } macro' signoff/steerage_me.toml; } > $(ECO_FROZEN_DIR)/bench.toml
	signoff run $(ECO_FROZEN_DIR)/bench.toml --only design,bench --out $(ECO_FROZEN_OUT) -j 4 \
		> $(ECO_FROZEN_DIR)/signoff.log 2>&1; echo "sign-off exit status $$?"
	tail -4 $(ECO_FROZEN_DIR)/signoff.log
	python3 -c "$$ECO_FROZEN_JUDGE" $(ECO_FROZEN_OUT) "$(ECO_FROZEN_FAILS)"

define ECO_FROZEN_JUDGE
import json
import os
import sys

out, expected = sys.argv[1], set(sys.argv[2].split())
try:
    with open(os.path.join(out, "report.json")) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL eco-bench-on-frozen: no sign-off report ({error})")

problems = []
if checks.get("design", {}).get("status") != "pass":
    problems.append("the design check did not pass")
runs = {}
for item in checks.get("bench", {}).get("items", []):
    if item["name"].startswith("run/"):
        name = ",".join(part for part in item["name"][4:].split(",") if not part.startswith("cases="))
        runs[name] = item
if not runs:
    problems.append("sign-off reported no bench run")

# A run counts as failed only on the bench's own verdict, never on a crash or time-out
failed = []
for name, item in sorted(runs.items()):
    if item["status"] == "pass":
        continue
    failed.append(name)
    log = os.path.join(out, "bench", f"run.{item['name'][4:]}.log")
    lines = open(log).read().splitlines() if os.path.exists(log) else []
    verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
    summary = [line for line in lines if line.startswith("test ")]
    errors = [line for line in lines if line.startswith("ERROR")]
    print(f"failed run {name}: {summary[-1] if summary else item['text']}")
    if errors:
        print(f"  first: {errors[0]}")
    if verdicts[-1:] != ["BENCH FAIL"] or not errors:
        problems.append(f"run {name} failed without the bench's verdict")

missing = sorted(expected - set(failed))
extra = sorted(set(failed) - expected)
if missing:
    problems.append("expected to fail but passed or did not run: " + ", ".join(missing))
if extra:
    problems.append("failed although its case stays inside its tiles: " + ", ".join(extra))
for problem in problems:
    print(f"FAIL eco-bench-on-frozen: {problem}")
if problems:
    sys.exit(1)
print(f"PASS eco-bench-on-frozen: on the frozen RTL {len(failed)} of {len(runs)} runs fail "
      f"({', '.join(failed)}) and the others pass")
endef
export ECO_FROZEN_JUDGE

# Faults of the clamp that the clamp run must catch: lane 1's row clamp
# decided on lane 0's row, and "beyond" detectors that look only at the two
# lane bits above the integer field. Each runs the clamp run alone on a copy
# of the patched source with the fault, and passes only on the bench's own
# verdict of failure.
ECO_CLAMP_FAULTS := clamp_row_from_lane0 clamp_near_bits
ECO_CLAMP_FAULT_DIR := $(BUILD)/ecotest/clamp_faults
ECO_CLAMP_FAULT_RUNS := $(addprefix eco-clamp-fault-,$(ECO_CLAMP_FAULTS))

.PHONY: eco-clamp-faults $(ECO_CLAMP_FAULT_RUNS)
eco-clamp-faults: $(ECO_CLAMP_FAULT_RUNS)

$(ECO_CLAMP_FAULT_RUNS): eco-clamp-fault-%: eco-src eco/faults/%.patch
	rm -rf $(ECO_CLAMP_FAULT_DIR)/$* && mkdir -p $(ECO_CLAMP_FAULT_DIR)/$*
	cp -r $(ECO_SRC) $(ECO_CLAMP_FAULT_DIR)/$*/src
	patch -s -p1 -d $(ECO_CLAMP_FAULT_DIR)/$*/src < eco/faults/$*.patch
	python3 eco/design_paths.py $(ECO_CLAMP_FAULT_DIR)/$*/src | python3 -c "$$ECO_CLAMP_RUN_ONLY" \
		> $(ECO_CLAMP_FAULT_DIR)/$*/design.json
	{ printf 'include = "signoff/steerage_me.limits.toml"\ndesign = "%s"\n' $(ECO_CLAMP_FAULT_DIR)/$*/design.json; \
		awk '/^\[/ { macro = ($$0 == "[[macro]]") } macro' signoff/steerage_me.toml; } > $(ECO_CLAMP_FAULT_DIR)/$*/bench.toml
	signoff run $(ECO_CLAMP_FAULT_DIR)/$*/bench.toml --only design,bench --out $(BUILD)/signoff/eco_fault_$* -j 4 \
		> $(ECO_CLAMP_FAULT_DIR)/$*/signoff.log 2>&1; echo "sign-off exit status $$?"
	python3 -c "$$ECO_CLAMP_FAULT_JUDGE" $(BUILD)/signoff/eco_fault_$* $*

define ECO_CLAMP_RUN_ONLY
import json
import sys

design = json.load(sys.stdin)
bench = design["bench"]
bench["plusargs"] = [args for args in bench["plusargs"] if args.split()[0] == "+test=clamp"]
json.dump(design, sys.stdout, indent=2)
print()
endef
export ECO_CLAMP_RUN_ONLY

define ECO_CLAMP_FAULT_JUDGE
import json
import os
import re
import sys

out, fault = sys.argv[1], sys.argv[2]
try:
    with open(os.path.join(out, "report.json")) as handle:
        checks = json.load(handle)["checks"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"FAIL {fault}: no sign-off report ({error})")

if checks.get("design", {}).get("status") != "pass":
    sys.exit(f"FAIL {fault}: the design check did not pass")
runs = [item for item in checks.get("bench", {}).get("items", []) if item["name"].startswith("run/test=clamp,")]
if len(runs) != 1:
    sys.exit(f"FAIL {fault}: sign-off reported {len(runs)} clamp runs, not one")
run = runs[0]
if run["status"] == "pass":
    sys.exit(f"FAIL {fault}: the clamp run passed with the fault")

# Only the bench's own verdict counts, never a crash or time-out
log = os.path.join(out, "bench", f"run.{run['name'][4:]}.log")
lines = open(log).read().splitlines() if os.path.exists(log) else []
verdicts = [line for line in lines if line in ("BENCH PASS", "BENCH FAIL")]
errors = [line for line in lines if line.startswith("ERROR")]
counts = [match for line in lines if (match := re.fullmatch(r"test clamp, .*, (\d+) errors", line))]
if verdicts[-1:] != ["BENCH FAIL"] or not errors or not counts:
    sys.exit(f"FAIL {fault}: the clamp run failed without the bench's verdict: {run['text']}")
print(f"  first: {errors[0]}")
print(f"PASS {fault}: the clamp run fails with {counts[-1].group(1)} errors")
endef
export ECO_CLAMP_FAULT_JUDGE
