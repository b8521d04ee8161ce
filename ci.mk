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
        scan-sim-cov_lane check-scan-sim-fails xcheck-cov_lane xcheck-cov_engine check-xcheck-fails \
        check-product-bit-fails

# The lane and engine benches pass on the RTL and fail on a copy in which bit 31
# of the carry row of edge 2's product register reads 0 (at the top in lane 1
# only), the place of a mutant that the engine bench once let survive
PRODUCT_BIT = $(CI_OUT)/product_bit
product_bit_rtl = $(patsubst rtl/cov_engine.sv,$(PRODUCT_BIT)/rtl/cov_engine.sv,$(patsubst rtl/cov_lane.sv,$(PRODUCT_BIT)/rtl/cov_lane.sv,$(1)))

.PHONY: check-product-bit-fails
check-product-bit-fails: $(SIM_RTL_cov_lane) $(SIM_RTL_cov_engine) tb/cov_lane_tb.sv tb/cov_engine_tb.sv
	mkdir -p $(PRODUCT_BIT)
	tclsh tests/cases/product_bit/force_product_bit.tcl rtl/cov_lane.sv rtl/cov_engine.sv $(PRODUCT_BIT)/rtl
	printf '%s\n' $(SIM_RTL_cov_lane) tb/cov_lane_tb.sv > $(PRODUCT_BIT)/lane.f
	printf '%s\n' $(call product_bit_rtl,$(SIM_RTL_cov_lane)) tb/cov_lane_tb.sv > $(PRODUCT_BIT)/lane_forced.f
	printf '%s\n' $(SIM_RTL_cov_engine) tb/cov_engine_tb.sv > $(PRODUCT_BIT)/engine.f
	printf '%s\n' $(call product_bit_rtl,$(SIM_RTL_cov_engine)) tb/cov_engine_tb.sv > $(PRODUCT_BIT)/engine_forced.f
	$(call simulate,$(PRODUCT_BIT)/lane.f,cov_lane_tb,$(PRODUCT_BIT)/lane.log,+case=fullrange)
	! ( $(call simulate,$(PRODUCT_BIT)/lane_forced.f,cov_lane_tb,$(PRODUCT_BIT)/lane_forced.log,+case=fullrange) )
	grep -m 3 "event .*: got mask" $(PRODUCT_BIT)/lane_forced.log
	$(call simulate,$(PRODUCT_BIT)/engine.f,cov_engine_tb,$(PRODUCT_BIT)/engine.log,+test=limits +case=limits)
	! ( $(call simulate,$(PRODUCT_BIT)/engine_forced.f,cov_engine_tb,$(PRODUCT_BIT)/engine_forced.log,+test=limits +case=limits) )
	grep -m 3 "beat .*: got" $(PRODUCT_BIT)/engine_forced.log
