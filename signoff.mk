# Sign-off of both levels from a clean checkout: make signoff
#
# Each level is built to GDS, judged by the sign-off command into
# build/signoff/LEVEL (where the top's levels check finds the lane's run), and
# then held to the targets that the command doesn't measure. Any failure
# stops make, so the first failing step is the next work.

.PHONY: signoff signoff-cov_lane signoff-cov_engine own-cov_lane own-cov_engine

# Extra options of both sign-off runs, such as --record to renew the figures
# in runs/signoff.csv, or --release
SIGNOFF_FLAGS =

signoff: signoff-cov_lane signoff-cov_engine flat-timing
	@echo "signoff: both levels and flat timing done"

signoff-cov_lane: final-cov_lane
	signoff run signoff/cov_lane.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory STAGE=final own-cov_lane

# Routed-lane figures: stage balance, latency, fanout, SLVT, equivalence,
# constraints, scan shift and four-state reset
own-cov_lane: stage-slack-cov_lane latency-cov_lane fanout-cov_lane slvt-cov_lane equivalence-cov_lane \
              flow-check-cov_lane scan-sim-cov_lane xcheck-cov_lane

signoff-cov_engine: signoff-cov_lane final-cov_engine
	signoff run signoff/cov_engine.toml -j $(THREADS) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory STAGE=final own-cov_engine

own-cov_engine: slvt-cov_engine flow-check-cov_engine scan-sim-cov_engine xcheck-cov_engine balanced-window-netlist
