# Landing checks: `make ci` is the test command of the README
CI_OUT = build/ci
CI_CASES = workload random review limits short lane README.rst

.PHONY: ci ci-model ci-bench ci-flow ci-early ci-own
ci: ci-model ci-bench ci-flow ci-early ci-own
	@echo "ci: every landing check passed"

# Model checks, and the committed cases equal a fresh run of their generator
ci-model:
	python3 model/test_model.py
	rm -rf $(CI_OUT)/cases
	CASES_DIR=$(CI_OUT)/cases python3 model/gen_cases.py > /dev/null
	for case in $(CI_CASES); do diff -r -q $(CI_OUT)/cases/$$case tests/cases/$$case || exit 1; done

# Benches on the RTL at both levels, with coverage and mutants
ci-bench:
	signoff run signoff/cov_lane.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/bench_cov_lane
	signoff run signoff/cov_engine.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(CI_OUT)/bench_cov_engine

# The lane through placement, its flow checks and its equivalence with the RTL
ci-flow: place-cov_lane flow-check-cov_lane equivalence-cov_lane

# Constraints and taps of both levels against the locked limits
ci-early: build/cov_lane/3_place.def build/cov_engine/synth/cov_engine.v $(LANE_VIEWS)
	signoff run signoff/cov_lane.toml --early build/cov_lane/3_place.def -j $(THREADS) --out $(CI_OUT)/early_cov_lane
	signoff run signoff/cov_engine.toml --early build/cov_engine/synth/cov_engine.v -j $(THREADS) --out $(CI_OUT)/early_cov_engine

# The project's own checks, each also seen to fail on its bad input
ci-own: check-cases check-flow-check-fails check-equivalence-fails check-stage-slack-fails check-lane-rules-fails \
        scan-sim-cov_lane check-scan-sim-fails xcheck-cov_lane xcheck-cov_engine check-xcheck-fails
